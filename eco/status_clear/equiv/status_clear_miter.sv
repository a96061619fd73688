// Both releases of acs_config side by side, from a core reset in the first step. With CLEARS_ALLOWED
// the clears reach both copies, and only the setting, the 128-word count and the queue pointers are
// compared.
module status_clear_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        packet_valid,
  input  logic        packet_read,
  input  logic [3:0]  packet_address,
  input  logic [18:0] packet_data,
  input  logic        integration_start,
  input  logic        dropped_event,
  input  logic        discarded_event,
  input  logic [5:0]  link_drops_add,
  input  logic        reply_pop
);

`ifdef CLEARS_ALLOWED
  localparam logic CLEARS = 1'b1;
`else
  localparam logic CLEARS = 1'b0;
`endif

  equiv u_equiv (
    .clk               (clk),
    .rst_n             (rst_n),
    .clears_allowed    (CLEARS),
    .packet_valid      (packet_valid),
    .packet_read       (packet_read),
    .packet_address    (packet_address),
    .packet_data       (packet_data),
    .integration_start (integration_start),
    .dropped_event     (dropped_event),
    .discarded_event   (discarded_event),
    .link_drops_add    (link_drops_add),
    .reply_pop         (reply_pop)
  );

  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

endmodule
