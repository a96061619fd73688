// SRAM of the integrator proofs, with free read data
module acs_sram_64x64 (
  input         clk,
  input         enable,
  input         write,
  input  [5:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  assign read_data = $anyseq;

endmodule
