// Frame grid, integrations and bank pairs. The grid starts at the first start tag and cuts
// 128-word frames, and an integration ends after N frames or at a later start tag. Every marker
// is aligned with the word in the input register. The start tag of the next word is decoded from
// the west port, so a frame or window that a tag cuts ends on the word before the tag. Each pair
// is free, integrating, ended (its last drain still running), full or being read.
module acs_sequencer
  import acs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              next_start_tag,
  input  logic              next_phase_change,

  input  logic [18:0]       start_length,
  input  logic [3:0]        start_enable,
  input  logic [3:0]        staged_enable,
  input  logic [3:0]        active_enable,
  input  logic [3:0]        count_enable,

  output logic              integration_start,
  output logic              dropped_event,
  output logic              discarded_event,

  output logic              word_start,
  output logic              word_frame_end,
  output logic              word_drain,
  output logic              word_window_end,
  output logic              window_report,
  output logic              drain_first,
  output logic              drain_pair,
  output logic [3:0]        clock_on,

  output logic              full_waiting,
  output logic              full_pair,
  output logic [3:0]        full_enable,
  output logic [15:0]       full_sequence,
  output logic              full_discarded,
  input  logic              read_take,
  input  logic              read_release
);

  // A drained frame keeps the drain busy for the 2W + 2 words after its last word
  localparam int DRAIN_WORDS = 2 * WORDS + 3;
  localparam int DRAIN_WIDTH = $clog2(DRAIN_WORDS + 1);

  // The bands start a drain DRAIN_TAP edges after the last word of its frame and write the bank
  // for the last time 2W + 3 edges later. An ended pair counts from the word before the next
  // start, which is at or after its last drained frame end, and turns full with that write.
  localparam int DRAIN_TAP = 6;
  localparam int FULL_DELAY = DRAIN_TAP + 2 * WORDS + 2;
  localparam int TIMER_WIDTH = $clog2(FULL_DELAY + 1);

  typedef enum logic [2:0] {
    PAIR_FREE,
    PAIR_INTEGRATING,
    PAIR_ENDED,
    PAIR_FULL,
    PAIR_READ
  } pair_state_t;

  logic              running;
  logic              grid_idle;
  logic              grid_on;
  logic [6:0]        frame_position;
  logic [18:0]       frames_left;
  logic [2:0]        since_start;
  logic [DRAIN_WIDTH-1:0] since_drain;
  logic              start_register;
  logic              has_pair;
  logic              pair;
  logic              drained_any;
  logic              discard_register;
  logic [15:0]       sequence_number;
  logic              drain_pair_held;
  logic              drain_first_held;

  pair_state_t [1:0] pair_state;
  logic [1:0][TIMER_WIDTH-1:0] pair_timer;
  logic [1:0][3:0]   pair_enable;
  logic [1:0][15:0]  pair_sequence;
  logic [1:0]        pair_discarded;
  logic              older_pair;
  logic [3:0]        clock_on_register;

  logic              frame_last;
  logic              tag_start;
  logic              auto_start;
  logic              drain_free;
  logic              drain_now;
  logic              discard_now;
  logic              pass_pair;
  logic              free_found;
  logic              free_choice;
  logic [15:0]       sequence_next;
  logic [1:0]        pair_free;
  logic [1:0]        pair_full;
  logic [1:0]        pair_becomes_full;
  logic [3:0]        pair_holds;

  // Only the markers of the word before a start depend on the port. The bookkeeping of the start
  // itself is done one edge later from the registered start, which keeps the port paths short.
  assign grid_idle = ~running & ~start_register;
  assign grid_on = running | start_register;
  assign frame_last = running & ~start_register & (frame_position == 7'(FRAME - 1));
  assign tag_start = next_start_tag & (grid_idle | (~start_register & (since_start == 3'd7)));
  assign auto_start = frame_last & (frames_left == '0);

  assign drain_free = since_drain == DRAIN_WIDTH'(DRAIN_WORDS);

  // The word before the first start also closes a frame and a window, which starts the bands'
  // pre-accumulators and window counts clean. Nothing is drained or reported for it.
  assign word_frame_end = frame_last | tag_start;
  assign word_window_end = word_frame_end | (grid_on & next_phase_change);
  assign window_report = grid_on & word_window_end;
  assign drain_now = running & word_frame_end & has_pair & (frame_last | drain_free);
  assign discard_now = running & word_frame_end & has_pair & ~frame_last & ~drain_free;
  assign word_drain = drain_now;
  assign word_start = start_register;
  assign integration_start = start_register;
  assign discarded_event = discard_register;

  // The bands start a drain DRAIN_TAP edges after its word, and drains are at least DRAIN_WORDS
  // words apart, so the registered values serve; nothing reads them in the word of the drain itself
  assign drain_pair = drain_pair_held;
  assign drain_first = drain_first_held;

  // Pair choice in the first word of an integration
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_free[p] = pair_state[p] == PAIR_FREE;
      pair_full[p] = pair_state[p] == PAIR_FULL;
      pair_becomes_full[p] = (pair_state[p] == PAIR_ENDED) & (pair_timer[p] == TIMER_WIDTH'(FULL_DELAY));
    end
  end

  assign pass_pair = running & has_pair & ~drained_any;
  assign free_found = |pair_free;
  assign free_choice = ~pair_free[0];
  assign sequence_next = running ? sequence_number + 16'd1 : 16'd0;
  assign dropped_event = start_register & (pass_pair | ~free_found);

  // Frame grid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_register <= 1'b0;
      running <= 1'b0;
      frame_position <= '0;
      frames_left <= '0;
      since_start <= '0;
    end else begin
      start_register <= tag_start | auto_start;
      if (start_register) begin
        running <= 1'b1;
        frame_position <= 7'd1;
        frames_left <= start_length - 19'd1;
        since_start <= 3'd1;
      end else if (running) begin
        frame_position <= frame_last ? '0 : frame_position + 7'd1;
        if (frame_last) begin
          frames_left <= frames_left - 19'd1;
        end
        if (since_start != 3'd7) begin
          since_start <= since_start + 3'd1;
        end
      end
    end
  end

  // Drain spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_drain <= DRAIN_WIDTH'(DRAIN_WORDS);
      drain_pair_held <= 1'b0;
      drain_first_held <= 1'b0;
      discard_register <= 1'b0;
    end else begin
      discard_register <= discard_now;
      if (drain_now) begin
        since_drain <= DRAIN_WIDTH'(1);
        drain_pair_held <= pair;
        drain_first_held <= ~drained_any;
      end else if (!drain_free) begin
        since_drain <= since_drain + 1'b1;
      end
    end
  end

  // Integration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_pair <= 1'b0;
      pair <= 1'b0;
      drained_any <= 1'b0;
      sequence_number <= '0;
    end else begin
      if (start_register) begin
        drained_any <= 1'b0;
        sequence_number <= sequence_next;
        if (!pass_pair) begin
          has_pair <= free_found;
          pair <= free_choice;
        end
      end else if (drain_now) begin
        drained_any <= 1'b1;
      end
    end
  end

  // Pair states. In the first word of an integration, drained_any and discard_register still
  // describe the integration that ended with the word before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_state <= {PAIR_FREE, PAIR_FREE};
      pair_timer <= '0;
      pair_enable <= '0;
      pair_sequence <= '0;
      pair_discarded <= '0;
      older_pair <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (pair_state[p] == PAIR_ENDED) begin
          pair_timer[p] <= pair_timer[p] + 1'b1;
        end

        // A pair that turns full is the older one only if the other pair is not full
        if (pair_becomes_full[p]) begin
          pair_state[p] <= PAIR_FULL;
          older_pair <= pair_full[1 - p] ? 1'(1 - p) : 1'(p);
        end

        if (read_take && full_pair == 1'(p)) begin
          pair_state[p] <= PAIR_READ;
        end

        if (read_release && pair_state[p] == PAIR_READ) begin
          pair_state[p] <= PAIR_FREE;
        end

        // End of the previous integration
        if (start_register && running && has_pair && pair == 1'(p) && drained_any) begin
          pair_state[p] <= PAIR_ENDED;
          pair_timer[p] <= TIMER_WIDTH'(2);
          pair_discarded[p] <= discard_register;
        end

        // Pair of the new integration
        if (start_register && ((pass_pair && pair == 1'(p)) || (!pass_pair && free_found && free_choice == 1'(p)))) begin
          pair_state[p] <= PAIR_INTEGRATING;
          pair_enable[p] <= start_enable;
          pair_sequence[p] <= sequence_next;
        end
      end
    end
  end

  // Oldest full pair
  assign full_waiting = |pair_full;
  assign full_pair = pair_full[older_pair] ? older_pair : ~older_pair;
  assign full_enable = pair_enable[full_pair];
  assign full_sequence = pair_sequence[full_pair];
  assign full_discarded = pair_discarded[full_pair];

  // Band clock enables
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pair_holds[b] = ((pair_state[0] != PAIR_FREE) & pair_enable[0][b]) | ((pair_state[1] != PAIR_FREE) & pair_enable[1][b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_on_register <= '1;
    end else begin
      clock_on_register <= staged_enable | active_enable | count_enable | pair_holds;
    end
  end

  assign clock_on = clock_on_register;

endmodule
