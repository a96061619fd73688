// Requantizer from a core reset, every input free. A code is +1, 0 or -1 and never 2'b10, so the
// compare of a code with -1 gives the same result when it ignores bit 0 (seed 7 mutant 18).
module requant_codes (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               sample_valid,
  input  logic               threshold_hold,
  input  logic [10:0]        thresh_i,
  input  logic [10:0]        thresh_q,
  input  logic               frame_restart,
  input  logic               window_restart
);

  logic signed [1:0] code_i;
  logic signed [1:0] code_q;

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
    .product_valid   (),
    .window_count    (),
    .i_above         (),
    .i_below         (),
    .q_above         (),
    .q_below         (),
    .product_samples ()
  );

  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  // The band clock gate only skips edges, which hold the codes, so the free clock covers it
  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    assert (code_i != 2'b10);
    assert (code_q != 2'b10);
    assert ((code_i == -2'sd1) == ({code_i[1], 1'b1} == -2'sd1));
    assert ((code_q == -2'sd1) == ({code_q[1], 1'b1} == -2'sd1));
  end

endmodule
