# Nominal Liberty view of the final database at one corner, in function mode

source $::env(ACS_FLOW)/views_common.tcl

# The constraints are a copy without set_driving_cell, since write_timing_model would count the
# outside driver into every arc of the view
read_corner $::env(ACS_CONSTRAINTS)

# write_timing_model leaves out derates and uncertainty, so the checks that the arcs are made from
# are measured without derates too. scripts/view_fixup.py moves each arc by the difference between
# these slacks and the derated ones of flow/views_boundary.tcl.
foreach kind {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$kind
  set_timing_derate -late 1.0 -$kind
}
set stream [open $::env(ACS_NOMINAL) w]
write_checks $stream
close $stream

# write_timing_model leaves 20 fF less wire on each output net behind it, so it comes last
write_timing_model -library_name acs_core_$::env(ACS_CORNER) -cell_name acs_core $::env(ACS_LIB)
