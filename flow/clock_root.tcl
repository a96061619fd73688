# The core clock's root buffer beside its pin (ACS_CLOCK_TREE gated). The tree step puts the root
# buffer at the middle of the sinks, so the port's driver, modelled as sg13g2_buf_4, drove about
# 900 um of wire (174 fF, 0.37 ns at the slow corner in trial cg). Beside the pin, the root buffer
# (sg13g2_buf_16) drives that wire instead. Sourced by flow/post_cts.tcl ahead of legalization.

set block [ord::get_db_block]
set bterm [$block findBTerm core_clk]
set net [$bterm getNet]
set loads [$net getITerms]
if {[llength $loads] != 1} {
  utl::error FLW 950 "clock root: core_clk drives [llength $loads] pins, expected the tree's root buffer alone"
}
set root [[lindex $loads 0] getInst]
set pin_box [$bterm getBBox]
set units [$block getDefUnits]
set core [$block getCoreArea]
set x [expr {max([$pin_box xCenter], [$core xMin]) + 2 * $units}]
set y [$pin_box yCenter]
lassign [$root getLocation] old_x old_y
$root setLocation $x $y
$root setPlacementStatus PLACED
puts [format "acs clock root: %s moved %.1f um to the core_clk pin" [$root getName] \
  [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($units)}]]
