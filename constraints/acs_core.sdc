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
