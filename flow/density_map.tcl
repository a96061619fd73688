# Cell area in 50 um bins over the SRAM column and the east strip of a database, as a percentage of
# the bin (fill and decap cells left out, M for a bin that a macro touches). Diagnostic only.
# openroad -no_init -exit with ACS_ODB and ACS_REPORT set.

read_db $::env(ACS_ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set step [expr {50 * $units}]
set core [$block getCoreArea]
array set area {}
array set macro {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    for {set x [expr {[$box xMin] / $step}]} {$x <= [expr {([$box xMax] - 1) / $step}]} {incr x} {
      for {set y [expr {[$box yMin] / $step}]} {$y <= [expr {([$box yMax] - 1) / $step}]} {incr y} {
        set macro($x,$y) 1
      }
    }
    continue
  }
  set key "[expr {[$box xMin] / $step}],[expr {[$box yMin] / $step}]"
  set cell [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
  if {[info exists area($key)]} {
    set area($key) [expr {$area($key) + $cell}]
  } else {
    set area($key) $cell
  }
}
set out [open $::env(ACS_REPORT) w]
puts $out "# cell area per 50 um bin, percent; M: macro; rows from north to south"
set first_x [expr {int(1000 * $units / $step)}]
set last_x [expr {([$core xMax] - 1) / $step}]
for {set y [expr {([$core yMax] - 1) / $step}]} {$y >= 0} {incr y -1} {
  set line [format "%5d " [expr {$y * 50}]]
  for {set x $first_x} {$x <= $last_x} {incr x} {
    if {[info exists macro($x,$y)]} {
      append line "   M"
    } elseif {[info exists area($x,$y)]} {
      append line [format "%4.0f" [expr {100.0 * $area($x,$y) / 2500.0}]]
    } else {
      append line "   ."
    }
  }
  puts $out $line
}
set line "  x ->"
for {set x $first_x} {$x <= $last_x} {incr x} {
  append line [format "%5d" [expr {$x * 50}]]
}
puts $out $line
close $out
