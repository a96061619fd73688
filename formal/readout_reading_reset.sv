// The read-out with the sequencer and the link reset synchronizer of the FIFO, and two forms of seed 3
// mutant 31, in which reading is never reset: one holds it through a reset, the other is loaded at
// every edge. Each read-out has its own sequencer, all share the free inputs and a core reset of the
// minimum length, and the mutants' reading starts from a free value. After the reset every output of
// the group is equal in every cycle. The link is down for the first two cycles after a core reset,
// which clears reading, and a stale release in the first cycle finds no pair in read-out.
module readout_reading_reset (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,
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
  input  logic             record_accepted,
  input  logic             record_accepted_spectra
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
  outputs_t hold;
  outputs_t follow;

  // Link reset seen in the core domain
  logic link_up;
  logic link_down;

  acs_sync u_link_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_rst_n),
    .q     (link_up)
  );

  assign link_down = ~link_up;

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

  acs_readout u_original (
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
    .read_word               (read_word),
    .level                   (level),
    .link_down               (link_down),
    .record_accepted         (record_accepted),
    .record_accepted_spectra (record_accepted_spectra),
    .write                   (original.write),
    .write_data              (original.write_data),
    .write_first             (original.write_first),
    .link_drops_add          (original.link_drops_add)
  );

  acs_sequencer u_hold_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .next_start_tag    (next_start_tag),
    .next_phase_change (next_phase_change),
    .start_length      (start_length),
    .start_enable      (start_enable),
    .staged_enable     (staged_enable),
    .active_enable     (active_enable),
    .count_enable      (count_enable),
    .integration_start (hold.integration_start),
    .dropped_event     (hold.dropped_event),
    .discarded_event   (hold.discarded_event),
    .word_start        (hold.word_start),
    .word_frame_end    (hold.word_frame_end),
    .word_drain        (hold.word_drain),
    .word_window_end   (hold.word_window_end),
    .window_report     (hold.window_report),
    .drain_first       (hold.drain_first),
    .drain_pair        (hold.drain_pair),
    .clock_on          (hold.clock_on),
    .full_waiting      (hold.full_waiting),
    .full_pair         (hold.full_pair),
    .full_enable       (hold.full_enable),
    .full_sequence     (hold.full_sequence),
    .full_discarded    (hold.full_discarded),
    .read_take         (hold.read_take),
    .read_release      (hold.read_release)
  );

  acs_readout_hold u_hold (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .full_waiting            (hold.full_waiting),
    .full_pair               (hold.full_pair),
    .full_enable             (hold.full_enable),
    .full_sequence           (hold.full_sequence),
    .full_discarded          (hold.full_discarded),
    .read_take               (hold.read_take),
    .read_release            (hold.read_release),
    .reply_waiting           (reply_waiting),
    .reply_address           (reply_address),
    .reply_value             (reply_value),
    .reply_pop               (hold.reply_pop),
    .read_enable             (hold.read_enable),
    .read_pair               (hold.read_pair),
    .read_address            (hold.read_address),
    .read_word               (read_word),
    .level                   (level),
    .link_down               (link_down),
    .record_accepted         (record_accepted),
    .record_accepted_spectra (record_accepted_spectra),
    .write                   (hold.write),
    .write_data              (hold.write_data),
    .write_first             (hold.write_first),
    .link_drops_add          (hold.link_drops_add)
  );

  acs_sequencer u_follow_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .next_start_tag    (next_start_tag),
    .next_phase_change (next_phase_change),
    .start_length      (start_length),
    .start_enable      (start_enable),
    .staged_enable     (staged_enable),
    .active_enable     (active_enable),
    .count_enable      (count_enable),
    .integration_start (follow.integration_start),
    .dropped_event     (follow.dropped_event),
    .discarded_event   (follow.discarded_event),
    .word_start        (follow.word_start),
    .word_frame_end    (follow.word_frame_end),
    .word_drain        (follow.word_drain),
    .word_window_end   (follow.word_window_end),
    .window_report     (follow.window_report),
    .drain_first       (follow.drain_first),
    .drain_pair        (follow.drain_pair),
    .clock_on          (follow.clock_on),
    .full_waiting      (follow.full_waiting),
    .full_pair         (follow.full_pair),
    .full_enable       (follow.full_enable),
    .full_sequence     (follow.full_sequence),
    .full_discarded    (follow.full_discarded),
    .read_take         (follow.read_take),
    .read_release      (follow.read_release)
  );

  acs_readout_follow u_follow (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .full_waiting            (follow.full_waiting),
    .full_pair               (follow.full_pair),
    .full_enable             (follow.full_enable),
    .full_sequence           (follow.full_sequence),
    .full_discarded          (follow.full_discarded),
    .read_take               (follow.read_take),
    .read_release            (follow.read_release),
    .reply_waiting           (reply_waiting),
    .reply_address           (reply_address),
    .reply_value             (reply_value),
    .reply_pop               (follow.reply_pop),
    .read_enable             (follow.read_enable),
    .read_pair               (follow.read_pair),
    .read_address            (follow.read_address),
    .read_word               (read_word),
    .level                   (level),
    .link_down               (link_down),
    .record_accepted         (record_accepted),
    .record_accepted_spectra (record_accepted_spectra),
    .write                   (follow.write),
    .write_data              (follow.write_data),
    .write_first             (follow.write_first),
    .link_drops_add          (follow.link_drops_add)
  );

  logic released;

  reset_minimum u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .released (released)
  );

  // The release of the first cycle is left out
  outputs_t hold_seen;
  outputs_t follow_seen;

  always_comb begin
    hold_seen = hold;
    follow_seen = follow;
    if (released) begin
      hold_seen.read_release = original.read_release;
      follow_seen.read_release = original.read_release;
    end
  end

  always_comb begin
    if (rst_n) begin
      // Outputs
      assert (hold_seen == original);
      assert (follow_seen == original);

      // Every register, reading from the second cycle on
      assert (u_hold_sequencer.start_register == u_original_sequencer.start_register);
      assert (u_follow_sequencer.start_register == u_original_sequencer.start_register);
      assert (u_hold_sequencer.running == u_original_sequencer.running);
      assert (u_follow_sequencer.running == u_original_sequencer.running);
      assert (u_hold_sequencer.frame_position == u_original_sequencer.frame_position);
      assert (u_follow_sequencer.frame_position == u_original_sequencer.frame_position);
      assert (u_hold_sequencer.frames_left == u_original_sequencer.frames_left);
      assert (u_follow_sequencer.frames_left == u_original_sequencer.frames_left);
      assert (u_hold_sequencer.since_start == u_original_sequencer.since_start);
      assert (u_follow_sequencer.since_start == u_original_sequencer.since_start);
      assert (u_hold_sequencer.since_drain == u_original_sequencer.since_drain);
      assert (u_follow_sequencer.since_drain == u_original_sequencer.since_drain);
      assert (u_hold_sequencer.drain_pair_held == u_original_sequencer.drain_pair_held);
      assert (u_follow_sequencer.drain_pair_held == u_original_sequencer.drain_pair_held);
      assert (u_hold_sequencer.drain_first_held == u_original_sequencer.drain_first_held);
      assert (u_follow_sequencer.drain_first_held == u_original_sequencer.drain_first_held);
      assert (u_hold_sequencer.discard_register == u_original_sequencer.discard_register);
      assert (u_follow_sequencer.discard_register == u_original_sequencer.discard_register);
      assert (u_hold_sequencer.has_pair == u_original_sequencer.has_pair);
      assert (u_follow_sequencer.has_pair == u_original_sequencer.has_pair);
      assert (u_hold_sequencer.pair == u_original_sequencer.pair);
      assert (u_follow_sequencer.pair == u_original_sequencer.pair);
      assert (u_hold_sequencer.drained_any == u_original_sequencer.drained_any);
      assert (u_follow_sequencer.drained_any == u_original_sequencer.drained_any);
      assert (u_hold_sequencer.sequence_number == u_original_sequencer.sequence_number);
      assert (u_follow_sequencer.sequence_number == u_original_sequencer.sequence_number);
      assert (u_hold_sequencer.pair_state == u_original_sequencer.pair_state);
      assert (u_follow_sequencer.pair_state == u_original_sequencer.pair_state);
      assert (u_hold_sequencer.pair_timer == u_original_sequencer.pair_timer);
      assert (u_follow_sequencer.pair_timer == u_original_sequencer.pair_timer);
      assert (u_hold_sequencer.pair_enable == u_original_sequencer.pair_enable);
      assert (u_follow_sequencer.pair_enable == u_original_sequencer.pair_enable);
      assert (u_hold_sequencer.pair_sequence == u_original_sequencer.pair_sequence);
      assert (u_follow_sequencer.pair_sequence == u_original_sequencer.pair_sequence);
      assert (u_hold_sequencer.pair_discarded == u_original_sequencer.pair_discarded);
      assert (u_follow_sequencer.pair_discarded == u_original_sequencer.pair_discarded);
      assert (u_hold_sequencer.older_pair == u_original_sequencer.older_pair);
      assert (u_follow_sequencer.older_pair == u_original_sequencer.older_pair);
      assert (u_hold_sequencer.clock_on_register == u_original_sequencer.clock_on_register);
      assert (u_follow_sequencer.clock_on_register == u_original_sequencer.clock_on_register);
      assert (u_hold.reading_pair == u_original.reading_pair);
      assert (u_follow.reading_pair == u_original.reading_pair);
      assert (u_hold.sending_words == u_original.sending_words);
      assert (u_follow.sending_words == u_original.sending_words);
      assert (u_hold.bands_left == u_original.bands_left);
      assert (u_follow.bands_left == u_original.bands_left);
      assert (u_hold.band_select == u_original.band_select);
      assert (u_follow.band_select == u_original.band_select);
      assert (u_hold.word_index == u_original.word_index);
      assert (u_follow.word_index == u_original.word_index);
      assert (u_hold.sequence_number == u_original.sequence_number);
      assert (u_follow.sequence_number == u_original.sequence_number);
      assert (u_hold.discarded == u_original.discarded);
      assert (u_follow.discarded == u_original.discarded);
      assert (u_hold.in_flight == u_original.in_flight);
      assert (u_follow.in_flight == u_original.in_flight);
      assert (u_hold.busy == u_original.busy);
      assert (u_follow.busy == u_original.busy);
      assert (u_hold.word_arriving == u_original.word_arriving);
      assert (u_follow.word_arriving == u_original.word_arriving);
      assert (u_hold.word_select == u_original.word_select);
      assert (u_follow.word_select == u_original.word_select);
      assert (u_hold.open_other == u_original.open_other);
      assert (u_follow.open_other == u_original.open_other);
      assert (u_hold.open_previous == u_original.open_previous);
      assert (u_follow.open_previous == u_original.open_previous);
      assert (u_hold.open_current == u_original.open_current);
      assert (u_follow.open_current == u_original.open_current);
      assert (u_hold.aborted_records == u_original.aborted_records);
      assert (u_follow.aborted_records == u_original.aborted_records);
      assert (u_hold.account_pending == u_original.account_pending);
      assert (u_follow.account_pending == u_original.account_pending);
      assert (u_hold.read_enable == u_original.read_enable);
      assert (u_follow.read_enable == u_original.read_enable);
      assert (u_hold.read_pair == u_original.read_pair);
      assert (u_follow.read_pair == u_original.read_pair);
      assert (u_hold.read_address == u_original.read_address);
      assert (u_follow.read_address == u_original.read_address);
      assert (u_hold.write == u_original.write);
      assert (u_follow.write == u_original.write);
      assert (u_hold.write_data == u_original.write_data);
      assert (u_follow.write_data == u_original.write_data);
      assert (u_hold.write_first == u_original.write_first);
      assert (u_follow.write_first == u_original.write_first);
      if (!released) begin
        assert (u_hold.reading == u_original.reading);
        assert (u_follow.reading == u_original.reading);
      end
    end
  end

endmodule
