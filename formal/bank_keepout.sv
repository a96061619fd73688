// Sequencer, read-out and band 0 from a core reset, every other input free and scan off. The
// read-out never reads a bank of band 0 in a cycle where the band's drain engine uses it, nor in the
// two cycles before. The engine's use here also covers the reads that default mutant 91 (idle from a
// reset to the first drain) and seed 3 mutant 105 (a first drained frame) add. The band clock is on
// in the cycle of a read and the one after, so the band sees these cycles as its own.
module bank_keepout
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
  input  logic [23:0]      word_sample,
  input  logic             word_is_sample,
  input  logic [10:0]      thresh_i,
  input  logic [10:0]      thresh_q,
  input  logic             reply_waiting,
  input  logic [3:0]       reply_address,
  input  logic [18:0]      reply_value,
  input  logic [3:1][31:0] other_read_word,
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
  logic        word_start;
  logic        word_frame_end;
  logic        word_drain;
  logic        word_window_end;
  logic        drain_first;
  logic        drain_pair;
  logic [3:0]  clock_on;
  logic [3:0]  read_enable;
  logic        read_pair;
  logic [5:0]  read_address;
  logic [31:0] band_read_word;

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
    .word_start        (word_start),
    .word_frame_end    (word_frame_end),
    .word_drain        (word_drain),
    .word_window_end   (word_window_end),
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
    .read_word               ({other_read_word, band_read_word}),
    .level                   (level),
    .link_down               (link_down),
    .record_accepted         (record_accepted),
    .record_accepted_spectra (record_accepted_spectra),
    .write                   (),
    .write_data              (),
    .write_first             (),
    .link_drops_add          ()
  );

  acs_band #(
    .BAND (0)
  ) u_band (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .clock_on        (clock_on[0]),
    .word_sample     (word_sample),
    .word_is_sample  (word_is_sample),
    .word_start      (word_start),
    .word_frame_end  (word_frame_end),
    .word_drain      (word_drain),
    .word_window_end (word_window_end),
    .thresh_i        (thresh_i),
    .thresh_q        (thresh_q),
    .drain_first     (drain_first),
    .drain_pair      (drain_pair),
    .window_count    (),
    .read_enable     (read_enable[0]),
    .read_pair       (read_pair),
    .read_address    (read_address),
    .read_word       (band_read_word)
  );

  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  // One step is one clock cycle, and the gate latches the enable of the cycle
  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    assume (!clk);
  end

  // Pair states and spacing as the sequencer codes them
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] INTEGRATING = 3'd1;
  localparam logic [2:0] ENDED = 3'd2;
  localparam logic [2:0] FULL = 3'd3;
  localparam logic [2:0] READ = 3'd4;
  localparam int DRAIN_WORDS = 2 * WORDS + 3;

  logic band_on;
  logic since_drain_busy;
  logic engine_idle_reads;

  assign band_on = u_sequencer.clock_on_register[0];
  assign since_drain_busy = u_sequencer.since_drain != 6'(DRAIN_WORDS);
  assign engine_idle_reads = !u_band.u_integrator.active && u_band.u_integrator.step < 6'(2 * WORDS);

  // Read-out reads of each bank of band 0 in this cycle and the two before, and the engine's use
  logic [1:0] read_now;
  logic [1:0] read_one;
  logic [1:0] read_two;
  logic [1:0] engine_uses;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_now[bank] = read_enable[0] && read_pair == 1'(bank);
      engine_uses[bank] = u_band.u_integrator.pair == 1'(bank)
                          && (u_band.u_integrator.active || !u_band.u_integrator.step[0] && u_band.u_integrator.step_word < 6'(WORDS)
                              && !u_band.u_integrator.first);
    end
  end

  always_ff @(posedge clk) begin
    read_one <= rst_n ? read_now : '0;
    read_two <= rst_n ? read_one : '0;
  end

  always_comb begin
    if (rst_n) begin
      assert (!(engine_uses[0] && (read_now[0] || read_one[0] || read_two[0])));
      assert (!(engine_uses[1] && (read_now[1] || read_one[1] || read_two[1])));
    end
  end

  // Sequencer helpers, as in the pair-pass proof
  logic [1:0] ended_since_drain;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ended_since_drain[p] = u_sequencer.pair_state[p] == ENDED && u_sequencer.pair_timer[p] <= u_sequencer.since_drain
                             && !(u_sequencer.running && u_sequencer.has_pair && u_sequencer.pair == 1'(p));
    end
  end

  always_comb begin
    if (rst_n) begin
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
      if (since_drain_busy && !u_sequencer.drained_any) begin
        assert (ended_since_drain != '0);
      end
    end
  end

  // Read-out against the pair in read-out
  always_comb begin
    if (rst_n) begin
      if (u_readout.reading) begin
        assert (u_sequencer.pair_state[u_readout.reading_pair] == READ);
        assert ((u_readout.bands_left & ~u_sequencer.pair_enable[u_readout.reading_pair]) == '0);
      end
      if (u_readout.sending_words) begin
        assert (u_readout.reading);
        assert ((u_readout.band_select & ~u_sequencer.pair_enable[u_readout.reading_pair]) == '0);
      end
      if (read_enable != '0) begin
        assert (u_readout.reading && read_pair == u_readout.reading_pair);
        assert ((read_enable & ~u_sequencer.pair_enable[u_readout.reading_pair]) == '0);
      end
    end
  end

  // The band has taken every edge since the last drain word. It then holds the drain's marker, or
  // runs the drain at step since_drain - 7, or has run it.
  logic band_followed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_followed <= 1'b0;
    end else if (u_sequencer.drain_now) begin
      band_followed <= band_on;
    end else begin
      band_followed <= band_followed && band_on;
    end
  end

  always_comb begin
    if (rst_n) begin
      if (u_sequencer.running && u_sequencer.has_pair && u_sequencer.pair_enable[u_sequencer.pair][0] && u_sequencer.since_start >= 3'd2) begin
        assert (band_on);
      end
      if (u_sequencer.drained_any) begin
        assert (u_sequencer.drain_pair_held == u_sequencer.pair);
        if (u_sequencer.pair_enable[u_sequencer.pair][0]) begin
          assert (band_followed);
        end
      end
      if (band_followed) begin
        if (u_sequencer.since_drain <= 6'd6) begin
          assert (u_band.drain_marks[u_sequencer.since_drain]);
        end else if (since_drain_busy) begin
          assert (u_band.u_integrator.active && u_band.u_integrator.pair == u_sequencer.drain_pair_held);
          assert (7'(u_band.u_integrator.step) + 7'd7 == 7'(u_sequencer.since_drain));
        end else begin
          assert (u_band.drain_marks == '0);
          assert (!engine_idle_reads);
          if (u_band.u_integrator.active) begin
            assert (u_band.u_integrator.pair == u_sequencer.drain_pair_held && u_band.u_integrator.step >= 6'(DRAIN_WORDS - 7));
          end
        end
      end
    end
  end

  // Pairs with band 0 enabled: an ended pair's drain is ahead of its timer, and a full pair's drain
  // is over
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic band_enabled;
    logic full_or_read;

    assign band_enabled = u_sequencer.pair_enable[p][0];
    assign full_or_read = u_sequencer.pair_state[p] == FULL || u_sequencer.pair_state[p] == READ;

    always_comb begin
      if (rst_n) begin
        assert (u_sequencer.pair_state[p] <= READ);
        if (u_sequencer.pair_state[p] == READ) begin
          assert (u_readout.reading && u_readout.reading_pair == 1'(p));
        end
        if (read_now[p]) begin
          assert (u_sequencer.pair_state[p] == READ && band_enabled);
        end
        if (read_one[p]) begin
          assert (u_sequencer.pair_state[p] == READ && band_enabled || u_sequencer.pair_state[p] == FREE);
          assert (band_on);
        end
        if (u_sequencer.pair_state[p] == ENDED && band_enabled) begin
          assert (band_on);
          if (u_sequencer.drain_pair_held == 1'(p)) begin
            assert (band_followed);
            if (since_drain_busy) begin
              assert (u_sequencer.pair_timer[p] <= u_sequencer.since_drain);
            end
          end
          if (u_band.u_integrator.active && u_band.u_integrator.pair == 1'(p)) begin
            assert (7'(u_band.u_integrator.step) + 7'd7 >= 7'(u_sequencer.pair_timer[p]));
          end
          for (int stage = 1; stage <= 6; stage++) begin
            if (u_band.drain_marks[stage] && u_sequencer.drain_pair_held == 1'(p)) begin
              assert (u_sequencer.pair_timer[p] <= 6'(stage));
            end
          end
          if (engine_idle_reads) begin
            assert (u_band.drain_marks != '0 && u_sequencer.drain_pair_held == 1'(p));
          end
        end
        if (full_or_read && band_enabled) begin
          assert (band_on);
          assert (!engine_uses[p]);
          assert (!(u_band.drain_marks != '0 && u_sequencer.drain_pair_held == 1'(p)));
        end
      end
    end
  end

endmodule
