# Clock leaf buffers back beside their registers, after the tree builder's legalization.
#
# In the crowded channels at the east end of the SRAM column the tree builder's leaf buffers were
# legalized up to 456 um from the registers that they drive (run readout), which broke the
# clock-pin slew limit and hold on the scan paths between FIFO entries. Each leaf buffer further
# than ACS_CLOCK_LEAF_DISTANCE from the middle of its registers moves to that middle, and the
# legalizer then finds it the nearest free place there. Only leaf nets count, whose every load is a
# register's or a clock gate's clock pin. Sourced by flow/post_cts.tcl before repair.

proc acs_move_clock_leaves {limit_um} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set limit [expr {$limit_um * $units}]
  set moved 0
  set leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set sinks 0
    set leaf 1
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] ne "CLK" || [$master isBlock] || ![regexp {^sg13g2_(s?df|slgcp|lgcp)} [$master getName]]} {
        set leaf 0
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sinks
      incr sum_x $x
      incr sum_y $y
    }
    # The gated tree's own buffers (drivers *_dN, leaves *_lN) and SRAM clock taps stay where
    # flow/clock_gates.tcl and flow/sram_clock_branch.tcl put them
    if {!$leaf || $driver eq "NULL" || $sinks == 0 || ![string match sg13g2_buf_* [[$driver getMaster] getName]] ||
        [regexp {(_[dl][0-9]+|_sram_tap)$} [$driver getName]]} {
      continue
    }
    incr leaves
    set mid_x [expr {$sum_x / $sinks}]
    set mid_y [expr {$sum_y / $sinks}]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
    if {$distance > $limit} {
      puts [format "acs clock leaves: %s moved %.1f um to the middle of its %d registers" [$driver getName] \
        [expr {$distance / double($units)}] $sinks]
      $driver setLocation $mid_x $mid_y
      $driver setPlacementStatus PLACED
      incr moved
    }
  }
  puts "acs clock leaves: $moved of $leaves leaf buffers moved"
  return $moved
}
