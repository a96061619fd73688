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

# Tree nets over the fanout limit get buffers that share out their loads (the tree step left 16
# loads on link_clk's root net with buffers 250 um apart)
proc acs_split_clock_net {net limit} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [[$iterm getInst] getLocation] [list $iterm]]
    }
  }
  if {[llength $loads] <= $limit} {
    return 0
  }
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set sorted [lsort -integer -index 0 $loads]
  set per_group [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set index 0} {$index < $groups} {incr index} {
    set group [lrange $sorted [expr {$index * $per_group}] [expr {($index + 1) * $per_group - 1}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "[$net getName]_split_$index"]
    set out [odb::dbNet_create $block "[$net getName]_split_${index}_net"]
    $out setSigType CLOCK
    set sx 0
    set sy 0
    foreach load $group {
      incr sx [lindex $load 0]
      incr sy [lindex $load 1]
      [lindex $load 2] disconnect
      [lindex $load 2] connect $out
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
  }
  puts "acs clock root: [$net getName] split into $groups nets of at most $limit loads"
  return $groups
}

foreach clock_net [$block getNets] {
  if {[$clock_net getSigType] eq "CLOCK" && [regexp {^clknet_} [$clock_net getName]]} {
    acs_split_clock_net $clock_net 8
  }
}
global_connect
