// Netlist with supplies of a two-flop block for scripts/check_views.py
module views_tiny (clk,
    dout,
    rst_n,
    VSS,
    VDD,
    din);
 input clk;
 output dout;
 input rst_n;
 inout VSS;
 inout VDD;
 input [1:0] din;

 wire _0_;

 sg13g2_dfrbp_1 stage0 (.VDD(VDD),
    .VSS(VSS),
    .CLK(clk),
    .D(_0_),
    .Q(dout),
    .RESET_B(rst_n));
 sg13g2_xor2_1 _1_ (.VDD(VDD),
    .VSS(VSS),
    .A(din[0]),
    .B(din[1]),
    .X(_0_));
 sg13g2_fill_2 FILLER_0_0 (.VDD(VDD),
    .VSS(VSS));
endmodule
