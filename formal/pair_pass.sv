// Sequencer and read-out from a core reset, every other input free. The read-out is kept because
// only its take of a full pair moves a pair out of order. When an integration with no drained frame
// passes its pair on, the other pair is still ended, so no pair is free and the pair choice of
// seed 7 mutant 30 adds nothing.
module pair_pass
  import acs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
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
  input  logic [3:0][31:0] read_word,
  input  logic [4:0]       level,
  input  logic             link_down,
  input  logic             record_accepted,
  input  logic             record_accepted_spectra
);

  logic        full_waiting;
  logic        full_pair;
  logic [3:0]  full_enable;
  logic [15:0] full_sequence;
  logic        full_discarded;
  logic        read_take;
  logic        read_release;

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
    .drain_first       (),
    .drain_pair        (),
    .clock_on          (),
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
    .read_enable             (),
    .read_pair               (),
    .read_address            (),
    .read_word               (read_word),
    .level                   (level),
    .link_down               (link_down),
    .record_accepted         (record_accepted),
    .record_accepted_spectra (record_accepted_spectra),
    .write                   (),
    .write_data              (),
    .write_first             (),
    .link_drops_add          ()
  );

  // Pair states and spacing as the sequencer codes them
  localparam logic [2:0] ENDED = 3'd2;
  localparam logic [2:0] INTEGRATING = 3'd1;
  localparam int DRAIN_WORDS = 2 * WORDS + 3;

  logic       initial_step = 1'b1;
  logic       since_drain_busy;
  logic [1:0] ended_since_drain;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  assign since_drain_busy = u_sequencer.since_drain != 6'(DRAIN_WORDS);

  // Ended pairs that have counted no longer than the drain spacing, and are not the running pair
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ended_since_drain[p] = u_sequencer.pair_state[p] == ENDED && u_sequencer.pair_timer[p] <= u_sequencer.since_drain
                             && !(u_sequencer.running && u_sequencer.has_pair && u_sequencer.pair == 1'(p));
    end
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    if (rst_n) begin
      assert (!(u_sequencer.start_register && u_sequencer.pass_pair && u_sequencer.free_found));

      // Helpers of the induction
      assert (u_sequencer.since_drain >= 6'd1 && u_sequencer.since_drain <= 6'(DRAIN_WORDS));
      if (!u_sequencer.running) begin
        assert (!since_drain_busy && !u_sequencer.drained_any && !u_sequencer.has_pair);
        assert (u_sequencer.pair_state == '0);
      end
      if (u_sequencer.drained_any) begin
        assert (u_sequencer.has_pair);
      end
      if (u_sequencer.running && u_sequencer.has_pair) begin
        assert (u_sequencer.pair_state[u_sequencer.pair] == INTEGRATING);
      end
      // The drain that keeps the spacing busy ended a pair, which cannot turn full before the
      // spacing runs out (60 edges against 56)
      if (since_drain_busy && !u_sequencer.drained_any) begin
        assert (ended_since_drain != '0);
      end
    end
  end

endmodule
