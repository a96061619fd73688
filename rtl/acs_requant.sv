// Requantizer of one band. Each component of a valid band sample becomes a three-level code against
// its threshold, as a 2-bit signed value (+1, 0, -1), and an invalid sample gives zero codes. Next to
// the codes it counts the components beyond threshold in each count window, and over the product-valid
// samples of each frame the codes at +1 and -1 and the samples themselves, for the state words.
module acs_requant
  import acs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               sample_valid,
  input  logic               threshold_hold,
  input  logic [10:0]        thresh_i,
  input  logic [10:0]        thresh_q,
  input  logic               frame_restart,
  input  logic               window_restart,
  output logic signed [1:0]  code_i,
  output logic signed [1:0]  code_q,
  output logic               product_valid,
  output logic [8:0]         window_count,
  output logic [7:0]         i_above,
  output logic [7:0]         i_below,
  output logic [7:0]         q_above,
  output logic [7:0]         q_below,
  output logic [7:0]         product_samples
);

  localparam int RUN_WIDTH = $clog2(LAGS);
  localparam logic [RUN_WIDTH-1:0] RUN_FULL = RUN_WIDTH'(LAGS - 1);

  // Thresholds of the sample at this stage. The inputs switch with the start word at edge 0, so they are
  // held while a start is on its way here, and followed otherwise, which also picks up the thresholds of
  // an integration that started while the band clock was off.
  logic [10:0] threshold_i;
  logic [10:0] threshold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_i <= '0;
      threshold_q <= '0;
    end else if (!threshold_hold) begin
      threshold_i <= thresh_i;
      threshold_q <= thresh_q;
    end
  end

  // Three-level codes
  logic i_high;
  logic i_low;
  logic q_high;
  logic q_low;

  assign i_high = 13'(sample_i) > $signed({2'b00, threshold_i});
  assign i_low  = 13'(sample_i) < -$signed({2'b00, threshold_i});
  assign q_high = 13'(sample_q) > $signed({2'b00, threshold_q});
  assign q_low  = 13'(sample_q) < -$signed({2'b00, threshold_q});

  // Run of valid band samples before this one, up to LAGS - 1
  logic [RUN_WIDTH-1:0] run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_i        <= '0;
      code_q        <= '0;
      product_valid <= 1'b0;
      run           <= '0;
    end else begin
      code_i        <= {sample_valid & i_low, sample_valid & (i_high | i_low)};
      code_q        <= {sample_valid & q_low, sample_valid & (q_high | q_low)};
      product_valid <= sample_valid && run == RUN_FULL;
      if (!sample_valid) begin
        run <= '0;
      end else if (run != RUN_FULL) begin
        run <= run + 1'b1;
      end
    end
  end

  // Window and state counts
  logic [1:0] beyond;
  logic       i_above_step;
  logic       i_below_step;
  logic       q_above_step;
  logic       q_below_step;

  assign beyond       = 2'(code_i[0]) + 2'(code_q[0]);
  assign i_above_step = product_valid && code_i == 2'sd1;
  assign i_below_step = product_valid && code_i == -2'sd1;
  assign q_above_step = product_valid && code_q == 2'sd1;
  assign q_below_step = product_valid && code_q == -2'sd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count    <= '0;
      i_above         <= '0;
      i_below         <= '0;
      q_above         <= '0;
      q_below         <= '0;
      product_samples <= '0;
    end else begin
      window_count    <= (window_restart ? 9'd0 : window_count) + 9'(beyond);
      i_above         <= (frame_restart ? 8'd0 : i_above) + 8'(i_above_step);
      i_below         <= (frame_restart ? 8'd0 : i_below) + 8'(i_below_step);
      q_above         <= (frame_restart ? 8'd0 : q_above) + 8'(q_above_step);
      q_below         <= (frame_restart ? 8'd0 : q_below) + 8'(q_below_step);
      product_samples <= (frame_restart ? 8'd0 : product_samples) + 8'(product_valid);
    end
  end

endmodule
