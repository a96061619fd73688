# New cells that serve only the east region join its group ahead of every legalization

# Buffers from repair, the tree and the ECO join no group, and the detailed placer would otherwise
# move one placed inside the fence out to its edge. A cell joins when each load of its outputs is a
# member or an east port, and, when near is given, when it lies within that many um of the region.
# Rounds repeat until none joins, so that a buffer tree joins from its leaves up.
proc acs_east_adopt {{near ""}} {
  set total 0
  while {[set count [acs_east_adopt_round $near]]} {
    incr total $count
  }
  puts "acs east region: $total cells join the group"
  return $total
}

proc acs_east_adopt_round {near} {
  set block [ord::get_db_block]
  set region [$block findRegion east]
  if {$region eq "NULL"} {
    return 0
  }
  set group [$block findGroup east]
  set units [$block getDefUnits]
  set box [lindex [$region getBoundaries] 0]
  set adopted {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    if {$near ne ""} {
      set margin [expr {round($near * $units)}]
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin || $y < [$box yMin] - $margin || $y > [$box yMax] + $margin} {
        continue
      }
    }
    set loads 0
    set foreign 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        incr loads
        if {[[$load getInst] getGroup] ne $group} {
          incr foreign
        }
      }
      foreach bterm [$net getBTerms] {
        incr loads
        if {![string match east_* [$bterm getName]] && [$bterm getName] ne "link_clk"} {
          incr foreign
        }
      }
    }
    if {$loads && !$foreign} {
      lappend adopted $inst
    }
  }
  foreach inst $adopted {
    $group addInst $inst
  }
  return [llength $adopted]
}

# Every legalization in this session adopts first
if {[info commands ::acs_detailed_placement] eq ""} {
  rename ::detailed_placement ::acs_detailed_placement
  proc ::detailed_placement {args} {
    acs_east_adopt $::env(ACS_EAST_ADOPT_DISTANCE)
    uplevel 1 [list ::acs_detailed_placement {*}$args]
  }
}
