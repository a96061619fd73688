# Test ports by mode

# Function mode holds scan and the reset bypass off
if {$::acs_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds the reset bypass and the scan muxes on
if {$::acs_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}
