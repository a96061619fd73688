// One copy of acs_config in function mode. A readback of 0xE, and a write to 0xA to 0xD unless
// clears_allowed is high, reaches the copy as a word without a packet. That word is itself a legal
// input, so the copies see exactly the input sequences that leave out those packets.
module config_constrained (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clears_allowed,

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

  logic counter_write;
  logic id_read;
  logic excluded;

  assign counter_write = ~packet_read & (packet_address >= 4'hA) & (packet_address <= 4'hD);
  assign id_read = packet_read & (packet_address == 4'hE);
  assign excluded = (counter_write & ~clears_allowed) | id_read;

  // scan_en is held low. With it high every gate is open, so each queue entry takes the address
  // and readback value of any word, and a sample word with bits 22:19 at 0xE loads the two ID
  // versions. Shift mode is the netlist's, with the chains stitched after placement.
  acs_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .packet_valid      (packet_valid & ~excluded),
    .packet_read       (packet_read),
    .packet_address    (packet_address),
    .packet_data       (packet_data),
    .integration_start (integration_start),
    .dropped_event     (dropped_event),
    .discarded_event   (discarded_event),
    .link_drops_add    (link_drops_add),
    .start_length      (start_length),
    .start_enable      (start_enable),
    .staged_enable     (staged_enable),
    .active_enable     (active_enable),
    .thresh_i          (thresh_i),
    .thresh_q          (thresh_q),
    .reply_pop         (reply_pop),
    .reply_waiting     (reply_waiting),
    .reply_address     (reply_address),
    .reply_value       (reply_value)
  );

endmodule
