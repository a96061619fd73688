// Lag correlator of one band. The lag line holds the codes of the last LAGS - 1 band samples, and when
// the newest sample is product-valid every lag adds its product into a real and an imaginary 10-bit
// pre-accumulator. Each code product t in them is added as t + 1, which needs no sign extension, and the
// drain takes twice the frame's product-valid samples off again. At a drained frame end the
// pre-accumulators and the state counts move to shadow registers behind a clock gate, and a registered
// mux tree offers one shadow word every two cycles, word i from edge 2i + 2 to 2i + 3 after the load.
module acs_correlator
  import acs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic signed [1:0] code_i,
  input  logic signed [1:0] code_q,
  input  logic              product_valid,
  input  logic              frame_restart,
  input  logic              shadow_load,
  input  logic [7:0]        i_above,
  input  logic [7:0]        i_below,
  input  logic [7:0]        q_above,
  input  logic [7:0]        q_below,
  input  logic [7:0]        product_samples,
  output logic [19:0]       drain_word
);

  localparam int GROUP_WORDS = 8;
  localparam int GROUPS = (WORDS + GROUP_WORDS - 1) / GROUP_WORDS;
  localparam int STEP_WIDTH = $clog2(2 * WORDS);
  localparam int GROUP_CHOICES = 1 << (STEP_WIDTH - 4);
  localparam logic [STEP_WIDTH-1:0] STEP_LAST = STEP_WIDTH'(2 * WORDS - 1);

  // Lag line, index k holds the codes of k band samples back
  logic signed [1:0] delayed_i [1:LAGS-1];
  logic signed [1:0] delayed_q [1:LAGS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lag = 1; lag < LAGS; lag++) begin
        delayed_i[lag] <= '0;
        delayed_q[lag] <= '0;
      end
    end else begin
      delayed_i[1] <= code_i;
      delayed_q[1] <= code_q;
      for (int lag = 2; lag < LAGS; lag++) begin
        delayed_i[lag] <= delayed_i[lag - 1];
        delayed_q[lag] <= delayed_q[lag - 1];
      end
    end
  end

  // Shadow clock
  logic shadow_clk;

  acs_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // State count shadows
  logic [7:0] i_above_shadow;
  logic [7:0] i_below_shadow;
  logic [7:0] q_above_shadow;
  logic [7:0] q_below_shadow;
  logic [7:0] samples_shadow;

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_above_shadow <= '0;
      i_below_shadow <= '0;
      q_above_shadow <= '0;
      q_below_shadow <= '0;
      samples_shadow <= '0;
    end else begin
      i_above_shadow <= i_above;
      i_below_shadow <= i_below;
      q_above_shadow <= q_above;
      q_below_shadow <= q_below;
      samples_shadow <= product_samples;
    end
  end

  // Newest sample, gated by product-valid and shared by every lag
  logic now_i_positive;
  logic now_i_negative;
  logic now_i_zero;
  logic now_q_positive;
  logic now_q_negative;
  logic now_q_zero;

  assign now_i_positive = product_valid && code_i == 2'sd1;
  assign now_i_negative = product_valid && code_i == -2'sd1;
  assign now_i_zero     = product_valid && code_i == 2'sd0;
  assign now_q_positive = product_valid && code_q == 2'sd1;
  assign now_q_negative = product_valid && code_q == -2'sd1;
  assign now_q_zero     = product_valid && code_q == 2'sd0;

  // Pre-accumulators and shadows
  logic [19:0] words [WORDS];

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    logic signed [1:0] old_i;
    logic signed [1:0] old_q;
    logic              old_i_positive;
    logic              old_i_negative;
    logic              old_q_positive;
    logic              old_q_negative;
    logic [1:0]        real_ii;
    logic [1:0]        real_qq;
    logic [9:0]        real_sum;
    logic [9:0]        real_shadow;
    logic [9:0]        imaginary_shadow;

    if (lag == 0) begin : g_newest
      assign old_i = code_i;
      assign old_q = code_q;
    end else begin : g_older
      assign old_i = delayed_i[lag];
      assign old_q = delayed_q[lag];
    end

    assign old_i_positive = old_i == 2'sd1;
    assign old_i_negative = old_i == -2'sd1;
    assign old_q_positive = old_q == 2'sd1;
    assign old_q_negative = old_q == -2'sd1;

    // Code products plus one, 0 to 2
    assign real_ii = {now_i_positive && old_i_positive || now_i_negative && old_i_negative,
                      now_i_zero || (now_i_positive || now_i_negative) && old_i == 2'sd0};
    assign real_qq = {now_q_positive && old_q_positive || now_q_negative && old_q_negative,
                      now_q_zero || (now_q_positive || now_q_negative) && old_q == 2'sd0};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        real_sum <= '0;
      end else begin
        real_sum <= (frame_restart ? 10'd0 : real_sum) + 10'(real_ii) + 10'(real_qq);
      end
    end

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        real_shadow <= '0;
      end else begin
        real_shadow <= real_sum;
      end
    end

    // The imaginary part of lag 0 is q i - i q, always zero, so its sum is twice the samples
    if (lag == 0) begin : g_zero
      assign imaginary_shadow = {1'b0, samples_shadow, 1'b0};
    end else begin : g_imaginary
      logic [1:0] imaginary_qi;
      logic [1:0] imaginary_iq;
      logic [9:0] imaginary_sum;

      assign imaginary_qi = {now_q_positive && old_i_positive || now_q_negative && old_i_negative,
                             now_q_zero || (now_q_positive || now_q_negative) && old_i == 2'sd0};
      assign imaginary_iq = {now_i_positive && old_q_negative || now_i_negative && old_q_positive,
                             now_i_zero || (now_i_positive || now_i_negative) && old_q == 2'sd0};

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          imaginary_sum <= '0;
        end else begin
          imaginary_sum <= (frame_restart ? 10'd0 : imaginary_sum) + 10'(imaginary_qi) + 10'(imaginary_iq);
        end
      end

      always_ff @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
          imaginary_shadow <= '0;
        end else begin
          imaginary_shadow <= imaginary_sum;
        end
      end
    end

    assign words[lag] = {imaginary_shadow, real_shadow};
  end

  // Each drained frame adds one to the frame count in the high half of the last word
  assign words[LAGS]     = {2'b00, i_below_shadow, 2'b00, i_above_shadow};
  assign words[LAGS + 1] = {2'b00, q_below_shadow, 2'b00, q_above_shadow};
  assign words[LAGS + 2] = {10'd1, 2'b00, samples_shadow};

  // Drain step, two per word
  logic [STEP_WIDTH-1:0] drain_step;
  logic [STEP_WIDTH-2:0] drain_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_step <= STEP_LAST;
    end else if (shadow_load) begin
      drain_step <= '0;
    end else if (drain_step != STEP_LAST) begin
      drain_step <= drain_step + 1'b1;
    end
  end

  assign drain_index = drain_step[STEP_WIDTH-1:1];

  // Drain tree, eight words a group, then the group
  logic [19:0] group_words [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [19:0] candidates [GROUP_WORDS];

    for (genvar entry = 0; entry < GROUP_WORDS; entry++) begin : g_entry
      if (group * GROUP_WORDS + entry < WORDS) begin : g_word
        assign candidates[entry] = words[group * GROUP_WORDS + entry];
      end else begin : g_none
        assign candidates[entry] = '0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_words[group] <= '0;
      end else begin
        group_words[group] <= candidates[drain_index[2:0]];
      end
    end
  end

  logic [19:0] group_candidates [GROUP_CHOICES];
  logic [19:0] drain_selected;

  for (genvar group = 0; group < GROUP_CHOICES; group++) begin : g_choice
    if (group < GROUPS) begin : g_group_word
      assign group_candidates[group] = group_words[group];
    end else begin : g_none
      assign group_candidates[group] = '0;
    end
  end

  assign drain_selected = group_candidates[drain_index[STEP_WIDTH-2:3]];

  // Lag words lose the offset of twice the product-valid samples
  logic [9:0] offset;

  assign offset = drain_index < (STEP_WIDTH - 1)'(LAGS) ? {1'b0, samples_shadow, 1'b0} : 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_word <= '0;
    end else begin
      drain_word <= {drain_selected[19:10] - offset, drain_selected[9:0] - offset};
    end
  end

endmodule
