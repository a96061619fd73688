`timescale 1ns/1ps

// Cowrie-ACS top-level bench: replays tb/vectors/TEST.hex and checks every output against it
module acs_core_tb;

  localparam int VECTOR_DEPTH = 1 << 18;
  localparam int HEADER_WORDS = 16;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_RECORD_WORDS = 256;
  localparam int FORMAT = 32'h0AC5_0001;
  localparam real LINK_PERIOD = 10.0;
  localparam real LINK_PHASE = 1.3;
  localparam real READY_DELAY = 3.0;
  localparam real RESET_SETTLE = 0.5;
  localparam int MAX_LINK_RESETS = 256;
  localparam int MAX_DEFERRED = 16;
  localparam int FIRST_WRITE_EDGE = 7;
  localparam int CROSSING_EDGES = 4;
  localparam string VECTOR_DIR = "tb/vectors/";

  // entry kinds of the expected streams
  localparam logic [3:0] KIND_WORD = 4'd0;
  localparam logic [3:0] KIND_HEADER = 4'd1;
  localparam logic [3:0] KIND_SEGMENT = 4'd2;
  localparam logic [3:0] KIND_INTEGRATION = 4'd3;

  // ports
  logic        core_clk;
  logic [23:0] west_sample;
  logic        west_valid;
  logic [1:0]  west_tag;
  logic        west_packet;
  logic        link_clk;
  logic [31:0] east_spec_data;
  logic        east_spec_valid;
  logic        east_spec_first;
  logic        east_spec_ready;
  logic [35:0] east_count;
  logic        east_count_valid;
  logic        east_count_phase;
  logic [7:0]  east_count_samples;
  logic        core_rst_n;
  logic        link_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  acs_core dut (
    .core_clk           (core_clk),
    .west_sample        (west_sample),
    .west_valid         (west_valid),
    .west_tag           (west_tag),
    .west_packet        (west_packet),
    .link_clk           (link_clk),
    .east_spec_data     (east_spec_data),
    .east_spec_valid    (east_spec_valid),
    .east_spec_first    (east_spec_first),
    .east_spec_ready    (east_spec_ready),
    .east_count         (east_count),
    .east_count_valid   (east_count_valid),
    .east_count_phase   (east_count_phase),
    .east_count_samples (east_count_samples),
    .core_rst_n         (core_rst_n),
    .link_rst_n         (link_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // run settings
  string test_name;
  real core_period;
  int max_errors;
  int errors;
  logic verbose;

  // vector file and its sections
  logic [63:0] vectors [VECTOR_DEPTH];
  int stim_base;
  int stim_length;
  int stim_stored;
  int count_base;
  int count_length;
  int count_stored;
  int repeat_start;
  int repeat_period;
  int repeat_count;
  int repeat_window;
  int repeat_windows;
  int spectra_base;
  int spectra_length;
  int reply_base;
  int reply_length;
  int watchdog_cycles;
  int record_data_words;
  logic print_samples_figure;
  logic print_latency_figure;

  // expected spectra records, indexed by record number
  int record_entry [MAX_RECORDS];
  logic record_must_arrive [MAX_RECORDS];
  logic record_first_of_integration [MAX_RECORDS];
  logic record_last_of_integration [MAX_RECORDS];
  int record_integration_start [MAX_RECORDS];
  int record_integration_end [MAX_RECORDS];
  int record_integration_words [MAX_RECORDS];
  int record_total;

  // expected replies, indexed by reply number
  logic [63:0] reply_expected [MAX_RECORDS];
  int reply_resets_before [MAX_RECORDS];
  int reply_total;

  // segment bounds: one segment per core reset
  int segment_total;
  int segment_record_start [MAX_SEGMENTS];
  int segment_record_end [MAX_SEGMENTS];
  int segment_reply_start [MAX_SEGMENTS];
  int segment_reply_end [MAX_SEGMENTS];

  // time and reset tracking
  int core_edge;
  int current_segment;
  int segment_base_expected;
  int link_edges_since_release;
  int first_write_edge;
  logic first_write_passed;
  int link_edges_since_first_write;
  logic judging;
  logic ready_level;
  logic ready_hold_after_link_reset;
  int core_resets_seen;
  int link_resets_seen;
  int link_resets_in_segment;

  // count checker state
  int count_index;
  logic count_held;
  logic [35:0] count_last;
  logic count_phase_last;
  logic [7:0] count_samples_last;
  int band_latency_max [4];
  int band_latency_min [4];
  int windows_checked;

  // receiver state
  logic [31:0] record_buffer [MAX_RECORD_WORDS];
  int record_length;
  int record_fill;
  logic record_open;
  logic reset_since_record_start;
  logic spec_waiting;
  logic [31:0] spec_waiting_data;
  logic spec_waiting_first;
  logic reset_since_waiting;
  int spectra_index;
  int reply_index;
  logic link_skip_spectra;
  logic link_skip_replies;
  int link_words_taken;
  int records_received;
  int replies_received;
  int records_cut;
  int records_dropped_by_link;
  int replies_dropped_by_link;

  // Records and replies dropped by each link reset of the segment. A gap that is seen after two or
  // more resets is one group, and each of its resets holds the group's bounds and count.
  int record_gap_first;
  int reply_gap_first;
  int record_group_first [MAX_LINK_RESETS];
  int record_group_last [MAX_LINK_RESETS];
  int record_group_count [MAX_LINK_RESETS];
  int reply_group_first [MAX_LINK_RESETS];
  int reply_group_last [MAX_LINK_RESETS];
  int reply_group_count [MAX_LINK_RESETS];

  // LINK_DROPS replies that wait for the records after a link reset
  int deferred_total;
  int deferred_reply [MAX_DEFERRED];
  int deferred_resets [MAX_DEFERRED];
  int deferred_value [MAX_DEFERRED];

  // throughput figure
  longint samples_delivered;
  int span_start;
  int span_end;

  function automatic string where_now();
    return $sformatf("test=%s core cycle %0d link word %0d", test_name, core_edge, link_words_taken);
  endfunction

  task automatic fail(input string message);
    if (errors >= max_errors) begin
      return;
    end
    errors++;
    $display("BENCH FAIL %s: %s", where_now(), message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL test=%s stopped after %0d error(s)", test_name, errors);
      $finish;
    end
  endtask

  // The file holds one period of a repeated stretch, which is expanded here
  function automatic int stored_index(input int index, input int first, input int period);
    if (repeat_count < 2 || index < first + period) begin
      return index;
    end
    if (index < first + period * repeat_count) begin
      return first + (index - first) % period;
    end
    return index - period * (repeat_count - 1);
  endfunction

  function automatic logic [63:0] stimulus_word(input int index);
    logic [63:0] idle;
    idle = 64'h0;
    idle[28] = 1'b1;
    if (index < 0 || index >= stim_length) begin
      return idle;
    end
    return vectors[stim_base + stored_index(index, repeat_start, repeat_period)];
  endfunction

  function automatic int window_end_cycle(input int index);
    int shift;
    shift = 0;
    if (repeat_count >= 2 && index >= repeat_window + repeat_windows && index < repeat_window + repeat_windows * repeat_count) begin
      shift = (index - repeat_window) / repeat_windows * repeat_period;
    end
    return int'(vectors[count_base + 2 * stored_index(index, repeat_window, repeat_windows)][31:0]) + shift;
  endfunction

  function automatic logic [63:0] window_expected(input int index);
    return vectors[count_base + 2 * stored_index(index, repeat_window, repeat_windows) + 1];
  endfunction

  // reset pulses
  task automatic pulse_reset(input logic core, input logic link, input real delay_ns, input real length_ns);
    fork
      begin
        #(delay_ns);
        if (core) begin
          core_rst_n = 1'b0;
        end
        if (link) begin
          link_rst_n = 1'b0;
        end
        #(length_ns);
        if (core) begin
          core_rst_n = 1'b1;
        end
        if (link) begin
          link_rst_n = 1'b1;
        end
      end
    join_none
  endtask

  // drive one west word
  task automatic apply_word(input int index);
    logic [63:0] word;
    real delay_ns;
    real length_ns;
    word = stimulus_word(index);
    west_sample = word[23:0];
    west_valid = word[24];
    west_packet = word[25];
    west_tag = word[27:26];
    ready_level = word[28];
    ready_hold_after_link_reset = word[52];
    test_mode = word[53];

    if (word[29]) begin
      if (index != segment_base_expected) begin
        fail($sformatf("vector marks word %0d as the first after a core reset, but the third core_clk edge after core_rst_n rose is %0d",
                       index, segment_base_expected));
      end
    end

    if (word[31:30] != 2'b00) begin
      delay_ns = core_period * real'(word[39:32]) / 256.0;
      length_ns = real'({word[61:54], word[51:40]}) / 10.0;
      pulse_reset(word[30], word[31], delay_ns, length_ns);
    end
  endtask

  // expected stream parsing
  task automatic parse_expected();
    int entry;
    int pending_start;
    int pending_end;
    int pending_words;
    logic [63:0] value;
    record_total = 0;
    reply_total = 0;
    segment_total = 0;
    pending_start = 0;
    pending_end = 0;
    pending_words = 0;

    for (int i = 0; i < spectra_length; i++) begin
      entry = spectra_base + i;
      value = vectors[entry];
      case (value[63:60])
        KIND_SEGMENT: begin
          if (segment_total > 0) begin
            segment_record_end[segment_total - 1] = record_total;
          end
          segment_record_start[segment_total] = record_total;
          segment_total++;
        end
        KIND_INTEGRATION: begin
          pending_start = int'(value[23:0]);
          pending_end = int'(value[47:24]);
          pending_words = int'(value[59:48]);
        end
        KIND_HEADER: begin
          record_entry[record_total] = entry;
          record_must_arrive[record_total] = value[32];
          record_last_of_integration[record_total] = value[33];
          record_first_of_integration[record_total] = value[34];
          record_integration_start[record_total] = pending_start;
          record_integration_end[record_total] = pending_end;
          record_integration_words[record_total] = pending_words;
          record_total++;
        end
        default: begin
        end
      endcase
    end
    if (segment_total > 0) begin
      segment_record_end[segment_total - 1] = record_total;
    end

    segment_total = 0;
    for (int i = 0; i < reply_length; i++) begin
      value = vectors[reply_base + i];
      if (value[63:60] == KIND_SEGMENT) begin
        if (segment_total > 0) begin
          segment_reply_end[segment_total - 1] = reply_total;
        end
        segment_reply_start[segment_total] = reply_total;
        segment_total++;
      end else if (value[63:60] == KIND_WORD) begin
        if (reply_total > 0) begin
          reply_resets_before[reply_total - 1] = int'(value[31:0]);
        end
      end else begin
        reply_expected[reply_total] = value;
        reply_resets_before[reply_total] = 0;
        reply_total++;
      end
    end
    if (segment_total > 0) begin
      segment_reply_end[segment_total - 1] = reply_total;
    end
  endtask

  // core reset seen at the port
  always @(negedge core_rst_n) begin
    core_resets_seen++;
    judging = 1'b1;
    if (current_segment >= 0) begin
      for (int i = spectra_index; i < segment_record_end[current_segment]; i++) begin
        if (record_must_arrive[i]) begin
          fail($sformatf("core reset with spectra record %0d (header %h) not delivered", i, vectors[record_entry[i]][31:0]));
          break;
        end
      end
      for (int i = reply_index; i < segment_reply_end[current_segment]; i++) begin
        if (reply_expected[i][32]) begin
          fail($sformatf("core reset with reply %0d (%h) not delivered", i, reply_expected[i][31:0]));
          break;
        end
      end
    end
    if (current_segment >= 0) begin
      settle_link_drops(segment_record_end[current_segment] - spectra_index);
      if (deferred_total > 0) begin
        fail($sformatf("core reset with %0d LINK_DROPS replies unchecked", deferred_total));
      end
    end
    current_segment++;
    if (current_segment >= segment_total) begin
      fail("core reset without an expected segment");
    end else begin
      spectra_index = segment_record_start[current_segment];
      reply_index = segment_reply_start[current_segment];
    end
    link_skip_spectra = 1'b0;
    link_skip_replies = 1'b0;
    record_gap_first = -1;
    reply_gap_first = -1;
    deferred_total = 0;
    count_held = 1'b0;
    link_resets_in_segment = 0;
    reset_since_record_start = 1'b1;
    reset_since_waiting = 1'b1;
    #(RESET_SETTLE);
    if (!core_rst_n && east_spec_valid) begin
      fail("east_spec_valid still high 0.5 ns after core_rst_n fell");
    end
    if (!core_rst_n && east_count_valid) begin
      fail("east_count_valid high 0.5 ns after core_rst_n fell");
    end
  end

  always @(posedge core_rst_n) begin
    segment_base_expected = core_edge + 3;
    first_write_edge = core_edge + FIRST_WRITE_EDGE;
    first_write_passed = 1'b0;
  end

  // link reset seen at the port
  always @(negedge link_rst_n) begin
    link_resets_seen++;

    // a link reset that comes with a core reset drops nothing beyond what the core reset clears
    if (core_rst_n) begin
      if (link_resets_in_segment >= MAX_LINK_RESETS) begin
        fail($sformatf("more than %0d link resets in one segment", MAX_LINK_RESETS));
      end else begin
        record_group_last[link_resets_in_segment] = -1;
        reply_group_last[link_resets_in_segment] = -1;
        if (!link_skip_spectra) begin
          record_gap_first = link_resets_in_segment;
        end
        if (!link_skip_replies) begin
          reply_gap_first = link_resets_in_segment;
        end
        link_resets_in_segment++;
      end
      link_skip_spectra = 1'b1;
      link_skip_replies = 1'b1;
      if (verbose && record_open && !reset_since_record_start) begin
        $display("note: %s: link reset with %0d words of record %h taken", where_now(), record_fill, record_buffer[0]);
      end
    end
    reset_since_record_start = 1'b1;
    reset_since_waiting = 1'b1;
    #(RESET_SETTLE);
    if (judging && !link_rst_n && east_spec_valid) begin
      fail("east_spec_valid still high 0.5 ns after link_rst_n fell");
    end
  end

  // A gap in the records or replies, seen at the first arrival after one or more link resets
  task automatic close_gap(input logic replies, input int count);
    int first;
    first = replies ? reply_gap_first : record_gap_first;
    if (first < 0) begin
      return;
    end
    for (int i = first; i < link_resets_in_segment; i++) begin
      if (replies) begin
        reply_group_first[i] = first;
        reply_group_last[i] = link_resets_in_segment - 1;
        reply_group_count[i] = count;
      end else begin
        record_group_first[i] = first;
        record_group_last[i] = link_resets_in_segment - 1;
        record_group_count[i] = count;
      end
    end
    if (replies) begin
      reply_gap_first = -1;
    end else begin
      record_gap_first = -1;
    end
  endtask

  // LINK_DROPS after the first 'resets' link resets of the segment, as a range. It is exact unless
  // one gap follows resets on both sides of that number, since the port does not show which of them
  // dropped what. A gap not yet seen leaves the result unknown, or with 'open_most' of 0 or more,
  // allows up to that many records.
  function automatic logic link_drops_range(input int resets, input int open_most, output int least, output int most);
    logic open_counted;
    least = 0;
    most = 0;
    open_counted = 1'b0;
    for (int i = 0; i < resets; i++) begin
      if (reply_group_last[i] < 0) begin
        return 1'b0;
      end
      if (reply_group_first[i] == i) begin
        most += reply_group_count[i];
        if (reply_group_last[i] < resets) begin
          least += reply_group_count[i];
        end
      end
      if (record_group_last[i] < 0) begin
        if (open_most < 0) begin
          return 1'b0;
        end
        if (!open_counted) begin
          most += open_most;
          open_counted = 1'b1;
        end
      end else if (record_group_first[i] == i) begin
        most += record_group_count[i];
        if (record_group_last[i] < resets) begin
          least += record_group_count[i];
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic check_link_drops(input int number, input int resets, input int value, input int open_most);
    int least;
    int most;
    if (resets > link_resets_in_segment) begin
      fail($sformatf("reply %0d: LINK_DROPS read after %0d link resets, the bench has seen %0d", number, resets, link_resets_in_segment));
      return;
    end
    if (!link_drops_range(resets, open_most, least, most)) begin
      if (deferred_total >= MAX_DEFERRED) begin
        fail($sformatf("reply %0d: more than %0d LINK_DROPS replies wait for the records after a link reset", number, MAX_DEFERRED));
        return;
      end
      deferred_reply[deferred_total] = number;
      deferred_resets[deferred_total] = resets;
      deferred_value[deferred_total] = value;
      deferred_total++;
      return;
    end
    if (value < least || value > most) begin
      fail($sformatf("reply %0d: LINK_DROPS expected %0d%s, seen %0d, counting the records and replies that the %0d link resets before its request dropped",
                     number, least, (most > least) ? $sformatf(" to %0d", most) : "", value, resets));
    end else if (most > least) begin
      $display("note: %s: reply %0d: LINK_DROPS reads %0d, where one gap of %0d to %0d records and replies spans its request",
               where_now(), number, value, least, most);
    end
  endtask

  // Checks that waited for a gap. With 'open_most' of 0 or more, a gap that was never seen allows
  // up to that many records.
  task automatic settle_link_drops(input int open_most);
    int kept;
    int least;
    int most;
    kept = 0;
    for (int i = 0; i < deferred_total; i++) begin
      if (link_drops_range(deferred_resets[i], open_most, least, most)) begin
        check_link_drops(deferred_reply[i], deferred_resets[i], deferred_value[i], open_most);
      end else begin
        deferred_reply[kept] = deferred_reply[i];
        deferred_resets[kept] = deferred_resets[i];
        deferred_value[kept] = deferred_value[i];
        kept++;
      end
    end
    deferred_total = kept;
  endtask

  always @(posedge link_rst_n) begin
    link_edges_since_release = 0;
  end

  // count port
  task automatic check_counts();
    logic [63:0] expected_word;
    int window_end;
    int latency;
    logic [8:0] seen_band;
    logic [8:0] expected_band;

    if (!core_rst_n) begin
      if (east_count_valid) begin
        fail("east_count_valid high while core_rst_n is asserted");
      end
      return;
    end

    if (east_count_valid) begin
      if (count_index >= count_length) begin
        fail($sformatf("unexpected count window: counts %h phase %0d samples %0d",
                       east_count, east_count_phase, east_count_samples));
        return;
      end
      window_end = window_end_cycle(count_index);
      expected_word = window_expected(count_index);
      latency = core_edge - window_end;
      for (int b = 0; b < 4; b++) begin
        seen_band = east_count[9 * b +: 9];
        expected_band = expected_word[9 * b +: 9];
        if (seen_band != expected_band) begin
          fail($sformatf("count window %0d ending at cycle %0d: band %0d count expected %0d, seen %0d (at latency %0d)",
                         count_index, window_end, b, expected_band, seen_band, latency));
        end else begin
          if (latency > band_latency_max[b]) begin
            band_latency_max[b] = latency;
          end
          if (latency < band_latency_min[b]) begin
            band_latency_min[b] = latency;
          end
        end
      end
      if (east_count_phase != expected_word[36]) begin
        fail($sformatf("count window %0d ending at cycle %0d: phase expected %0d, seen %0d",
                       count_index, window_end, expected_word[36], east_count_phase));
      end
      if (east_count_samples != expected_word[44:37]) begin
        fail($sformatf("count window %0d ending at cycle %0d: samples expected %0d, seen %0d",
                       count_index, window_end, expected_word[44:37], east_count_samples));
      end
      if (latency != 7) begin
        fail($sformatf("count window %0d ending at cycle %0d reached the port after %0d cycles, the specification's latency is 7",
                       count_index, window_end, latency));
      end
      count_last = east_count;
      count_phase_last = east_count_phase;
      count_samples_last = east_count_samples;
      count_held = 1'b1;
      windows_checked++;
      count_index++;
      return;
    end

    if (count_index < count_length) begin
      window_end = window_end_cycle(count_index);
      if (core_edge > window_end + 8) begin
        expected_word = window_expected(count_index);
        fail($sformatf("count window %0d ending at cycle %0d missing (expected counts %h phase %0d samples %0d at cycle %0d)",
                       count_index, window_end, expected_word[35:0], expected_word[36], expected_word[44:37], window_end + 7));
        count_index++;
      end
    end

    // the count outputs hold from the end of a core reset to the first window, and between windows
    if (count_held) begin
      if (east_count != count_last || east_count_phase != count_phase_last || east_count_samples != count_samples_last) begin
        fail($sformatf("east_count, east_count_phase or east_count_samples changed between windows: counts %h phase %0d samples %0d, held %h %0d %0d",
                       east_count, east_count_phase, east_count_samples, count_last, count_phase_last, count_samples_last));
        count_last = east_count;
        count_phase_last = east_count_phase;
        count_samples_last = east_count_samples;
      end
    end else begin
      count_last = east_count;
      count_phase_last = east_count_phase;
      count_samples_last = east_count_samples;
      count_held = 1'b1;
    end
  endtask

  // reply checks
  task automatic check_reply(input logic [31:0] word);
    int segment_end;
    int found;
    int kept;
    logic [31:0] expected;

    replies_received++;
    if (current_segment < 0) begin
      fail($sformatf("reply %h before any core reset", word));
      return;
    end
    segment_end = segment_reply_end[current_segment];

    if (link_skip_replies) begin
      found = -1;
      kept = -1;
      for (int i = reply_index; i < segment_end; i++) begin
        if (reply_expected[i][33] ? (reply_expected[i][31:19] == word[31:19]) : (reply_expected[i][31:0] == word)) begin
          found = i;
          break;
        end
        // release 1.2: a reply that no link reset can drop (entry bit 35) ends the search
        if (reply_expected[i][35]) begin
          kept = i;
          break;
        end
      end
      link_skip_replies = 1'b0;
      if (found < 0 && kept >= 0) begin
        fail($sformatf("reply %0d: expected %h (register %h value %h), which no link reset drops, seen %h after a link reset",
                       kept, reply_expected[kept][31:0], reply_expected[kept][22:19], reply_expected[kept][18:0], word));
        reply_index = kept + 1;
        return;
      end
      if (found < 0) begin
        fail($sformatf("reply %h after a link reset matches no waiting reply", word));
        return;
      end
      if (found > reply_index) begin
        $display("note: %s: link reset dropped %0d replies", where_now(), found - reply_index);
      end
      replies_dropped_by_link += found - reply_index;
      close_gap(1'b1, found - reply_index);
      reply_index = found;
    end

    if (reply_index >= segment_end) begin
      fail($sformatf("unexpected reply %h", word));
      return;
    end

    // LINK_DROPS in a segment whose count the bench keeps itself
    expected = reply_expected[reply_index][31:0];
    if (reply_expected[reply_index][33] && word[31:19] == expected[31:19]) begin
      check_link_drops(reply_index, reply_resets_before[reply_index], int'(word[18:0]), -1);
      expected = word;
    end
    if (word != expected) begin
      fail($sformatf("reply %0d: expected %h (register %h value %h), seen %h",
                     reply_index, expected, expected[22:19], expected[18:0], word));
    end
    reply_index++;
  endtask

  // spectra record checks
  task automatic check_spectra();
    int segment_end;
    int found;
    int entry;
    int integrations_skipped;
    logic [31:0] header;

    records_received++;
    if (current_segment < 0) begin
      fail($sformatf("spectra record %h before any core reset", record_buffer[0]));
      return;
    end
    segment_end = segment_record_end[current_segment];
    header = record_buffer[0];

    if (link_skip_spectra) begin
      found = -1;
      for (int i = spectra_index; i < segment_end; i++) begin
        if (vectors[record_entry[i]][31:0] == header) begin
          found = i;
          break;
        end
      end
      link_skip_spectra = 1'b0;
      if (found < 0) begin
        fail($sformatf("spectra record %h after a link reset matches no waiting record", header));
        return;
      end
      if (!record_first_of_integration[found]) begin
        fail($sformatf("after a link reset the read-out resumed inside an integration, with header %h", header));
      end
      integrations_skipped = 0;
      for (int i = spectra_index; i < found; i++) begin
        if (record_first_of_integration[i] || i == spectra_index) begin
          integrations_skipped++;
        end
      end
      if (integrations_skipped > 2) begin
        fail($sformatf("a link reset dropped records of %0d integrations", integrations_skipped));
      end
      if (found > spectra_index) begin
        $display("note: %s: link reset dropped %0d spectra record(s)", where_now(), found - spectra_index);
      end
      records_dropped_by_link += found - spectra_index;
      close_gap(1'b0, found - spectra_index);
      settle_link_drops(-1);
      spectra_index = found;
    end

    if (spectra_index >= segment_end) begin
      fail($sformatf("unexpected spectra record with header %h", header));
      return;
    end

    entry = record_entry[spectra_index];
    if (record_fill != record_data_words + 1) begin
      fail($sformatf("spectra record %h has %0d words", header, record_fill));
    end
    for (int i = 0; i <= record_data_words; i++) begin
      if (record_buffer[i] != vectors[entry + i][31:0]) begin
        if (i == 0) begin
          fail($sformatf("spectra record %0d: header expected %h (sequence %0d band %0d), seen %h (sequence %0d band %0d)",
                         spectra_index, vectors[entry][31:0], vectors[entry][23:8], vectors[entry][29:28],
                         header, header[23:8], header[29:28]));
        end else begin
          fail($sformatf("spectra record %0d (sequence %0d band %0d) word %0d (bank word %0d bits %s): expected %h, seen %h",
                         spectra_index, header[23:8], header[29:28], i, (i - 1) / 2, ((i - 1) % 2 == 0) ? "31:0" : "63:32",
                         vectors[entry + i][31:0], record_buffer[i]));
        end
        break;
      end
    end

    // a reply requested while the read-out was idle must have left before this record
    if (link_resets_in_segment == 0 && reply_index < segment_reply_end[current_segment]) begin
      if (reply_expected[reply_index][34] && int'(reply_expected[reply_index][59:40]) <= spectra_index) begin
        fail($sformatf("reply %0d (%h), requested while the read-out was idle, has not left before spectra record %0d",
                       reply_index, reply_expected[reply_index][31:0], spectra_index));
      end
    end

    if (record_last_of_integration[spectra_index]) begin
      samples_delivered += 8 * longint'(record_integration_words[spectra_index]);
      if (span_start < 0 || record_integration_start[spectra_index] < span_start) begin
        span_start = record_integration_start[spectra_index];
      end
      if (record_integration_end[spectra_index] > span_end) begin
        span_end = record_integration_end[spectra_index];
      end
    end
    spectra_index++;
  endtask

  // receiver of the spectra port
  task automatic receive_word(input logic first, input logic [31:0] data);
    link_words_taken++;
    if (first) begin
      if (record_open) begin
        if (reset_since_record_start) begin
          records_cut++;
        end else begin
          fail($sformatf("record with header %h cut after %0d words without a reset", record_buffer[0], record_fill));
        end
      end
      record_open = 1'b1;
      reset_since_record_start = 1'b0;
      record_buffer[0] = data;
      record_fill = 1;
      case (data[31:30])
        2'b10: begin
          record_length = 1;
        end
        2'b01: begin
          record_length = 1 + int'(data[7:0]);
          if (int'(data[7:0]) != record_data_words) begin
            fail($sformatf("spectra header %h announces %0d data words, the record has %0d", data, data[7:0], record_data_words));
            record_length = 1 + record_data_words;
          end
        end
        default: begin
          fail($sformatf("first word %h is neither a spectra header nor a reply", data));
          record_open = 1'b0;
          return;
        end
      endcase
    end else begin
      if (!record_open) begin
        fail($sformatf("word %h without east_spec_first outside a record", data));
        return;
      end
      record_buffer[record_fill] = data;
      record_fill++;
    end

    if (record_fill == record_length) begin
      record_open = 1'b0;
      if (verbose) begin
        $display("note: %s: record %h complete", where_now(), record_buffer[0]);
      end
      if (record_length == 1) begin
        check_reply(record_buffer[0]);
      end else begin
        check_spectra();
      end
    end
  endtask

  always @(posedge link_clk) begin
    link_edges_since_release++;
    if (first_write_passed) begin
      link_edges_since_first_write++;
    end
    if (judging) begin
      if ((!core_rst_n || !link_rst_n) && east_spec_valid) begin
        fail("east_spec_valid high while a reset is asserted");
      end
      if (spec_waiting && !reset_since_waiting) begin
        if (!east_spec_valid || east_spec_data != spec_waiting_data || east_spec_first != spec_waiting_first) begin
          fail($sformatf("spectra word %h (first %0d) changed before it was taken: valid %0d data %h first %0d",
                         spec_waiting_data, spec_waiting_first, east_spec_valid, east_spec_data, east_spec_first));
        end
      end
      if (link_rst_n && core_rst_n && link_edges_since_release <= 3 && east_spec_valid && east_spec_ready) begin
        fail($sformatf("spectra word %h taken at link edge %0d after link_rst_n rose, the first transfer can be accepted at the fourth",
                       east_spec_data, link_edges_since_release));
      end
      if (core_rst_n && east_spec_valid && east_spec_ready && (!first_write_passed || link_edges_since_first_write < CROSSING_EDGES)) begin
        fail($sformatf("spectra word %h taken at link edge %0d after core_clk edge %0d, the seventh after core_rst_n rose, where the FIFO can first be written; a word needs four link edges to cross",
                       east_spec_data, first_write_passed ? link_edges_since_first_write : 0, first_write_edge));
      end
      spec_waiting = east_spec_valid && !east_spec_ready;
      spec_waiting_data = east_spec_data;
      spec_waiting_first = east_spec_first;
      reset_since_waiting = 1'b0;
      if (east_spec_valid && east_spec_ready) begin
        receive_word(east_spec_first, east_spec_data);
      end
    end
  end

  // link receiver ready, driven away from the link edge
  always @(posedge link_clk) begin
    #(READY_DELAY);
    if (ready_hold_after_link_reset && (!link_rst_n || link_edges_since_release < 2)) begin
      east_spec_ready = 1'b0;
    end else begin
      east_spec_ready = ready_level;
    end
  end

  // clocks
  initial begin
    core_period = 7.518;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    link_clk = 1'b0;
    #(LINK_PHASE);
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD / 2.0);
      link_clk = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  // watchdog, in case the replay stops advancing
  initial begin
    #1;
    wait (watchdog_cycles > 0);
    #(real'(watchdog_cycles + 200) * core_period);
    fail($sformatf("watchdog: run not finished after %0d core cycles", watchdog_cycles + 200));
    $finish;
  end

  // main sequence
  initial begin
    string path;
    real figure;

    // bench state
    errors = 0;
    watchdog_cycles = 0;
    core_edge = -1;
    current_segment = -1;
    segment_base_expected = -1;
    link_edges_since_release = 1000;
    first_write_edge = -1;
    first_write_passed = 1'b1;
    link_edges_since_first_write = 1000;
    judging = 1'b0;
    ready_level = 1'b1;
    ready_hold_after_link_reset = 1'b0;
    core_resets_seen = 0;
    link_resets_seen = 0;
    link_resets_in_segment = 0;
    count_index = 0;
    count_held = 1'b0;
    count_last = '0;
    count_phase_last = 1'b0;
    count_samples_last = '0;
    windows_checked = 0;
    for (int b = 0; b < 4; b++) begin
      band_latency_max[b] = -1;
      band_latency_min[b] = 1 << 30;
    end
    record_length = 0;
    record_fill = 0;
    record_open = 1'b0;
    reset_since_record_start = 1'b0;
    spec_waiting = 1'b0;
    spec_waiting_data = '0;
    spec_waiting_first = 1'b0;
    reset_since_waiting = 1'b0;
    spectra_index = 0;
    reply_index = 0;
    link_skip_spectra = 1'b0;
    link_skip_replies = 1'b0;
    record_gap_first = -1;
    reply_gap_first = -1;
    deferred_total = 0;
    link_words_taken = 0;
    records_received = 0;
    replies_received = 0;
    records_cut = 0;
    records_dropped_by_link = 0;
    replies_dropped_by_link = 0;
    samples_delivered = 0;
    span_start = -1;
    span_end = -1;

    // static inputs
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    east_spec_ready = 1'b0;
    west_sample = '0;
    west_valid = 1'b0;
    west_tag = 2'b00;
    west_packet = 1'b0;

    // run selection
    max_errors = 1;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("max_errors=%d", max_errors)) begin
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    path = {VECTOR_DIR, test_name, ".hex"};
    for (int i = 0; i < HEADER_WORDS; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    if (vectors[0] != 64'(FORMAT)) begin
      fail($sformatf("%s is missing or not a vector file of this bench", path));
    end

    // sections
    stim_stored = int'(vectors[1]);
    count_stored = int'(vectors[2]);
    spectra_length = int'(vectors[3]);
    reply_length = int'(vectors[4]);
    watchdog_cycles = int'(vectors[5]);
    print_samples_figure = vectors[6][0];
    print_latency_figure = vectors[6][1];
    record_data_words = int'(vectors[7]);
    stim_base = HEADER_WORDS;
    repeat_start = int'(vectors[8]);
    repeat_period = int'(vectors[9]);
    repeat_count = int'(vectors[10]);
    repeat_window = int'(vectors[11]);
    repeat_windows = int'(vectors[12]);
    stim_length = stim_stored;
    count_length = count_stored;
    if (repeat_count >= 2) begin
      stim_length += repeat_period * (repeat_count - 1);
      count_length += repeat_windows * (repeat_count - 1);
    end
    count_base = stim_base + stim_stored;
    spectra_base = count_base + 2 * count_stored;
    reply_base = spectra_base + spectra_length;
    if (reply_base + reply_length > VECTOR_DEPTH) begin
      fail($sformatf("%s has more entries than the bench holds", path));
    end
    parse_expected();
    if (record_total > MAX_RECORDS || reply_total > MAX_RECORDS || segment_total > MAX_SEGMENTS) begin
      fail($sformatf("%s has more records, replies or segments than the bench holds", path));
    end
    $display("note: test=%s: %0d words, %0d count windows, %0d spectra records, %0d replies, %0d segments",
             test_name, stim_length, count_length, record_total, reply_total, segment_total);

    // replay
    apply_word(0);
    forever begin
      @(posedge core_clk);
      core_edge++;
      if (core_edge == first_write_edge) begin
        first_write_passed = 1'b1;
        link_edges_since_first_write = 0;
      end
      #(core_period * 0.2);
      if (judging) begin
        check_counts();
      end
      #(core_period * 0.05);
      apply_word(core_edge + 1);

      if (core_edge >= stim_length - 1) begin
        break;
      end
    end

    // everything expected has arrived
    if (current_segment >= 0 && current_segment < segment_total) begin
      settle_link_drops(segment_record_end[current_segment] - spectra_index);
    end
    if (deferred_total > 0) begin
      fail($sformatf("run ended with %0d LINK_DROPS replies unchecked", deferred_total));
    end
    if (count_index < count_length) begin
      fail($sformatf("run ended with %0d of %0d count windows seen", count_index, count_length));
    end
    if (current_segment != segment_total - 1) begin
      fail($sformatf("run ended in segment %0d of %0d", current_segment, segment_total));
    end else begin
      if (spectra_index < segment_record_end[current_segment]) begin
        fail($sformatf("run ended with spectra record %0d (header %h) not delivered",
                       spectra_index, vectors[record_entry[spectra_index]][31:0]));
      end
      if (reply_index < segment_reply_end[current_segment]) begin
        fail($sformatf("run ended with reply %0d (%h) not delivered", reply_index, reply_expected[reply_index][31:0]));
      end
    end
    if (record_open) begin
      fail($sformatf("run ended inside a record with header %h", record_buffer[0]));
    end

    // figures
    $display("FIGURE cycles %0d", core_edge);
    if (print_samples_figure) begin
      if (span_end <= span_start || samples_delivered == 0) begin
        fail("no integration was delivered, so samples_per_cycle cannot be measured");
      end else begin
        figure = real'(samples_delivered) / real'(span_end - span_start + 1);
        $display("FIGURE samples_per_cycle %0.3f", figure);
      end
    end
    if (print_latency_figure) begin
      for (int b = 1; b < 4; b++) begin
        if (band_latency_max[b] != band_latency_max[0] || band_latency_min[b] != band_latency_min[0]) begin
          fail($sformatf("count latency differs between bands: band 0 %0d to %0d, band %0d %0d to %0d",
                         band_latency_min[0], band_latency_max[0], b, band_latency_min[b], band_latency_max[b]));
        end
      end
      if (windows_checked == 0) begin
        fail("no count window was checked, so count_latency_cycles cannot be measured");
      end
      $display("FIGURE count_latency_cycles %0d", band_latency_max[0]);
    end
    $display("note: test=%s: %0d windows, %0d spectra records, %0d replies, %0d link words, %0d core and %0d link resets, %0d records cut by resets, %0d records and %0d replies dropped by link resets",
             test_name, windows_checked, records_received, replies_received, link_words_taken, core_resets_seen,
             link_resets_seen, records_cut, records_dropped_by_link, replies_dropped_by_link);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s %0d error(s)", test_name, errors);
    end
    $finish;
  end

endmodule
