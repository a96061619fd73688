// Two port registers of a small block, one on each clock, for the view timing case
module acs_core (core_clk, link_clk, west_valid, east_count_valid, east_spec_ready, east_spec_valid);
  input core_clk;
  input link_clk;
  input west_valid;
  output east_count_valid;
  input east_spec_ready;
  output east_spec_valid;

  wire core_tree;
  wire west_buffered;
  wire core_state;
  wire link_state;
  wire high;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_buf_2 core_root (.A(core_clk), .X(core_tree));
  sg13g2_buf_2 west_input (.A(west_valid), .X(west_buffered));
  sg13g2_dfrbpq_1 core_register (.CLK(core_tree), .D(west_buffered), .RESET_B(high), .Q(core_state));
  sg13g2_buf_2 count_output (.A(core_state), .X(east_count_valid));
  sg13g2_dfrbpq_1 link_register (.CLK(link_clk), .D(east_spec_ready), .RESET_B(high), .Q(link_state));
  sg13g2_buf_2 spec_output (.A(link_state), .X(east_spec_valid));
endmodule
