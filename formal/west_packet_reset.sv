// The west input and two forms of seed 3 mutant 12, in which packet_register is never reset: one
// holds it through a reset, the other loads the port at every edge. The mutants start from free
// values, all three share the free inputs and a core reset of the minimum length, and every output
// is equal in every cycle out of reset.
module west_packet_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] west_sample,
  input  logic        west_valid,
  input  logic [1:0]  west_tag,
  input  logic        west_packet
);

  typedef struct packed {
    logic [23:0] word_sample;
    logic        word_is_sample;
    logic        word_phase;
    logic        next_start_tag;
    logic        next_phase_change;
    logic        packet_valid;
    logic        packet_read;
    logic [3:0]  packet_address;
    logic [18:0] packet_data;
  } outputs_t;

  outputs_t original;
  outputs_t hold;
  outputs_t follow;

  acs_west_in u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .west_sample       (west_sample),
    .west_valid        (west_valid),
    .west_tag          (west_tag),
    .west_packet       (west_packet),
    .word_sample       (original.word_sample),
    .word_is_sample    (original.word_is_sample),
    .word_phase        (original.word_phase),
    .next_start_tag    (original.next_start_tag),
    .next_phase_change (original.next_phase_change),
    .packet_valid      (original.packet_valid),
    .packet_read       (original.packet_read),
    .packet_address    (original.packet_address),
    .packet_data       (original.packet_data)
  );

  acs_west_in_hold u_hold (
    .clk               (clk),
    .rst_n             (rst_n),
    .west_sample       (west_sample),
    .west_valid        (west_valid),
    .west_tag          (west_tag),
    .west_packet       (west_packet),
    .word_sample       (hold.word_sample),
    .word_is_sample    (hold.word_is_sample),
    .word_phase        (hold.word_phase),
    .next_start_tag    (hold.next_start_tag),
    .next_phase_change (hold.next_phase_change),
    .packet_valid      (hold.packet_valid),
    .packet_read       (hold.packet_read),
    .packet_address    (hold.packet_address),
    .packet_data       (hold.packet_data)
  );

  acs_west_in_follow u_follow (
    .clk               (clk),
    .rst_n             (rst_n),
    .west_sample       (west_sample),
    .west_valid        (west_valid),
    .west_tag          (west_tag),
    .west_packet       (west_packet),
    .word_sample       (follow.word_sample),
    .word_is_sample    (follow.word_is_sample),
    .word_phase        (follow.word_phase),
    .next_start_tag    (follow.next_start_tag),
    .next_phase_change (follow.next_phase_change),
    .packet_valid      (follow.packet_valid),
    .packet_read       (follow.packet_read),
    .packet_address    (follow.packet_address),
    .packet_data       (follow.packet_data)
  );

  logic released;

  reset_minimum u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .released (released)
  );

  always_comb begin
    if (rst_n) begin
      // Ports
      assert (hold == original);
      assert (follow == original);

      // Registers. The packet flag is loaded at the first edge after the release, and until then
      // the valid flag, which is reset, masks it.
      assert (u_hold.sample_register == u_original.sample_register);
      assert (u_hold.valid_register == u_original.valid_register);
      assert (u_hold.phase_register == u_original.phase_register);
      assert (u_hold.phase_held == u_original.phase_held);
      assert (u_follow.sample_register == u_original.sample_register);
      assert (u_follow.valid_register == u_original.valid_register);
      assert (u_follow.phase_register == u_original.phase_register);
      assert (u_follow.phase_held == u_original.phase_held);
      if (!released) begin
        assert (u_hold.packet_register == u_original.packet_register);
        assert (u_follow.packet_register == u_original.packet_register);
      end
    end
  end

endmodule
