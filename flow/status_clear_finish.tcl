# Release 1.2 ECO, second part: the wires of the nets that the router only wrote again, fill, the own
# extraction and the timing of the change. Written as 6_1_fill of the variant status_clear.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_status_clear_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(ACS_SDC)

set block [ord::get_db_block]
set eco_start [clock seconds]

# The router writes every net with a non-default rule again, and so drops the tapers of the clock
# nets near their pins. Where a net's centre lines are release 1.1's, its wire comes back from release
# 1.1's database as it was (scripts/eco_wires.py lists them).
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ACS_ECO_SOURCE)/6_final.odb
set start_block [[$start_db getChip] getBlock]
set restored 0
set restore_list [open $::env(REPORTS_DIR)/status_clear_restore.txt]
while {[gets $restore_list name] >= 0} {
  set net [$block findNet $name]
  set start_net [$start_block findNet $name]
  if {$net eq "NULL" || $start_net eq "NULL"} {
    error "acs status_clear: net $name to restore is missing"
  }
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  $wire append [$start_net getWire]
  incr restored
}
close $restore_list
puts "acs status_clear: $restored wires restored from release 1.1"

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "acs status_clear: nets without wires: [lrange $unrouted 0 9]"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# The cells of the change, as the first part listed them
set new_cells {}
set cell_list [open $::env(REPORTS_DIR)/status_clear_cells.txt]
while {[gets $cell_list line] >= 0} {
  lappend new_cells [$block findInst [lindex $line 0]]
}
close $cell_list

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Own extraction at three corners, read back with every net found
set ::env(ACS_SPEF_PREFIX) $::env(RESULTS_DIR)/status_clear
set ::env(ACS_SPEF_DIVIDER) |
source $::env(ACS_FLOW)/extract_corners.tcl
source $::env(ACS_FLOW)/read_parasitics.tcl
read_parasitics $::env(ACS_SPEF_PREFIX)_slow.spef -corner slow
read_parasitics $::env(ACS_SPEF_PREFIX)_fast.spef -corner fast
report_parasitic_annotation -report_unannotated > $::env(REPORTS_DIR)/status_clear_unannotated.txt

# Nets without parasitics. A driver whose pin has no net (the tree's dummy loads) needs none.
set unannotated 0
set report [open $::env(REPORTS_DIR)/status_clear_unannotated.txt]
while {[gets $report line] >= 0} {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "acs status_clear: unannotated driver $pin_name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    puts "acs status_clear: no parasitics on [get_full_name $net]"
    incr unannotated
  }
}
close $report
puts "acs status_clear: $unannotated nets without parasitics"
if {$unannotated} {
  error "acs status_clear: $unannotated nets without parasitics"
}

# Timing of the change: the worst path through each new cell at the slow corner, and the whole design
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set report [open $::env(REPORTS_DIR)/status_clear_slack.txt w]
foreach cell $new_cells {
  set pin ""
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[$cell getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set paths [find_timing_paths -through $pin -path_delay max -corner slow]
  if {![llength $paths]} {
    puts $report "[$cell getName] none"
  } else {
    puts $report [format "%s %.3f" [$cell getName] [get_property [lindex $paths 0] slack]]
  }
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/status_clear_electrical.txt
puts "acs status_clear: done at [expr {[clock seconds] - $eco_start}] s"
