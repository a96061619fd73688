# West interface, core_clk

set west_inputs [get_ports {west_sample* west_valid west_tag* west_packet}]
set core_outside [at_mean_arrival core_clk]

if {$::acs_mode eq "shift"} {
  set west_max [expr {0.4 * $core_period}]
} else {
  set west_max 3.0
}
set_input_delay {*}$core_outside -max $west_max $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
