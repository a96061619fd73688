# Scan and test ports

# Chains 0 to 6 hold the core_clk registers and chain 7 the link_clk registers, so no chain crosses
# between the clocks and none needs a lockup latch
set test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]

if {$::acs_mode eq "shift"} {
  set test_fraction 0.4
} else {
  set test_fraction 0.5
}
set_input_delay {*}$core_outside -max [expr {$test_fraction * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max [expr {$test_fraction * $core_period}] $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

set_input_delay {*}$link_outside -max [expr {$test_fraction * $link_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$link_outside -max [expr {$test_fraction * $link_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[7]}]
