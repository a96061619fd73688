# Liberty view of the final database at one corner, in function mode

set role [lindex [split $::env(ACS_CORNER) _] 0]
foreach lib [split $::env([string toupper $role]_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(ACS_ODB)
source $::env(ACS_FLOW)/read_parasitics.tcl
read_parasitics $::env(ACS_SPEF)

# The constraints are a copy without set_driving_cell, since write_timing_model would count the
# outside driver into every arc of the view
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ACS_CONSTRAINTS)/acs_core.sdc

write_timing_model -library_name acs_core_$::env(ACS_CORNER) -cell_name acs_core $::env(ACS_LIB)
