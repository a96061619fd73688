// Read-out of full bank pairs into the crossing FIFO. The oldest full pair gives one spectra
// record per band enabled at its integration's start, a header followed by each bank word as two
// link words. Readback replies go out between records and while idle. A bank word is read only when
// the FIFO has room for it and for every word already on its way, so the FIFO never overflows.
// Each band's integrator registers the word a half at a time beside its banks; the read-out takes
// the half of the band in read-out, three and four edges after its read enable.
// A pair is released once its last word is in the FIFO, whatever replies follow it. A link reset
// frees the pair in read-out, and LINK_DROPS then grows by the records of that pair not yet begun
// and by every record that was begun and not fully accepted, counting the acceptances that the
// returned read pointer still reports while the link is down.
module acs_readout
  import acs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              full_waiting,
  input  logic              full_pair,
  input  logic [3:0]        full_enable,
  input  logic [15:0]       full_sequence,
  input  logic              full_discarded,
  output logic              read_take,
  output logic              read_release,

  input  logic              reply_waiting,
  input  logic [3:0]        reply_address,
  input  logic [18:0]       reply_value,
  output logic              reply_pop,

  output logic [3:0]        read_enable,
  output logic              read_pair,
  output logic [5:0]        read_address,
  input  logic [3:0][31:0]  read_word,

  input  logic [4:0]        level,
  input  logic              link_down,
  input  logic              record_accepted,
  input  logic              record_accepted_spectra,
  output logic              write,
  output logic [31:0]       write_data,
  output logic              write_first,

  output logic [5:0]        link_drops_add
);

  localparam logic [7:0] RECORD_WORDS = 8'(2 * WORDS);

  logic        reading;
  logic        reading_pair;
  logic        sending_words;
  logic [3:0]  bands_left;
  logic [3:0]  band_select;
  logic [5:0]  word_index;
  logic [15:0] sequence_number;
  logic        discarded;
  logic [4:0]  in_flight;
  logic        busy;
  logic        word_arriving;
  logic [3:0]  word_select;

  logic [4:0]  open_other;
  logic [4:0]  open_previous;
  logic [4:0]  open_current;
  logic [2:0]  aborted_records;
  logic        account_pending;

  logic        accounting;
  logic [5:0]  pending;
  logic        room_one_idle;
  logic        room_two;
  logic        send_reply;
  logic        send_header;
  logic        read_request;
  logic        take_pair;
  logic        finish_pair;
  logic [1:0]  next_band;
  logic [31:0] header_word;
  logic [31:0] reply_word;
  logic [31:0] candidate_word;
  logic        write_load;
  logic        last_word;
  logic [4:0]  open_other_next;
  logic [4:0]  open_previous_next;
  logic [4:0]  open_current_next;

  // Words on their way to the FIFO
  assign pending = 6'(in_flight[0]) * 6'd2 + 6'(in_flight[1]) * 6'd2 + 6'(in_flight[2]) * 6'd2 + 6'(in_flight[3]) * 6'd2
                 + 6'(in_flight[4]) + 6'(write);
  assign room_one_idle = 6'(level) + 6'(write) + 6'd1 <= 6'd16;
  assign room_two = 6'(level) + pending + 6'd2 <= 6'd16;

  // Next enabled band
  always_comb begin
    next_band = 2'd3;
    for (int b = 2; b >= 0; b--) begin
      if (bands_left[b]) begin
        next_band = 2'(b);
      end
    end
  end

  // Decisions. A header or reply is only sent with nothing in flight, when the pending count is
  // the write register alone, so their room check leaves the words in flight out.
  assign accounting = account_pending & ~link_down;
  assign send_reply = ~link_down & ~accounting & ~sending_words & reply_waiting & ~busy & room_one_idle;
  assign send_header = ~link_down & ~accounting & reading & ~sending_words & ~reply_waiting & (bands_left != '0) & ~busy & room_one_idle;
  // The pair's last word is in the FIFO when no read is in flight and the write register holds no
  // data word; a header or reply in it is not the pair's
  assign finish_pair = ~link_down & ~accounting & reading & ~sending_words & (bands_left == '0) & ~busy
                     & ~(write & ~write_first);
  assign take_pair = ~link_down & ~accounting & ~reading & ~reply_waiting & full_waiting;
  assign read_request = ~link_down & sending_words & ~in_flight[0] & room_two;
  assign last_word = word_index == 6'(WORDS - 1);

  assign reply_pop = send_reply;
  assign read_take = take_pair;
  assign read_release = finish_pair | (link_down & reading);

  // Pair and record progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reading_pair <= 1'b0;
      sending_words <= 1'b0;
      bands_left <= '0;
      band_select <= '0;
      word_index <= '0;
      sequence_number <= '0;
      discarded <= 1'b0;
    end else if (link_down) begin
      reading <= 1'b0;
      sending_words <= 1'b0;
      bands_left <= '0;
    end else begin
      if (take_pair) begin
        reading <= 1'b1;
        reading_pair <= full_pair;
        bands_left <= full_enable;
        sequence_number <= full_sequence;
        discarded <= full_discarded;
      end
      if (finish_pair) begin
        reading <= 1'b0;
      end
      if (send_header) begin
        band_select <= 4'b0001 << next_band;
        bands_left[next_band] <= 1'b0;
        word_index <= '0;
        sending_words <= 1'b1;
      end
      if (read_request) begin
        word_index <= word_index + 6'd1;
        if (last_word) begin
          sending_words <= 1'b0;
        end
      end
    end
  end

  // Bank read port; the low half arrives three edges after the enable and the high half four
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_pair <= 1'b0;
      read_address <= '0;
      in_flight <= '0;
      busy <= 1'b0;
      word_arriving <= 1'b0;
      word_select <= '0;
    end else begin
      read_enable <= '0;
      if (read_request) begin
        read_enable <= band_select;
        read_pair <= reading_pair;
        read_address <= word_index;
      end
      in_flight <= link_down ? '0 : {in_flight[3:0], read_request};

      // Registered forms of in_flight
      busy <= ~link_down & ((in_flight[3:0] != '0) | read_request);
      word_arriving <= ~link_down & (in_flight[2] | in_flight[3]);
      word_select <= link_down ? '0 : band_select & {4{in_flight[2] | in_flight[3]}};
    end
  end

  // FIFO write register. The word source is chosen from registers a cycle ahead: word_arriving
  // equals in_flight[3] | in_flight[4], and word_select is the band select in those cycles. The
  // header and reply decisions only drive the load enable, since neither is taken with a word in
  // flight and reply_waiting alone tells them apart.
  assign header_word = {2'b01, next_band, discarded, 3'd0, sequence_number, RECORD_WORDS};
  assign reply_word = {2'b10, 7'd0, reply_address, reply_value};

  always_comb begin
    candidate_word = header_word & {32{~word_arriving & ~reply_waiting}};
    candidate_word |= reply_word & {32{~word_arriving & reply_waiting}};
    for (int b = 0; b < 4; b++) begin
      candidate_word |= read_word[b] & {32{word_select[b]}};
    end
  end

  assign write_load = word_arriving | send_header | send_reply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      write_data <= '0;
      write_first <= 1'b0;
    end else begin
      write <= ~link_down & write_load;
      if (write_load) begin
        write_data <= candidate_word;
        write_first <= ~word_arriving;
      end
    end
  end

  // Records begun and not yet accepted
  always_comb begin
    open_other_next = open_other;
    open_previous_next = open_previous;
    open_current_next = open_current;

    if (send_reply) begin
      open_other_next = open_other_next + 5'd1;
    end
    if (send_header) begin
      open_current_next = open_current_next + 5'd1;
    end

    // Records leave the FIFO in order, so an accepted spectra record belongs to an earlier pair
    // while any record of an earlier pair is still open
    if (record_accepted) begin
      if (!record_accepted_spectra) begin
        open_other_next = open_other_next - 5'd1;
      end else if (open_previous != '0) begin
        open_previous_next = open_previous_next - 5'd1;
      end else if (open_current_next != '0) begin
        open_current_next = open_current_next - 5'd1;
      end
    end

    if (finish_pair) begin
      open_previous_next = open_previous_next + open_current_next;
      open_current_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_other <= '0;
      open_previous <= '0;
      open_current <= '0;
      aborted_records <= '0;
      account_pending <= 1'b0;
    end else if (accounting) begin
      open_other <= '0;
      open_previous <= '0;
      open_current <= '0;
      aborted_records <= '0;
      account_pending <= 1'b0;
    end else begin
      open_other <= open_other_next;
      open_previous <= open_previous_next;
      open_current <= open_current_next;
      if (link_down) begin
        account_pending <= 1'b1;
        if (reading) begin
          aborted_records <= 3'(bands_left[0]) + 3'(bands_left[1]) + 3'(bands_left[2]) + 3'(bands_left[3]);
        end
      end
    end
  end

  assign link_drops_add = accounting ? 6'(open_other) + 6'(open_previous) + 6'(open_current) + 6'(aborted_records) : '0;

endmodule
