# Scan and test ports, core_clk

# Every chain starts and ends on a core_clk register
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set test_outputs [get_ports {scan_out*}]
set core_outside [at_mean_arrival core_clk]

if {$::acs_mode eq "shift"} {
  set test_fraction 0.4
} else {
  set test_fraction 0.5
}
set_input_delay {*}$core_outside -max [expr {$test_fraction * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max [expr {$test_fraction * $core_period}] $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs
