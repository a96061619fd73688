// Clock gate of the system proofs, the latch and AND of a gating cell. The proof runs on one clock,
// and formalff -declockgate turns the gate into a clock enable of the registers behind it.
module acs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
