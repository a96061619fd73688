--- a/rtl/acs_config.sv
+++ b/rtl/acs_config.sv
@@ -39,7 +39,7 @@
   localparam logic [10:0] THRESH_RESET = 11'h040;
   localparam logic [18:0] LENGTH_RESET = 19'd8;
   localparam logic [3:0] ENABLE_RESET = 4'hF;
-  localparam logic [18:0] ID_VALUE = {7'd0, 4'd1, 8'(LAGS)};
+  localparam logic [18:0] ID_VALUE = {7'd0, 4'd2, 8'(LAGS)};
 
   logic [7:0][10:0]               thresh_staged;
   logic [7:0][10:0]               thresh_active;
@@ -60,6 +60,7 @@
   logic [15:0]                    rejected_count;
   logic [15:0]                    discarded_count;
   logic [16:0]                    link_drops_sum;
+  logic [3:0]                     status_clear;
   logic [18:0]                    readback_value;
 
   logic [QUEUE_DEPTH-1:0][22:0]   queue;
@@ -179,6 +180,15 @@
   // Status counters, saturating
   assign link_drops_sum = {1'b0, link_drops_count} + 17'(link_drops_add);
 
+  // Clears by a write to 0xA to 0xD, in the word of the packet. A counter cleared in the word of an
+  // event restarts from that event, so no event is lost. A readback is never rejected in the word of
+  // a write, so RB_REJECTED simply goes to 0.
+  always_comb begin
+    for (int c = 0; c < 4; c++) begin
+      status_clear[c] = write_valid & (packet_address == 4'(REGISTERS + c));
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dropped_count <= '0;
@@ -186,16 +196,26 @@
       rejected_count <= '0;
       discarded_count <= '0;
     end else begin
-      if (dropped_event && dropped_count != 16'hFFFF) begin
+      if (status_clear[0]) begin
+        dropped_count <= 16'(dropped_event);
+      end else if (dropped_event && dropped_count != 16'hFFFF) begin
         dropped_count <= dropped_count + 16'd1;
       end
-      if (discarded_event && discarded_count != 16'hFFFF) begin
+      if (status_clear[3]) begin
+        discarded_count <= 16'(discarded_event);
+      end else if (discarded_event && discarded_count != 16'hFFFF) begin
         discarded_count <= discarded_count + 16'd1;
       end
-      if (readback_rejected && rejected_count != 16'hFFFF) begin
+      if (status_clear[2]) begin
+        rejected_count <= '0;
+      end else if (readback_rejected && rejected_count != 16'hFFFF) begin
         rejected_count <= rejected_count + 16'd1;
       end
-      link_drops_count <= link_drops_sum[16] ? 16'hFFFF : link_drops_sum[15:0];
+      if (status_clear[1]) begin
+        link_drops_count <= 16'(link_drops_add);
+      end else begin
+        link_drops_count <= link_drops_sum[16] ? 16'hFFFF : link_drops_sum[15:0];
+      end
     end
   end
 
