# ECO, second session: the count of nets routed again, fill, and the own extraction read back with
# every net found. Written as 6_1_fill of the ECO's variant.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(ACS_SDC)

set block [ord::get_db_block]

# Nets routed again, as scripts/eco_wires.py counted them
proc line_count {path} {
  set file [open $path]
  set count 0
  while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} {
      incr count
    }
  }
  close $file
  return $count
}
set rewritten [line_count $::env(REPORTS_DIR)/eco_restore.txt]
set rerouted [line_count $::env(REPORTS_DIR)/eco_rerouted.txt]
set touched [line_count $::env(REPORTS_DIR)/eco_nets.txt]
puts "acs eco: $touched nets touched, $rerouted more routed again and $rewritten more written again with their centre lines"

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "acs eco: nets without wires: [lrange $unrouted 0 9]"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Own extraction at three corners, read back
set ::env(ACS_SPEF_PREFIX) $::env(RESULTS_DIR)/eco
source $::env(ACS_FLOW)/extract_corners.tcl
source $::env(ACS_FLOW)/read_parasitics.tcl
read_parasitics $::env(ACS_SPEF_PREFIX)_slow.spef -corner slow
read_parasitics $::env(ACS_SPEF_PREFIX)_fast.spef -corner fast
set unannotated [count_unannotated_nets $::env(REPORTS_DIR)/eco_unannotated.txt]
puts "acs eco: $unannotated nets without parasitics"
if {$unannotated} {
  error "acs eco: $unannotated nets without parasitics"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_electrical_final.txt
