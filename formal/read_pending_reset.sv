// Band 2's integrator behind its clock gate, with the sequencer and the read-out that drive it, and two
// forms of seed 7 mutant 28, in which read_pending is never reset: one holds it through a reset, the
// other loads the read enable at every edge. The three integrators share the read-out, the gate and
// the free inputs, the mutants' read_pending starts from a free value, and after a core reset of the
// minimum length the bank pins and the read-out word are equal in every cycle. The band clock runs
// in the reset and in the first cycle after it, since clock_on resets to all ones, and the read
// enable is low in that cycle. While the pins of a bank have been equal, the copies of it hold the
// same words, so their read data is assumed equal.
module read_pending_reset
  import acs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             next_start_tag,
  input  logic             next_phase_change,
  input  logic [18:0]      start_length,
  input  logic [3:0]       start_enable,
  input  logic [3:0]       staged_enable,
  input  logic [3:0]       active_enable,
  input  logic [3:0]       count_enable,
  input  logic             reply_waiting,
  input  logic [3:0]       reply_address,
  input  logic [18:0]      reply_value,
  input  logic [31:0]      band0_read_word,
  input  logic [31:0]      band1_read_word,
  input  logic [31:0]      band3_read_word,
  input  logic [4:0]       level,
  input  logic             link_down,
  input  logic             record_accepted,
  input  logic             record_accepted_spectra,
  input  logic             drain_start,
  input  logic [19:0]      drain_word
);

  logic        full_waiting;
  logic        full_pair;
  logic [3:0]  full_enable;
  logic [15:0] full_sequence;
  logic        full_discarded;
  logic        read_take;
  logic        read_release;
  logic        drain_first;
  logic        drain_pair;
  logic [3:0]  clock_on;
  logic [3:0]  read_enable;
  logic        read_pair;
  logic [5:0]  read_address;
  logic [31:0] read_word;
  logic [31:0] hold_read_word;
  logic [31:0] follow_read_word;

  acs_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .next_start_tag    (next_start_tag),
    .next_phase_change (next_phase_change),
    .start_length      (start_length),
    .start_enable      (start_enable),
    .staged_enable     (staged_enable),
    .active_enable     (active_enable),
    .count_enable      (count_enable),
    .integration_start (),
    .dropped_event     (),
    .discarded_event   (),
    .word_start        (),
    .word_frame_end    (),
    .word_drain        (),
    .word_window_end   (),
    .window_report     (),
    .drain_first       (drain_first),
    .drain_pair        (drain_pair),
    .clock_on          (clock_on),
    .full_waiting      (full_waiting),
    .full_pair         (full_pair),
    .full_enable       (full_enable),
    .full_sequence     (full_sequence),
    .full_discarded    (full_discarded),
    .read_take         (read_take),
    .read_release      (read_release)
  );

  acs_readout u_readout (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .full_waiting            (full_waiting),
    .full_pair               (full_pair),
    .full_enable             (full_enable),
    .full_sequence           (full_sequence),
    .full_discarded          (full_discarded),
    .read_take               (read_take),
    .read_release            (read_release),
    .reply_waiting           (reply_waiting),
    .reply_address           (reply_address),
    .reply_value             (reply_value),
    .reply_pop               (),
    .read_enable             (read_enable),
    .read_pair               (read_pair),
    .read_address            (read_address),
    .read_word               ({band3_read_word, read_word, band1_read_word, band0_read_word}),
    .level                   (level),
    .link_down               (link_down),
    .record_accepted         (record_accepted),
    .record_accepted_spectra (record_accepted_spectra),
    .write                   (),
    .write_data              (),
    .write_first             (),
    .link_drops_add          ()
  );

  // Band clock
  logic band_clk;

  acs_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (clock_on[2]),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  acs_integrator u_original (
    .clk          (band_clk),
    .rst_n        (rst_n),
    .drain_start  (drain_start),
    .drain_first  (drain_first),
    .drain_pair   (drain_pair),
    .drain_word   (drain_word),
    .read_enable  (read_enable[2]),
    .read_pair    (read_pair),
    .read_address (read_address),
    .read_word    (read_word)
  );

  acs_integrator_hold u_hold (
    .clk          (band_clk),
    .rst_n        (rst_n),
    .drain_start  (drain_start),
    .drain_first  (drain_first),
    .drain_pair   (drain_pair),
    .drain_word   (drain_word),
    .read_enable  (read_enable[2]),
    .read_pair    (read_pair),
    .read_address (read_address),
    .read_word    (hold_read_word)
  );

  acs_integrator_follow u_follow (
    .clk          (band_clk),
    .rst_n        (rst_n),
    .drain_start  (drain_start),
    .drain_first  (drain_first),
    .drain_pair   (drain_pair),
    .drain_word   (drain_word),
    .read_enable  (read_enable[2]),
    .read_pair    (read_pair),
    .read_address (read_address),
    .read_word    (follow_read_word)
  );

  logic released;

  reset_minimum u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .released (released)
  );

  // Band edges out of reset, up to three
  logic [1:0] band_cycles;

  always_ff @(posedge band_clk) begin
    if (!rst_n) begin
      band_cycles <= '0;
    end else if (band_cycles != 2'd3) begin
      band_cycles <= band_cycles + 2'd1;
    end
  end

  // One step is one clock cycle, and the gate latches the enable of the cycle
  always_comb begin
    assume (!clk);
    assume (u_hold.bank_data[0] == u_original.bank_data[0]);
    assume (u_hold.bank_data[1] == u_original.bank_data[1]);
    assume (u_follow.bank_data[0] == u_original.bank_data[0]);
    assume (u_follow.bank_data[1] == u_original.bank_data[1]);
  end

  always_comb begin
    if (rst_n) begin
      // Read-out word and bank pins
      assert (hold_read_word == read_word);
      assert (follow_read_word == read_word);
      assert (u_hold.g_bank[0].enable == u_original.g_bank[0].enable);
      if (u_original.g_bank[0].enable) begin
        assert (u_hold.g_bank[0].write == u_original.g_bank[0].write);
        assert (u_hold.g_bank[0].address == u_original.g_bank[0].address);
      end
      assert (u_hold.g_bank[1].enable == u_original.g_bank[1].enable);
      if (u_original.g_bank[1].enable) begin
        assert (u_hold.g_bank[1].write == u_original.g_bank[1].write);
        assert (u_hold.g_bank[1].address == u_original.g_bank[1].address);
      end
      if (u_original.g_bank[0].enable && u_original.g_bank[0].write || u_original.g_bank[1].enable && u_original.g_bank[1].write) begin
        assert (u_hold.write_data == u_original.write_data);
      end
      assert (u_follow.g_bank[0].enable == u_original.g_bank[0].enable);
      if (u_original.g_bank[0].enable) begin
        assert (u_follow.g_bank[0].write == u_original.g_bank[0].write);
        assert (u_follow.g_bank[0].address == u_original.g_bank[0].address);
      end
      assert (u_follow.g_bank[1].enable == u_original.g_bank[1].enable);
      if (u_original.g_bank[1].enable) begin
        assert (u_follow.g_bank[1].write == u_original.g_bank[1].write);
        assert (u_follow.g_bank[1].address == u_original.g_bank[1].address);
      end
      if (u_original.g_bank[0].enable && u_original.g_bank[0].write || u_original.g_bank[1].enable && u_original.g_bank[1].write) begin
        assert (u_follow.write_data == u_original.write_data);
      end

      // Every other register
      assert (u_hold.active == u_original.active);
      assert (u_follow.active == u_original.active);
      assert (u_hold.step == u_original.step);
      assert (u_follow.step == u_original.step);
      assert (u_hold.first == u_original.first);
      assert (u_follow.first == u_original.first);
      assert (u_hold.pair == u_original.pair);
      assert (u_follow.pair == u_original.pair);
      assert (u_hold.bank_read == u_original.bank_read);
      assert (u_follow.bank_read == u_original.bank_read);
      assert (u_hold.captured[0] == u_original.captured[0]);
      assert (u_follow.captured[0] == u_original.captured[0]);
      assert (u_hold.captured[1] == u_original.captured[1]);
      assert (u_follow.captured[1] == u_original.captured[1]);
      assert (u_hold.real_sign == u_original.real_sign);
      assert (u_follow.real_sign == u_original.real_sign);
      assert (u_hold.real_carry == u_original.real_carry);
      assert (u_follow.real_carry == u_original.real_carry);
      assert (u_hold.real_low == u_original.real_low);
      assert (u_follow.real_low == u_original.real_low);
      assert (u_hold.imaginary_sign == u_original.imaginary_sign);
      assert (u_follow.imaginary_sign == u_original.imaginary_sign);
      assert (u_hold.imaginary_carry == u_original.imaginary_carry);
      assert (u_follow.imaginary_carry == u_original.imaginary_carry);
      assert (u_hold.imaginary_low == u_original.imaginary_low);
      assert (u_follow.imaginary_low == u_original.imaginary_low);
      assert (u_hold.read_pending_pair == u_original.read_pending_pair);
      assert (u_follow.read_pending_pair == u_original.read_pending_pair);
      assert (u_hold.read_bank == u_original.read_bank);
      assert (u_follow.read_bank == u_original.read_bank);

      // A stale read_pending moves to read_low and read_high at the next two band edges. Until then
      // the original reads nothing, and the capture register of pair 0, which the stale read takes,
      // still holds 0.
      if (!released) begin
        assert (band_cycles != 2'd0);
      end
      if (band_cycles != 2'd0) begin
        assert (u_hold.read_pending == u_original.read_pending);
        assert (u_follow.read_pending == u_original.read_pending);
      end
      if (band_cycles[1]) begin
        assert (u_hold.read_low == u_original.read_low);
        assert (u_follow.read_low == u_original.read_low);
      end
      if (band_cycles == 2'd3) begin
        assert (u_hold.read_high == u_original.read_high);
        assert (u_follow.read_high == u_original.read_high);
      end
      if (band_cycles == 2'd1) begin
        assert (!u_original.read_pending);
        assert (!u_original.bank_read);
      end
      if (band_cycles == 2'd1 || band_cycles == 2'd2) begin
        assert (!u_original.read_low);
        assert (!u_original.read_high);
        assert (!u_original.read_bank);
        assert (u_original.captured[0] == '0);
        assert (read_word == '0);
      end
    end
  end

endmodule
