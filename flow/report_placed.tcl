# Figures of a placed database: openroad -exit flow/report_placed.tcl with ACS_ODB, ACS_REPORT and ACS_DEF set

define_corners slow fast
foreach lib [split $::env(SLOW_LIB_FILES)] { read_liberty -corner slow $lib }
foreach lib [split $::env(FAST_LIB_FILES)] { read_liberty -corner fast $lib }
read_db $::env(ACS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(ACS_SDC)
estimate_parasitics -placement

set out [open $::env(ACS_REPORT) w]
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
proc um {value} { return [format %.2f [expr {$value / double([[ord::get_db_block] getDefUnits])}]] }

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[$core dx] * [$core dy] / ($units * $units)}]
puts $out "die_um [um [$die dx]] x [um [$die dy]], aspect [format %.4f [expr {double([$die dx]) / [$die dy]}]]"
puts $out "core_um [um [$core dx]] x [um [$core dy]]"
puts $out [format "cells %d, cell_area_um2 %.0f, macro_area_um2 %.0f, utilization_pct %.1f" $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus]"
  }
}

# Pin edges
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set x [$box xCenter]
    set y [$box yCenter]
    if {$x <= [$die xMin] + 1000} { set edge west } elseif {$x >= [$die xMax] - 1000} { set edge east } elseif {$y >= [$die yMax] - 1000} { set edge north } else { set edge south }
    dict lappend edges "$edge $layer" [$bterm getName]
  }
}
dict for {key names} $edges {
  puts $out "pins $key [llength $names]: [lrange [lsort -dictionary $names] 0 5] ..."
}

# Setup at the slow corner, hold at both
puts $out [format "setup_wns_slow_ns %.3f" [sta::worst_slack -max -corner slow]]
puts $out [format "setup_tns_slow_ns %.1f" [sta::total_negative_slack -max -corner slow]]
puts $out [format "hold_wns_slow_ns %.3f" [sta::worst_slack -min -corner slow]]
puts $out [format "hold_wns_fast_ns %.3f" [sta::worst_slack -min -corner fast]]
close $out

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end >> $::env(ACS_REPORT)
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $::env(ACS_REPORT).paths
if {[info exists ::env(ACS_DEF)]} {
  write_def $::env(ACS_DEF)
}
