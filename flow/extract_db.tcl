# Corner parasitics of a routed database

read_db $::env(ACS_ODB)
set ::env(ACS_SPEF_DIVIDER) |
source $::env(ACS_FLOW)/extract_corners.tcl
