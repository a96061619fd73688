// Four-state reset check of acs_core for Icarus, run by scripts/reset_xcheck.py
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_HALF = 7.518 / 2.0;
  localparam real LINK_HALF = 5.0;
  localparam int RECORD_TIMEOUT = 4000;
  localparam int SETTLE_CYCLES = 300;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic [23:0] west_sample = '0;
  logic        west_valid = 1'b0;
  logic [1:0]  west_tag = '0;
  logic        west_packet = 1'b0;
  logic        east_spec_ready = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        link_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  logic [31:0] east_spec_data;
  logic        east_spec_valid;
  logic        east_spec_first;
  logic [35:0] east_count;
  logic        east_count_valid;
  logic        east_count_phase;
  logic [7:0]  east_count_samples;
  logic [7:0]  scan_out;

  acs_core dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LINK_HALF) link_clk = ~link_clk;

  bit control_armed = 0;
  bit all_armed = 0;
  int errors = 0;
  int records = 0;
  int seed = 7;

  // Control outputs, from the first link edge with both resets asserted
  task automatic check_control(string clock);
    if ((^{east_spec_valid, east_spec_first, east_count_valid, scan_out}) === 1'bx) begin
      errors++;
      if (errors <= 20) begin
        $display("RESET_XCHECK FAIL %t on %s: control output unknown valid=%b first=%b count_valid=%b scan_out=%b",
                 $realtime, clock, east_spec_valid, east_spec_first, east_count_valid, scan_out);
      end
    end
  endtask

  task automatic check_all(string clock);
    if ((^{east_spec_data, east_spec_valid, east_spec_first, east_count, east_count_valid, east_count_phase,
           east_count_samples, scan_out}) === 1'bx) begin
      errors++;
      if (errors <= 20) begin
        $display("RESET_XCHECK FAIL %t on %s: output unknown after the first record data=%h count=%h phase=%b samples=%h",
                 $realtime, clock, east_spec_data, east_count, east_count_phase, east_count_samples);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (control_armed) check_control("core_clk");
    if (all_armed) check_all("core_clk");
  end

  always @(negedge link_clk) begin
    if (control_armed) check_control("link_clk");
    if (all_armed) check_all("link_clk");
  end

  // Record starts on the spectra port
  always @(posedge link_clk) begin
    if (east_spec_valid === 1'b1 && east_spec_ready && east_spec_first === 1'b1) begin
      records++;
    end
  end

  // Sample words from the first integration start on
  task automatic send_words(int count, bit start);
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
      #0.5;
      west_sample = $urandom(seed);
      west_valid = 1'b1;
      west_packet = 1'b0;
      west_tag = {1'b0, start && i == 0};
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 1);

    // Both resets, from an unknown start state
    #20;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    @(posedge link_clk);
    @(posedge link_clk);
    control_armed = 1;
    #320;
    core_rst_n = 1'b1;
    #37;
    link_rst_n = 1'b1;
    repeat (10) @(posedge link_clk);

    // One integration of the reset length, then words until the second record starts
    send_words(1, 1);
    fork
      begin
        while (records < 2) begin
          send_words(1, 0);
        end
      end
      begin
        repeat (RECORD_TIMEOUT) @(posedge link_clk);
        $display("RESET_XCHECK FAIL no second record within %0d link cycles (%0d records)", RECORD_TIMEOUT, records);
        errors++;
      end
    join_any
    disable fork;

    all_armed = (records >= 2);
    repeat (SETTLE_CYCLES) send_words(1, 0);

    if (errors == 0 && all_armed) begin
      $display("RESET_XCHECK PASS %0d records started, no unknown output", records);
    end else begin
      $display("RESET_XCHECK FAIL %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
