# Asynchronous resets

set reset_ports [get_ports {core_rst_n link_rst_n}]

# The input delays only give the ports a start in their own domain, the bound below times them. They
# name the clock alone, because once the tree is built a reference pin would bring its clock arrival
# into that bound, which is meant to leave clock latency out.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock link_clk 0.0 [get_ports link_rst_n]

if {$::acs_mode eq "shift"} {
  set reset_bound [expr {0.4 * $core_period}]
} else {
  set reset_bound [expr {0.5 * $core_period}]
}

# The reset ports are asynchronous to both clocks, so their paths get a bound instead of a clock
# relation. Assertion must reach every register that it clears within half a core cycle in
# function mode, and within the shift budget in shift mode, where test_mode takes the ports
# straight to every flop.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports

# Release is synchronized in each domain, so the ports have no hold requirement
set_false_path -hold -from $reset_ports
