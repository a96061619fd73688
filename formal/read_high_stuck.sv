// Band 3's integrator behind its clock gate, with the sequencer and the read-out, beside default draw
// mutant 107, in which read_high is stuck at 1 where it selects the high half, so read_word loads the
// high half at every edge without read_low. Each integrator has its own sequencer, gate and read-out,
// and both share the free inputs and a core reset of the minimum length. After the reset every output
// of the group is equal in every cycle. The read-out selects band 3's word only in the two cycles
// after the edges that load its low and its high half, where both copies load the same half.
module read_high_stuck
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
  input  logic [2:0][31:0] other_read_word,
  input  logic [4:0]       level,
  input  logic             link_down,
  input  logic             record_accepted,
  input  logic             record_accepted_spectra,
  input  logic             drain_start,
  input  logic [19:0]      drain_word
);

  typedef struct packed {
    logic        integration_start;
    logic        dropped_event;
    logic        discarded_event;
    logic        word_start;
    logic        word_frame_end;
    logic        word_drain;
    logic        word_window_end;
    logic        window_report;
    logic        drain_first;
    logic        drain_pair;
    logic [3:0]  clock_on;
    logic        full_waiting;
    logic        full_pair;
    logic [3:0]  full_enable;
    logic [15:0] full_sequence;
    logic        full_discarded;
    logic        read_take;
    logic        read_release;
    logic        reply_pop;
    logic [3:0]  read_enable;
    logic        read_pair;
    logic [5:0]  read_address;
    logic        write;
    logic [31:0] write_data;
    logic        write_first;
    logic [5:0]  link_drops_add;
  } outputs_t;

  outputs_t original;
  outputs_t stuck;

  logic [31:0] original_word;
  logic [31:0] stuck_word;

  logic original_clk;
  logic stuck_clk;

  // Original
  acs_sequencer u_original_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .next_start_tag    (next_start_tag),
    .next_phase_change (next_phase_change),
    .start_length      (start_length),
    .start_enable      (start_enable),
    .staged_enable     (staged_enable),
    .active_enable     (active_enable),
    .count_enable      (count_enable),
    .integration_start (original.integration_start),
    .dropped_event     (original.dropped_event),
    .discarded_event   (original.discarded_event),
    .word_start        (original.word_start),
    .word_frame_end    (original.word_frame_end),
    .word_drain        (original.word_drain),
    .word_window_end   (original.word_window_end),
    .window_report     (original.window_report),
    .drain_first       (original.drain_first),
    .drain_pair        (original.drain_pair),
    .clock_on          (original.clock_on),
    .full_waiting      (original.full_waiting),
    .full_pair         (original.full_pair),
    .full_enable       (original.full_enable),
    .full_sequence     (original.full_sequence),
    .full_discarded    (original.full_discarded),
    .read_take         (original.read_take),
    .read_release      (original.read_release)
  );

  acs_readout u_original_readout (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .full_waiting            (original.full_waiting),
    .full_pair               (original.full_pair),
    .full_enable             (original.full_enable),
    .full_sequence           (original.full_sequence),
    .full_discarded          (original.full_discarded),
    .read_take               (original.read_take),
    .read_release            (original.read_release),
    .reply_waiting           (reply_waiting),
    .reply_address           (reply_address),
    .reply_value             (reply_value),
    .reply_pop               (original.reply_pop),
    .read_enable             (original.read_enable),
    .read_pair               (original.read_pair),
    .read_address            (original.read_address),
    .read_word               ({original_word, other_read_word}),
    .level                   (level),
    .link_down               (link_down),
    .record_accepted         (record_accepted),
    .record_accepted_spectra (record_accepted_spectra),
    .write                   (original.write),
    .write_data              (original.write_data),
    .write_first             (original.write_first),
    .link_drops_add          (original.link_drops_add)
  );

  acs_clock_gate u_original_gate (
    .clk         (clk),
    .enable      (original.clock_on[3]),
    .test_enable (scan_en),
    .gated_clk   (original_clk)
  );

  acs_integrator u_original (
    .clk          (original_clk),
    .rst_n        (rst_n),
    .drain_start  (drain_start),
    .drain_first  (original.drain_first),
    .drain_pair   (original.drain_pair),
    .drain_word   (drain_word),
    .read_enable  (original.read_enable[3]),
    .read_pair    (original.read_pair),
    .read_address (original.read_address),
    .read_word    (original_word)
  );

  // Mutant
  acs_sequencer u_stuck_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .next_start_tag    (next_start_tag),
    .next_phase_change (next_phase_change),
    .start_length      (start_length),
    .start_enable      (start_enable),
    .staged_enable     (staged_enable),
    .active_enable     (active_enable),
    .count_enable      (count_enable),
    .integration_start (stuck.integration_start),
    .dropped_event     (stuck.dropped_event),
    .discarded_event   (stuck.discarded_event),
    .word_start        (stuck.word_start),
    .word_frame_end    (stuck.word_frame_end),
    .word_drain        (stuck.word_drain),
    .word_window_end   (stuck.word_window_end),
    .window_report     (stuck.window_report),
    .drain_first       (stuck.drain_first),
    .drain_pair        (stuck.drain_pair),
    .clock_on          (stuck.clock_on),
    .full_waiting      (stuck.full_waiting),
    .full_pair         (stuck.full_pair),
    .full_enable       (stuck.full_enable),
    .full_sequence     (stuck.full_sequence),
    .full_discarded    (stuck.full_discarded),
    .read_take         (stuck.read_take),
    .read_release      (stuck.read_release)
  );

  acs_readout u_stuck_readout (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .full_waiting            (stuck.full_waiting),
    .full_pair               (stuck.full_pair),
    .full_enable             (stuck.full_enable),
    .full_sequence           (stuck.full_sequence),
    .full_discarded          (stuck.full_discarded),
    .read_take               (stuck.read_take),
    .read_release            (stuck.read_release),
    .reply_waiting           (reply_waiting),
    .reply_address           (reply_address),
    .reply_value             (reply_value),
    .reply_pop               (stuck.reply_pop),
    .read_enable             (stuck.read_enable),
    .read_pair               (stuck.read_pair),
    .read_address            (stuck.read_address),
    .read_word               ({stuck_word, other_read_word}),
    .level                   (level),
    .link_down               (link_down),
    .record_accepted         (record_accepted),
    .record_accepted_spectra (record_accepted_spectra),
    .write                   (stuck.write),
    .write_data              (stuck.write_data),
    .write_first             (stuck.write_first),
    .link_drops_add          (stuck.link_drops_add)
  );

  acs_clock_gate u_stuck_gate (
    .clk         (clk),
    .enable      (stuck.clock_on[3]),
    .test_enable (scan_en),
    .gated_clk   (stuck_clk)
  );

  acs_integrator_stuck u_stuck (
    .clk          (stuck_clk),
    .rst_n        (rst_n),
    .drain_start  (drain_start),
    .drain_first  (stuck.drain_first),
    .drain_pair   (stuck.drain_pair),
    .drain_word   (drain_word),
    .read_enable  (stuck.read_enable[3]),
    .read_pair    (stuck.read_pair),
    .read_address (stuck.read_address),
    .read_word    (stuck_word)
  );

  logic released;

  reset_minimum u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .released (released)
  );

  // One step is one clock cycle, and each gate latches the enable of the cycle. While the pins of a
  // bank are equal, the copies of it hold the same words, so their read data is assumed equal.
  always_comb begin
    assume (!clk);
    assume (u_stuck.bank_data[0] == u_original.bank_data[0]);
    assume (u_stuck.bank_data[1] == u_original.bank_data[1]);
  end

  // Register state of each unit, read_word left out
  `define SEQUENCER_STATE(unit) {unit.start_register, unit.running, unit.frame_position, unit.frames_left, \
    unit.since_start, unit.since_drain, unit.drain_pair_held, unit.drain_first_held, unit.discard_register, \
    unit.has_pair, unit.pair, unit.drained_any, unit.sequence_number, unit.pair_state, unit.pair_timer, \
    unit.pair_enable, unit.pair_sequence, unit.pair_discarded, unit.older_pair, unit.clock_on_register}
  `define READOUT_STATE(unit) {unit.reading, unit.reading_pair, unit.sending_words, unit.bands_left, \
    unit.band_select, unit.word_index, unit.sequence_number, unit.discarded, unit.in_flight, unit.busy, \
    unit.word_arriving, unit.word_select, unit.open_other, unit.open_previous, unit.open_current, \
    unit.aborted_records, unit.account_pending, unit.read_enable, unit.read_pair, unit.read_address, unit.write, \
    unit.write_data, unit.write_first}
  `define INTEGRATOR_STATE(unit) {unit.active, unit.step, unit.first, unit.pair, unit.bank_read, unit.captured[0], \
    unit.captured[1], unit.real_sign, unit.real_carry, unit.real_low, unit.imaginary_sign, unit.imaginary_carry, \
    unit.imaginary_low, unit.read_pending, unit.read_pending_pair, unit.read_bank, unit.read_low, unit.read_high}

  always_comb begin
    if (rst_n) begin
      // Outputs
      assert (stuck == original);

      // Every register but read_word
      assert (`SEQUENCER_STATE(u_stuck_sequencer) == `SEQUENCER_STATE(u_original_sequencer));
      assert (`READOUT_STATE(u_stuck_readout) == `READOUT_STATE(u_original_readout));
      assert (`INTEGRATOR_STATE(u_stuck) == `INTEGRATOR_STATE(u_original));
    end
  end

  // Pair states as the sequencer codes them
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] INTEGRATING = 3'd1;
  localparam logic [2:0] ENDED = 3'd2;
  localparam logic [2:0] FULL = 3'd3;
  localparam logic [2:0] READ = 3'd4;

  logic       band_on;
  logic [3:0] read_bands;
  logic       band_read;

  assign band_on = u_original_sequencer.clock_on_register[3];
  assign read_bands = u_original_sequencer.pair_enable[u_original_readout.reading_pair];
  assign band_read = u_original_readout.band_select[3];

  // Sequencer and read-out: the pair in read-out and its bands
  always_comb begin
    if (rst_n) begin
      if (!u_original_sequencer.running) begin
        assert (!u_original_sequencer.has_pair);
        assert (u_original_sequencer.pair_state == '0);
      end
      if (u_original_sequencer.running && u_original_sequencer.has_pair) begin
        assert (u_original_sequencer.pair_state[u_original_sequencer.pair] == INTEGRATING);
      end
      if (u_original_readout.reading) begin
        assert (u_original_sequencer.pair_state[u_original_readout.reading_pair] == READ);
        assert ((u_original_readout.bands_left & ~read_bands) == '0);
      end
      if (u_original_readout.sending_words || u_original_readout.in_flight != '0) begin
        assert (u_original_readout.reading);
        assert (u_original_readout.band_select != '0);
        assert ((u_original_readout.band_select & (u_original_readout.band_select - 4'd1)) == '0);
        assert ((u_original_readout.band_select & ~read_bands) == '0);
      end
      if (u_original_readout.in_flight != '0) begin
        assert (u_original_readout.busy);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    always_comb begin
      if (rst_n) begin
        assert (u_original_sequencer.pair_state[p] <= READ);
        if (u_original_sequencer.pair_state[p] == READ) begin
          assert (u_original_readout.reading && u_original_readout.reading_pair == 1'(p));
        end
        if (u_original_sequencer.pair_state[p] >= ENDED && u_original_sequencer.pair_enable[p][3]) begin
          assert (band_on);
        end
      end
    end
  end

  // A read of band 3 moves one integrator stage at each band edge. The low half is loaded at the edge
  // before the read-out first selects it, and the high half at the edge before it selects that.
  always_comb begin
    if (rst_n) begin
      assert ((u_original_readout.read_enable != '0) == u_original_readout.in_flight[0]);
      if (u_original_readout.in_flight[0]) begin
        assert (u_original_readout.read_enable == u_original_readout.band_select);
        assert (u_original_readout.read_pair == u_original_readout.reading_pair);
      end
      if (u_original_readout.in_flight[1] && band_read) begin
        assert (u_original.read_pending);
      end
      if (u_original_readout.in_flight[2] && band_read) begin
        assert (u_original.read_low);
      end
      if (u_original_readout.in_flight[3] && band_read) begin
        assert (u_original.read_high);
      end
      if ((u_original_readout.in_flight[4:3] != '0 || u_original_readout.word_select[3]) && band_read) begin
        assert (stuck_word == original_word);
      end
      if (u_original_readout.word_select != '0) begin
        assert (u_original_readout.word_select == u_original_readout.band_select);
        assert (u_original_readout.in_flight[4:3] != '0);
      end
    end
  end

endmodule

