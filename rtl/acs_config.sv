// Configuration registers, readback queue and status counters. A write goes to the staged
// register at once, and one counter tracks the words since the latest write. At an integration
// start the whole staged setting becomes active when that latest write was at least 128 words
// before the start word, and otherwise the active setting is kept. Readbacks capture the value at
// request and wait in a 16-entry queue for the read-out.
module acs_config
  import acs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              packet_valid,
  input  logic              packet_read,
  input  logic [3:0]        packet_address,
  input  logic [18:0]       packet_data,

  input  logic              integration_start,
  input  logic              dropped_event,
  input  logic              discarded_event,
  input  logic [5:0]        link_drops_add,

  output logic [18:0]       start_length,
  output logic [3:0]        start_enable,
  output logic [3:0]        staged_enable,
  output logic [3:0]        active_enable,
  output logic [3:0][10:0]  thresh_i,
  output logic [3:0][10:0]  thresh_q,

  input  logic              reply_pop,
  output logic              reply_waiting,
  output logic [3:0]        reply_address,
  output logic [18:0]       reply_value
);

  localparam int REGISTERS = 10;
  localparam int SETTLE_WORDS = FRAME - 1;
  localparam int QUEUE_DEPTH = 16;
  localparam logic [10:0] THRESH_RESET = 11'h040;
  localparam logic [18:0] LENGTH_RESET = 19'd8;
  localparam logic [3:0] ENABLE_RESET = 4'hF;
  localparam logic [18:0] ID_VALUE = {7'd0, 4'd2, 8'(LAGS)};

  logic [7:0][10:0]               thresh_staged;
  logic [7:0][10:0]               thresh_active;
  logic [18:0]                    length_staged;
  logic [18:0]                    length_active;
  logic [3:0]                     enable_staged;
  logic [3:0]                     enable_active;
  logic [REGISTERS-1:0]           written;
  logic                           write_valid;
  logic                           any_written;
  logic [18:0]                    length_written;
  logic [6:0]                     since_write;
  logic                           settled;
  logic                           take_staged;

  logic [15:0]                    dropped_count;
  logic [15:0]                    link_drops_count;
  logic [15:0]                    rejected_count;
  logic [15:0]                    discarded_count;
  logic [16:0]                    link_drops_sum;
  logic [3:0]                     status_clear;
  logic [18:0]                    readback_value;

  logic [QUEUE_DEPTH-1:0][22:0]   queue;
  logic [3:0]                     queue_write;
  logic [3:0]                     queue_read;
  logic [4:0]                     queue_count;
  logic [22:0]                    reply_entry;
  logic                           readback_valid;
  logic                           readback_taken;
  logic                           readback_rejected;

  // Write decode
  assign write_valid = packet_valid & ~packet_read;
  assign length_written = (packet_data < 19'd8) ? 19'd8 : packet_data;

  always_comb begin
    for (int r = 0; r < REGISTERS; r++) begin
      written[r] = write_valid & (packet_address == 4'(r));
    end
  end

  assign any_written = |written;

  // Staged registers, each behind its own clock gate. Every gate in this unit is open during
  // reset, so its flops are reset by a reset that is already low when simulation starts.
  logic [REGISTERS-1:0] staged_clk;

  for (genvar r = 0; r < REGISTERS; r++) begin : g_register
    acs_clock_gate u_staged_gate (
      .clk         (clk),
      .enable      (written[r] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (staged_clk[r])
    );
  end

  for (genvar r = 0; r < 8; r++) begin : g_thresh
    logic [10:0] staged;

    always_ff @(posedge staged_clk[r] or negedge rst_n) begin
      if (!rst_n) begin
        staged <= THRESH_RESET;
      end else begin
        staged <= packet_data[10:0];
      end
    end

    assign thresh_staged[r] = staged;
  end

  always_ff @(posedge staged_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      length_staged <= LENGTH_RESET;
    end else begin
      length_staged <= length_written;
    end
  end

  always_ff @(posedge staged_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      enable_staged <= ENABLE_RESET;
    end else begin
      enable_staged <= packet_data[3:0];
    end
  end

  // Words since the latest write. It reads FRAME - 1 from the 128th word after a write on, and a
  // write in the start word itself is not yet seen, so it waits like any later write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_write <= 7'(SETTLE_WORDS);
    end else if (any_written) begin
      since_write <= '0;
    end else if (!settled) begin
      since_write <= since_write + 7'd1;
    end
  end

  assign settled = since_write == 7'(SETTLE_WORDS);
  assign take_staged = integration_start & settled;

  // Active setting, loaded at a start that finds the staged setting settled
  logic active_clk;

  acs_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (take_staged | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_active <= {8{THRESH_RESET}};
      length_active <= LENGTH_RESET;
      enable_active <= ENABLE_RESET;
    end else begin
      thresh_active <= thresh_staged;
      length_active <= length_staged;
      enable_active <= enable_staged;
    end
  end

  // Setting of an integration that starts in this word
  assign start_length = settled ? length_staged : length_active;
  assign start_enable = settled ? enable_staged : enable_active;
  assign staged_enable = enable_staged;
  assign active_enable = enable_active;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      thresh_i[b] = thresh_active[2 * b];
      thresh_q[b] = thresh_active[2 * b + 1];
    end
  end

  // Status counters, saturating
  assign link_drops_sum = {1'b0, link_drops_count} + 17'(link_drops_add);

  // Clears by a write to 0xA to 0xD, in the word of the packet. A counter cleared in the word of an
  // event restarts from that event, so no event is lost. A readback is never rejected in the word of
  // a write, so RB_REJECTED simply goes to 0.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      status_clear[c] = write_valid & (packet_address == 4'(REGISTERS + c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
      link_drops_count <= '0;
      rejected_count <= '0;
      discarded_count <= '0;
    end else begin
      if (status_clear[0]) begin
        dropped_count <= 16'(dropped_event);
      end else if (dropped_event && dropped_count != 16'hFFFF) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (status_clear[3]) begin
        discarded_count <= 16'(discarded_event);
      end else if (discarded_event && discarded_count != 16'hFFFF) begin
        discarded_count <= discarded_count + 16'd1;
      end
      if (status_clear[2]) begin
        rejected_count <= '0;
      end else if (readback_rejected && rejected_count != 16'hFFFF) begin
        rejected_count <= rejected_count + 16'd1;
      end
      if (status_clear[1]) begin
        link_drops_count <= 16'(link_drops_add);
      end else begin
        link_drops_count <= link_drops_sum[16] ? 16'hFFFF : link_drops_sum[15:0];
      end
    end
  end

  // Readback value at request
  always_comb begin
    case (packet_address)
      4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7: readback_value = {8'd0, thresh_staged[packet_address[2:0]]};
      4'h8: readback_value = length_staged;
      4'h9: readback_value = {15'd0, enable_staged};
      4'hA: readback_value = {3'd0, dropped_count};
      4'hB: readback_value = {3'd0, link_drops_count};
      4'hC: readback_value = {3'd0, rejected_count};
      4'hD: readback_value = {3'd0, discarded_count};
      4'hE: readback_value = ID_VALUE;
      default: readback_value = '0;
    endcase
  end

  // Readback queue
  assign readback_valid = packet_valid & packet_read;
  assign readback_rejected = readback_valid & (queue_count == 5'(QUEUE_DEPTH));
  assign readback_taken = readback_valid & ~readback_rejected;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_clk;

    acs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((readback_taken & (queue_write == 4'(e))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [22:0] stored;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {packet_address, readback_value};
      end
    end

    assign queue[e] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (readback_taken) begin
        queue_write <= queue_write + 4'd1;
      end
      if (reply_pop) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count + 5'(readback_taken) - 5'(reply_pop);
    end
  end

  assign reply_waiting = queue_count != 5'd0;
  assign reply_entry = queue[queue_read];
  assign reply_address = reply_entry[22:19];
  assign reply_value = reply_entry[18:0];

endmodule
