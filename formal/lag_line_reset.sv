// A band's requantizer and lag correlator, and two forms of seed 3 mutant 25, in which the lag line
// delayed_q is never reset: one holds it through a reset, the other shifts at every edge. The three
// correlators take the same codes and free inputs, the mutants' lag lines start from free values,
// and after a core reset of the minimum length every drain word is equal. A lag line entry is used
// only in a product-valid cycle, which needs a run of LAGS - 1 valid samples since the reset.
module lag_line_reset
  import acs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               sample_valid,
  input  logic               threshold_hold,
  input  logic [10:0]        thresh_i,
  input  logic [10:0]        thresh_q,
  input  logic               frame_restart,
  input  logic               window_restart,
  input  logic               shadow_load
);

  logic signed [1:0] code_i;
  logic signed [1:0] code_q;
  logic              product_valid;
  logic [7:0]        i_above;
  logic [7:0]        i_below;
  logic [7:0]        q_above;
  logic [7:0]        q_below;
  logic [7:0]        product_samples;
  logic [19:0]       drain_word;
  logic [19:0]       hold_drain_word;
  logic [19:0]       follow_drain_word;

  acs_requant u_requant (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_valid    (sample_valid),
    .threshold_hold  (threshold_hold),
    .thresh_i        (thresh_i),
    .thresh_q        (thresh_q),
    .frame_restart   (frame_restart),
    .window_restart  (window_restart),
    .code_i          (code_i),
    .code_q          (code_q),
    .product_valid   (product_valid),
    .window_count    (),
    .i_above         (i_above),
    .i_below         (i_below),
    .q_above         (q_above),
    .q_below         (q_below),
    .product_samples (product_samples)
  );

  acs_correlator u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .code_i          (code_i),
    .code_q          (code_q),
    .product_valid   (product_valid),
    .frame_restart   (frame_restart),
    .shadow_load     (shadow_load),
    .i_above         (i_above),
    .i_below         (i_below),
    .q_above         (q_above),
    .q_below         (q_below),
    .product_samples (product_samples),
    .drain_word      (drain_word)
  );

  acs_correlator_hold u_hold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .code_i          (code_i),
    .code_q          (code_q),
    .product_valid   (product_valid),
    .frame_restart   (frame_restart),
    .shadow_load     (shadow_load),
    .i_above         (i_above),
    .i_below         (i_below),
    .q_above         (q_above),
    .q_below         (q_below),
    .product_samples (product_samples),
    .drain_word      (hold_drain_word)
  );

  acs_correlator_follow u_follow (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .code_i          (code_i),
    .code_q          (code_q),
    .product_valid   (product_valid),
    .frame_restart   (frame_restart),
    .shadow_load     (shadow_load),
    .i_above         (i_above),
    .i_below         (i_below),
    .q_above         (q_above),
    .q_below         (q_below),
    .product_samples (product_samples),
    .drain_word      (follow_drain_word)
  );

  // Run of valid samples in the requantizer
  localparam logic [$clog2(LAGS)-1:0] RUN_FULL = $clog2(LAGS)'(LAGS - 1);

  logic [$clog2(LAGS)-1:0] run;

  assign run = u_requant.run;

  reset_minimum u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .released ()
  );

  // One step is one clock cycle, and the shadow gate latches the enable of the cycle
  always_comb begin
    assume (!clk);
  end

  // Port and drain path
  always_comb begin
    if (rst_n) begin
      assert (hold_drain_word == drain_word);
      assert (follow_drain_word == drain_word);
      assert (u_hold.drain_step == u_original.drain_step);
      assert (u_follow.drain_step == u_original.drain_step);
      assert (u_hold.group_words == u_original.group_words);
      assert (u_follow.group_words == u_original.group_words);
      assert (u_hold.i_above_shadow == u_original.i_above_shadow);
      assert (u_follow.i_above_shadow == u_original.i_above_shadow);
      assert (u_hold.i_below_shadow == u_original.i_below_shadow);
      assert (u_follow.i_below_shadow == u_original.i_below_shadow);
      assert (u_hold.q_above_shadow == u_original.q_above_shadow);
      assert (u_follow.q_above_shadow == u_original.q_above_shadow);
      assert (u_hold.q_below_shadow == u_original.q_below_shadow);
      assert (u_follow.q_below_shadow == u_original.q_below_shadow);
      assert (u_hold.samples_shadow == u_original.samples_shadow);
      assert (u_follow.samples_shadow == u_original.samples_shadow);
      assert (!product_valid || run == RUN_FULL);
    end
  end

  // Sums and shadows of every lag
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    always_comb begin
      if (rst_n) begin
        assert (u_hold.g_lag[lag].real_sum == u_original.g_lag[lag].real_sum);
        assert (u_follow.g_lag[lag].real_sum == u_original.g_lag[lag].real_sum);
        assert (u_hold.g_lag[lag].real_shadow == u_original.g_lag[lag].real_shadow);
        assert (u_follow.g_lag[lag].real_shadow == u_original.g_lag[lag].real_shadow);
      end
    end
  end

  for (genvar lag = 1; lag < LAGS; lag++) begin : g_older
    always_comb begin
      if (rst_n) begin
        assert (u_hold.g_lag[lag].g_imaginary.imaginary_sum == u_original.g_lag[lag].g_imaginary.imaginary_sum);
        assert (u_follow.g_lag[lag].g_imaginary.imaginary_sum == u_original.g_lag[lag].g_imaginary.imaginary_sum);
        assert (u_hold.g_lag[lag].imaginary_shadow == u_original.g_lag[lag].imaginary_shadow);
        assert (u_follow.g_lag[lag].imaginary_shadow == u_original.g_lag[lag].imaginary_shadow);
        assert (u_hold.delayed_i[lag] == u_original.delayed_i[lag]);
        assert (u_follow.delayed_i[lag] == u_original.delayed_i[lag]);

        // An entry shifted in before the release is older than the run since it
        if (run >= $clog2(LAGS)'(lag)) begin
          assert (u_hold.delayed_q[lag] == u_original.delayed_q[lag]);
          assert (u_follow.delayed_q[lag] == u_original.delayed_q[lag]);
        end
      end
    end
  end

endmodule
