# Constraints of one mode as the chip reads them, with the reference registers of the slow corner

foreach lib [split $::env(SLOW_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(ACS_ODB)
source $::env(ACS_FLOW)/read_parasitics.tcl
read_parasitics $::env(ACS_SPEF)

set ::env(SIGNOFF_MODE) $::env(ACS_MODE)
set ::clock_tree_built 1
read_sdc $::env(ACS_SDC)

write_sdc -no_timestamp $::env(ACS_SDC_OUT)
