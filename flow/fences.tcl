# Fences: a region and a power-domain group for a set of units, and the adoption of new cells

# gpl places a group only as a power domain; the detailed placer honours the group's region
proc acs_make_fence {name members left bottom right top} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
    [expr {round($right * $units)}] [expr {round($top * $units)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set domain [odb::dbPowerDomain_create $block $name]
  $domain setGroup $group
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "acs fence %s: %d cells in %.2f %.2f %.2f %.2f um" $name [llength $members] $left $bottom $right $top]
}

# Cells of the units that a pattern names, with their area
proc acs_unit_cells {pattern} {
  set cells {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend cells $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return [list $cells $area]
}

# Buffers from repair, the tree and the ECO join no group, and the detailed placer would otherwise
# move one placed inside a fence out to its edge. A free cell joins a fence when each load of its
# outputs is a member (or, for the east fence, an east port), and, when near is given, when it lies
# within that many um of the region. With near, rounds repeat until none joins, so that a buffer tree
# joins from its leaves up; without it, one round runs, for the top-level gates at the floorplan.
proc acs_adopt {{near ""}} {
  set total 0
  while {[set count [acs_adopt_round $near]]} {
    incr total $count
    if {$near eq ""} {
      break
    }
  }
  puts "acs fences: $total cells join"
  return $total
}

proc acs_adopt_round {near} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set adopted {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    set box [lindex [$region getBoundaries] 0]
    set margin [expr {$near eq "" ? 0 : round($near * $units)}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
        continue
      }
      if {$near eq ""} {
        if {[string first / [$inst getName]] >= 0 || [string first . [$inst getName]] >= 0} {
          continue
        }
      } else {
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
          if {[$region getName] ne "east" || ![string match east_* [$bterm getName]]} {
            incr foreign
          }
        }
      }
      if {$loads && !$foreign} {
        lappend adopted [list $group $inst]
      }
    }
  }
  foreach pair $adopted {
    [lindex $pair 0] addInst [lindex $pair 1]
  }
  return [llength $adopted]
}

# Every legalization in a session that sources this file adopts first
if {[info commands ::acs_detailed_placement] eq ""} {
  rename ::detailed_placement ::acs_detailed_placement
  proc ::detailed_placement {args} {
    acs_adopt $::env(ACS_FENCE_ADOPT_DISTANCE)
    uplevel 1 [list ::acs_detailed_placement {*}$args]
  }
}
