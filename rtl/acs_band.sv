// One band of the filterbank: filter, requantizer, lag correlator and integrator behind the band's
// clock gate. The markers of each word (integration start, frame end, drained frame end, window end)
// travel in a pipeline beside the datapath, and each unit takes them from its own tap, so that every
// count and sum of a frame or window covers the same band samples. Edge 0 is the input register.
module acs_band
  import acs_pkg::*;
#(
  parameter int BAND = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_on,
  input  logic [23:0] word_sample,
  input  logic        word_is_sample,
  input  logic        word_start,
  input  logic        word_frame_end,
  input  logic        word_drain,
  input  logic        word_window_end,
  input  logic [10:0] thresh_i,
  input  logic [10:0] thresh_q,
  input  logic        drain_first,
  input  logic        drain_pair,
  output logic [8:0]  window_count,
  input  logic        read_enable,
  input  logic        read_pair,
  input  logic [5:0]  read_address,
  output logic [31:0] read_word
);

  // Band clock
  logic band_clk;

  acs_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  // Marker pipeline, index k at edge k
  logic [4:1] start_marks;
  logic [5:1] frame_end_marks;
  logic [6:1] drain_marks;
  logic [5:1] window_end_marks;
  logic       frame_restart;
  logic       window_restart;

  always_ff @(posedge band_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_marks      <= '0;
      frame_end_marks  <= '0;
      drain_marks      <= '0;
      window_end_marks <= '0;
    end else begin
      start_marks      <= {start_marks[3:1], word_start};
      frame_end_marks  <= {frame_end_marks[4:1], word_frame_end};
      drain_marks      <= {drain_marks[5:1], word_frame_end & word_drain};
      window_end_marks <= {window_end_marks[4:1], word_window_end};
    end
  end

  // Restarts of the edge 6 counts, on a start word and on the word after a frame or window end
  always_ff @(posedge band_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_restart  <= 1'b0;
      window_restart <= 1'b0;
    end else begin
      frame_restart  <= start_marks[4] | frame_end_marks[5];
      window_restart <= start_marks[4] | window_end_marks[5];
    end
  end

  // Filter, edges 1 to 4
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               sample_valid;

  acs_fir #(
    .BAND (BAND)
  ) u_fir (
    .clk            (band_clk),
    .rst_n          (rst_n),
    .word_sample    (word_sample),
    .word_is_sample (word_is_sample),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_valid   (sample_valid)
  );

  // Requantizer, codes at edge 5 and counts at edge 6
  logic signed [1:0] code_i;
  logic signed [1:0] code_q;
  logic              product_valid;
  logic [7:0]        i_above;
  logic [7:0]        i_below;
  logic [7:0]        q_above;
  logic [7:0]        q_below;
  logic [7:0]        product_samples;

  acs_requant u_requant (
    .clk             (band_clk),
    .rst_n           (rst_n),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_valid    (sample_valid),
    .threshold_hold  (word_start | start_marks[1] | start_marks[2]),
    .thresh_i        (thresh_i),
    .thresh_q        (thresh_q),
    .frame_restart   (frame_restart),
    .window_restart  (window_restart),
    .code_i          (code_i),
    .code_q          (code_q),
    .product_valid   (product_valid),
    .window_count    (window_count),
    .i_above         (i_above),
    .i_below         (i_below),
    .q_above         (q_above),
    .q_below         (q_below),
    .product_samples (product_samples)
  );

  // Correlator, pre-accumulators at edge 6 and shadows at edge 7
  logic [19:0] drain_word;

  acs_correlator u_correlator (
    .clk             (band_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .code_i          (code_i),
    .code_q          (code_q),
    .product_valid   (product_valid),
    .frame_restart   (frame_restart),
    .shadow_load     (drain_marks[6]),
    .i_above         (i_above),
    .i_below         (i_below),
    .q_above         (q_above),
    .q_below         (q_below),
    .product_samples (product_samples),
    .drain_word      (drain_word)
  );

  // Integrator, drain from edge 7
  acs_integrator u_integrator (
    .clk          (band_clk),
    .rst_n        (rst_n),
    .drain_start  (drain_marks[6]),
    .drain_first  (drain_first),
    .drain_pair   (drain_pair),
    .drain_word   (drain_word),
    .read_enable  (read_enable),
    .read_pair    (read_pair),
    .read_address (read_address),
    .read_word    (read_word)
  );

endmodule
