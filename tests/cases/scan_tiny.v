// Hand-stitched two-chain netlist of kit cells for scripts/scan_shift.py. The last flop of chain_1
// takes its clock through a scan clock gate and two buffers, as the FIFO entries do in acs_core.
module scan_tiny (clk_a, clk_b, rst_n, d, q, scan_en, scan_in, scan_out);
  input clk_a;
  input clk_b;
  input rst_n;
  input d;
  output q;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n4_buffered;
  wire clk_a_gated;
  wire clk_a_tree;
  wire clk_a_leaf;

  sg13g2_slgcp_1 \u_front/gate (.GCLK(clk_a_gated), .GATE(1'b0), .CLK(clk_a), .SCE(scan_en));
  sg13g2_buf_2 clock_tree_0 (.A(clk_a_gated), .X(clk_a_tree));
  sg13g2_buf_2 clock_tree_1 (.A(clk_a_tree), .X(clk_a_leaf));
  sg13g2_sdfrbpq_1 \u_front/stage[0] (.Q(n1), .CLK(clk_a_leaf), .RESET_B(rst_n), .D(d), .SCD(n2), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_front/stage[1] (.Q(n2), .CLK(clk_a), .RESET_B(rst_n), .D(n1), .SCD(n3), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_front/stage[2] (.Q(n3), .CLK(clk_a), .RESET_B(rst_n), .D(n2), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_back/stage[0] (.Q(n4), .CLK(clk_b), .RESET_B(rst_n), .D(n3), .SCD(q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_back/stage[1] (.Q(q), .CLK(clk_b), .RESET_B(rst_n), .D(n4), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_buf_2 scan_buffer (.A(n4), .X(n4_buffered));
  assign scan_out[0] = n4_buffered;
  assign scan_out[1] = n1;
endmodule
