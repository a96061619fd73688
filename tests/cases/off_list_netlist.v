// Deliberately bad netlist for scripts/check_cell_list.py: three off-list cells beside legal ones
module off_list_case (clk, a, b, c, d, y, z);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  wire \u_band_b0.delayed ;

  sg13g2_nand4_1 u_nand4 (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  sg13g2_buf_1 u_buffer (.A(n1), .X(n2));
  sg13g2_dlygate4sd3_1 \u_band_b0.u_delay  (.A(n2), .X(\u_band_b0.delayed ));
  sg13g2_nand2_2 u_nand2 (.A(\u_band_b0.delayed ), .B(a), .Y(n3));
  sg13g2_dfrbpq_1 u_register (.CLK(clk), .D(n3), .RESET_B(b), .Q(y));
  sg13g2_tielo u_tie (.L_LO(z));
endmodule
