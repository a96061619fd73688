# Corner parasitics of a routed database

read_db $::env(ACS_ODB)
source $::env(ACS_FLOW)/extract_corners.tcl
