# Constraints of acs_core for the implementation flow

# The flow reads a copy of this file, so the folder comes from the flow's settings
if {[info exists ::env(ACS_CONSTRAINTS)]} {
  set constraints_dir $::env(ACS_CONSTRAINTS)
} else {
  set constraints_dir [file dirname [file normalize [info script]]]
}

foreach part {clocks modes boundary west east_count east_spec test resets crossings} {
  source [file join $constraints_dir $part.sdc]
}

# The flow leaves test_mode and scan_en free and times them against core_clk. Sign-off holds both
# constant in every mode, so their paths into link_clk registers are left out of the flow only.
if {$::acs_mode eq "flow"} {
  set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks link_clk]
}

# Data slew limit of the flow only, so that repair sizes every driver and fanout buffer to its load.
# Under the Liberty limit of 2.5 ns, the worst path of release 1.2 ran through sg13g2_buf_2 fanout
# buffers driving up to 279 fF at 0.89 ns and a nor2b_1 driving 107 fF at 1.37 ns.
if {$::acs_mode eq "flow"} {
  set_max_transition 0.75 [current_design]
}
