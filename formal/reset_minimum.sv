// Core reset of the reset proofs. The first cycle is in reset, and every reset is held for at least
// CYCLES edges of the clock. The specification's 80 ns hold at least 10 edges of the 7.5 ns core
// clock, and the reset synchronizer holds the core's reset for two more, so 11 is on the safe side.
module reset_minimum #(
  parameter int CYCLES = 11
) (
  input  logic clk,
  input  logic rst_n,
  output logic released
);

  logic [4:0] reset_cycles = '0;
  logic       reset_before = 1'b1;
  logic       initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
    reset_before <= !rst_n;
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles < 5'(CYCLES)) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
  end

  // The first cycle after a reset
  assign released = rst_n && reset_before;

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    if (reset_cycles != '0 && reset_cycles < 5'(CYCLES)) begin
      assume (!rst_n);
    end
    assert (reset_cycles <= 5'(CYCLES));
  end

endmodule
