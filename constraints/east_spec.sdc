# East spectra stream, link_clk

set spec_outputs [get_ports {east_spec_data* east_spec_valid east_spec_first}]
set spec_ready [get_ports east_spec_ready]
set link_outside [at_mean_arrival link_clk]

if {$::acs_mode eq "shift"} {
  set ready_max [expr {0.4 * $link_period}]
  set spec_max [expr {0.4 * $link_period}]
} else {
  set ready_max 4.0
  set spec_max 4.5
}
set_input_delay {*}$link_outside -max $ready_max $spec_ready
set_input_delay {*}$link_outside -min 0.0 $spec_ready
set_output_delay {*}$link_outside -max $spec_max $spec_outputs
set_output_delay {*}$link_outside -min 0.0 $spec_outputs
