`timescale 1ns/1ps

// Crossing FIFO with a link reset that falls at the link edge where a word is taken
module fifo_reset_edge_tb;
  import acs_pkg::*;

  localparam real CORE_PERIOD = 7.518;
  localparam real LINK_PERIOD = 10.0;
  localparam real LINK_PHASE = 1.3;
  localparam real DRIVE_DELAY = 0.1;
  localparam real DEPOSIT_DELAY = 0.001;
  localparam int FIFO_WORDS = 16;
  localparam int SPECTRA_WORDS = 2 * WORDS + 1;
  localparam int MAX_WORDS = 1 << 14;
  localparam int RECORDS = 120;
  localparam int WORDS_BEFORE_RESET = 32;
  localparam int RESET_POSITION = 7;
  localparam int IDLE_END = 200;

  // A word taken this long ago must have left the core side's level
  localparam real RETURN_TIME = 2 * LINK_PERIOD + 5 * CORE_PERIOD;

  logic        core_clk;
  logic        core_rst_n;
  logic        link_clk;
  logic        link_rst_n;
  logic        core_reset_n;
  logic        link_reset_n;
  logic        link_pointer_reset_n;
  logic        write;
  logic [31:0] write_data;
  logic        write_first;
  logic [4:0]  level;
  logic        link_down;
  logic        record_accepted;
  logic        record_accepted_spectra;
  logic [31:0] east_spec_data;
  logic        east_spec_valid;
  logic        east_spec_first;
  logic        east_spec_ready;

  // Reset synchronizers as in acs_core
  acs_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  acs_reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .test_mode (1'b0),
    .rst_n_out (link_reset_n)
  );

  acs_reset_sync u_link_pointer_reset_sync (
    .clk       (link_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (link_pointer_reset_n)
  );

  acs_async_fifo dut (
    .core_clk                (core_clk),
    .core_rst_n              (core_reset_n),
    .scan_en                 (1'b0),
    .link_clk                (link_clk),
    .link_pointer_rst_n      (link_pointer_reset_n),
    .link_reset_n            (link_reset_n),
    .link_rst_n              (link_rst_n),
    .write                   (write),
    .write_data              (write_data),
    .write_first             (write_first),
    .level                   (level),
    .link_down               (link_down),
    .record_accepted         (record_accepted),
    .record_accepted_spectra (record_accepted_spectra),
    .east_spec_data          (east_spec_data),
    .east_spec_valid         (east_spec_valid),
    .east_spec_first         (east_spec_first),
    .east_spec_ready         (east_spec_ready)
  );

  // Run settings
  int capture;
  string edge_kind;
  real reset_length;
  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FIFO_RESET_EDGE FAIL %.3f ns: %s", $realtime, message);
    end
  endfunction

  // Records: replies, with a spectra record at records 10 and 40
  function automatic bit spectra_record(input int record);
    return record == 10 || record == 40;
  endfunction

  function automatic int record_words(input int record);
    return spectra_record(record) ? SPECTRA_WORDS : 1;
  endfunction

  // Words as written, by serial number
  bit written_word [MAX_WORDS];
  bit reply_word [MAX_WORDS];
  bit header_word [MAX_WORDS];
  bit last_word [MAX_WORDS];
  int word_record [MAX_WORDS];
  int word_position [MAX_WORDS];

  // Core side writer, which drops its record when the link goes down
  int record;
  int record_word;
  int serial;
  int written_total;
  int written_since_flush;
  bit link_went_down;
  bit link_up_after_reset;
  int pulses;
  int pulses_spectra;
  int pulses_after;
  int level_checks;
  int overstated;
  int overstated_most;

  // Link side
  int taken_total;
  int taken_since_flush;
  int returned_since_flush;
  realtime take_time [$];
  int last_taken;
  bit reset_between;
  int port_records;
  int port_spectra;
  int port_records_after;
  int spectra_open;
  int spectra_taken;
  bit reset_done;
  bit edge_completes;
  int edge_serial;
  bit link_released;
  int edges_since_release;
  int first_take_edge;
  event reset_edge;

  initial begin
    if (!$value$plusargs("capture=%d", capture)) begin
      $fatal(1, "FIFO_RESET_EDGE FAIL no +capture");
    end
    if (!$value$plusargs("edge=%s", edge_kind)) begin
      edge_kind = "reply";
    end
    if (edge_kind != "reply" && edge_kind != "spectra") begin
      $fatal(1, "FIFO_RESET_EDGE FAIL +edge must be reply or spectra");
    end
    if (!$value$plusargs("reset_ns=%f", reset_length)) begin
      reset_length = 85.0;
    end
  end

  // Core clock and writer
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #40 core_rst_n = 1'b1;
    #15 link_rst_n = 1'b1;
  end

  initial begin
    write = 1'b0;
    write_data = '0;
    write_first = 1'b0;
    east_spec_ready = 1'b1;
  end

  function automatic logic [32:0] word_of(input int record, input int index, input int number);
    logic [31:0] data;
    data = 32'(number) & 32'h00FF_FFFF;
    if (!spectra_record(record)) begin
      data[31] = 1'b1;
    end
    return {index == 0, data};
  endfunction

  always @(posedge core_clk) begin
    bit written;
    bit next_write;
    logic [32:0] word;

    if (record_accepted) begin
      pulses++;
      if (link_up_after_reset) begin
        pulses_after++;
      end
    end
    if (record_accepted_spectra) begin
      pulses_spectra++;
    end

    // The fill, counted from the flush of the last link-down cycle. Level is not judged between the
    // reset edge and the flush, where the word at the edge may count either way.
    if (link_down) begin
      written_since_flush = 0;
      taken_since_flush = 0;
      returned_since_flush = 0;
      take_time.delete();
      link_went_down = reset_done;
    end else if (core_reset_n) begin
      link_up_after_reset = link_went_down;
      while (take_time.size() != 0 && take_time[0] <= $realtime - RETURN_TIME) begin
        void'(take_time.pop_front());
        returned_since_flush++;
      end
      if (!reset_done || link_up_after_reset) begin
        int fill;
        fill = written_since_flush - taken_since_flush;
        if (int'(level) > written_since_flush - returned_since_flush) begin
          overstated++;
          if (overstated <= 3) begin
            $display("FIFO_RESET_EDGE %.3f ns: level %0d, fill %0d, %0d words taken within %.1f ns", $realtime, level,
                     fill, taken_since_flush - returned_since_flush, RETURN_TIME);
          end
          if (int'(level) - fill > overstated_most) begin
            overstated_most = int'(level) - fill;
          end
        end
        if (int'(level) < fill) begin
          fail($sformatf("level %0d below the fill %0d", level, fill));
        end
        level_checks++;
      end
    end

    // Word written at this edge
    written = write && !link_down && core_reset_n;
    if (written) begin
      written_word[serial] = 1'b1;
      word_position[serial] = written_total % 32;
      written_total++;
      written_since_flush++;
    end
    if (write || record_word != 0) begin
      if (written) begin
        record_word++;
        if (record_word == record_words(record)) begin
          record++;
          record_word = 0;
        end
      end else if (link_down) begin
        record++;
        record_word = 0;
      end
    end
    if (write) begin
      serial++;
    end

    // Next word, with the read-out's room rule
    next_write = core_reset_n && !link_down && record < RECORDS && int'(level) + int'(write) + 1 <= FIFO_WORDS;
    word = word_of(record, record_word, serial);
    if (next_write) begin
      reply_word[serial] = !spectra_record(record);
      header_word[serial] = spectra_record(record) && record_word == 0;
      last_word[serial] = !spectra_record(record) || record_word == SPECTRA_WORDS - 1;
      word_record[serial] = record;
    end
    write <= #(DRIVE_DELAY) next_write;
    write_first <= #(DRIVE_DELAY) word[32];
    write_data <= #(DRIVE_DELAY) word[31:0];
  end

  // Words taken at a link edge, sampled just before it
  task automatic take(input int number, input bit at_reset);
    if (!written_word[number]) begin
      fail($sformatf("word %0d taken on the port was never written", number));
    end
    if (number <= last_taken) begin
      fail($sformatf("word %0d taken after word %0d", number, last_taken));
    end else if (!reset_between) begin
      for (int i = last_taken + 1; i < number; i++) begin
        if (written_word[i]) begin
          fail($sformatf("word %0d skipped without a link reset", i));
        end
      end
    end
    last_taken = number;
    reset_between = 1'b0;

    if (at_reset) begin
      edge_serial = number;
      edge_completes = reply_word[number] || (last_word[number] && spectra_open == word_record[number] &&
                                              spectra_taken == SPECTRA_WORDS - 1);
      spectra_open = -1;
      return;
    end
    taken_total++;
    taken_since_flush++;
    take_time.push_back($realtime);
    if (reply_word[number]) begin
      port_records++;
      if (reset_done) begin
        port_records_after++;
      end
    end else if (header_word[number]) begin
      spectra_open = word_record[number];
      spectra_taken = 1;
    end else if (spectra_open == word_record[number]) begin
      spectra_taken++;
      if (spectra_taken == SPECTRA_WORDS) begin
        port_records++;
        port_spectra++;
        spectra_open = -1;
        if (reset_done) begin
          port_records_after++;
        end
      end
    end
  endtask

  // Link clock, port monitor and the reset edge. The port is sampled and the reset driven in the
  // same process as the clock, so the reset falls exactly at the edge.
  initial begin
    bit taking;
    bit at_reset;
    int number;

    link_clk = 1'b0;
    last_taken = -1;
    spectra_open = -1;
    #(LINK_PHASE);
    forever begin
      taking = east_spec_valid && east_spec_ready;
      number = int'(east_spec_data[23:0]);
      at_reset = 1'b0;
      if (taking && !reset_done && taken_total >= WORDS_BEFORE_RESET && word_position[number] == RESET_POSITION &&
          (edge_kind == "reply" ? reply_word[number] : !reply_word[number] && !header_word[number] && !last_word[number])) begin
        at_reset = 1'b1;
      end
      if (link_released) begin
        edges_since_release++;
        if (taking && edges_since_release <= 3) begin
          fail($sformatf("word %0d taken at link edge %0d after link_rst_n rose", number, edges_since_release));
        end
        if (taking && first_take_edge == 0) begin
          first_take_edge = edges_since_release;
        end
      end
      if (taking) begin
        take(number, at_reset);
      end
      link_clk = 1'b1;
      if (at_reset) begin
        link_rst_n = 1'b0;
        reset_done = 1'b1;
        reset_between = 1'b1;
        ->reset_edge;
      end
      #(LINK_PERIOD / 2) link_clk = 1'b0;
      #(LINK_PERIOD / 2);
    end
  end

  // The value that the flop sampling the cleared valid takes at the reset edge
  initial begin
    @reset_edge;
    #(DEPOSIT_DELAY);
`ifdef DEPOSIT_READ_POINTER
    $display("FIFO_RESET_EDGE link_rst_n falls at %.3f ns as word %0d (%s, position %0d) is taken, read_pointer %0d deposited",
             $realtime, edge_serial, edge_kind, RESET_POSITION, capture);
    force dut.read_pointer = 5'(capture);
    #(DEPOSIT_DELAY);
    release dut.read_pointer;
`else
    $display("FIFO_RESET_EDGE link_rst_n falls at %.3f ns as word %0d (%s, position %0d) is taken, taken %0d deposited",
             $realtime, edge_serial, edge_kind, RESET_POSITION, capture);
    force dut.taken = 1'(capture);
    #(DEPOSIT_DELAY);
    release dut.taken;
`endif
    #(reset_length - 2 * DEPOSIT_DELAY);
    link_rst_n = 1'b1;
    link_released = 1'b1;
  end

  // End of run and the counts
  initial begin
    int idle;
    int expected;
    string edge_record;

    errors = 0;
    wait (reset_done && record == RECORDS);
    idle = 0;
    while (idle < IDLE_END) begin
      @(posedge core_clk);
      idle = (write || east_spec_valid || record_accepted || level != 0) ? 0 : idle + 1;
    end

    if (!link_up_after_reset) begin
      fail("the core side never saw the link up after the reset");
    end
    if (level_checks == 0) begin
      fail("level was never checked");
    end
    if (overstated != 0) begin
      fail($sformatf("level overstates the fill in %0d of %0d core cycles, by up to %0d words", overstated,
                     level_checks, overstated_most));
    end
    // A mixed read pointer is neither value, so either count of the word at the edge is taken
`ifdef DEPOSIT_READ_POINTER
    expected = pulses == port_records + int'(edge_completes) ? pulses : port_records;
`else
    expected = port_records + int'(capture != 0 && edge_completes);
`endif
    edge_record = edge_completes ? "ends a record" : "ends no record";
    $display("FIFO_RESET_EDGE %0d records taken on the port (%0d spectra), %0d after the reset, the word at the reset edge %s",
             port_records, port_spectra, port_records_after, edge_record);
    $display("FIFO_RESET_EDGE first word after the release taken at link edge %0d", first_take_edge);
    if (first_take_edge == 0) begin
      fail("no word taken after the release");
    end
    $display("FIFO_RESET_EDGE %0d record_accepted pulses (%0d spectra), %0d after the core saw the link up again",
             pulses, pulses_spectra, pulses_after);
    if (pulses != expected) begin
      fail($sformatf("%0d record_accepted pulses for %0d records accepted on the port", pulses, expected));
    end
    if (port_spectra != pulses_spectra) begin
      fail($sformatf("%0d record_accepted_spectra pulses for %0d spectra records accepted on the port",
                     pulses_spectra, port_spectra));
    end
    if (errors != 0) begin
      $fatal(1, "FIFO_RESET_EDGE FAIL %0d errors", errors);
    end
    $display("FIFO_RESET_EDGE PASS");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "FIFO_RESET_EDGE FAIL time-out with %0d of %0d records written, reset %s", record, RECORDS,
           reset_done ? "done" : "not reached");
  end

endmodule
