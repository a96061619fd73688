# East count outputs, core_clk

set count_outputs [get_ports {east_count*}]
set core_outside [at_mean_arrival core_clk]

if {$::acs_mode eq "shift"} {
  set count_max [expr {0.4 * $core_period}]
} else {
  set count_max 3.4
}
set_output_delay {*}$core_outside -max $count_max $count_outputs
set_output_delay {*}$core_outside -min 0.0 $count_outputs
