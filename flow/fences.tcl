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
  set domain [$block findPowerDomain $name]
  if {$domain eq "NULL"} {
    set domain [odb::dbPowerDomain_create $block $name]
  }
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

# Cells on the wrong side of a fence's edge: members outside it and other cells inside it
proc acs_fence_strays {} {
  set block [ord::get_db_block]
  set strays {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
        continue
      }
      set cell [$inst getBBox]
      set inside [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] \
        && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
      set overlap [expr {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] \
        && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]}]
      if {([$inst getGroup] eq $group && !$inside) || ([$inst getGroup] ne $group && $overlap)} {
        lappend strays $inst
      }
    }
  }
  return [lsort -unique $strays]
}

# Fences off and back, keeping each one's name, box and members
proc acs_lift_fences {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set fences {}
  foreach region [$block getRegions] {
    set name [$region getName]
    set box [lindex [$region getBoundaries] 0]
    set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
    lappend fences [list $name $edges [[$block findGroup $name] getInsts]]
  }
  # A power domain cannot be destroyed, so each keeps its name and takes the new group
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  return $fences
}

proc acs_restore_fences {fences} {
  foreach fence $fences {
    lassign $fence name edges members
    acs_make_fence $name $members {*}$edges
  }
}

# Cells within a distance (um) of a fence's edge, on either side
proc acs_fence_edge_cells {distance} {
  set block [ord::get_db_block]
  set margin [expr {round($distance * [$block getDefUnits])}]
  set cells {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
        continue
      }
      set cell [$inst getBBox]
      set near [expr {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin \
        && [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin}]
      set deep [expr {[$cell xMin] > [$box xMin] + $margin && [$cell xMax] < [$box xMax] - $margin \
        && [$cell yMin] > [$box yMin] + $margin && [$cell yMax] < [$box yMax] - $margin}]
      if {$near && !$deep} {
        lappend cells $inst
      }
    }
  }
  return [lsort -unique $cells]
}

# A stray moves to the nearest side of its fence's edge: a member just inside, another cell just
# outside, so that the detailed placer then legalizes it on that side
proc acs_fence_nudge {inst} {
  set block [ord::get_db_block]
  set cell [$inst getBBox]
  set width [expr {[$cell xMax] - [$cell xMin]}]
  set height [expr {[$cell yMax] - [$cell yMin]}]
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set member [expr {[$inst getGroup] eq [$block findGroup [$region getName]]}]
    if {$member} {
      set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
      set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
      break
    }
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
      continue
    }
    set moves [list \
      [expr {[$cell xMax] - [$box xMin]}] x [expr {[$box xMin] - $width}] \
      [expr {[$box xMax] - [$cell xMin]}] x [$box xMax] \
      [expr {[$cell yMax] - [$box yMin]}] y [expr {[$box yMin] - $height}] \
      [expr {[$box yMax] - [$cell yMin]}] y [$box yMax]]
    set best [lrange [lsort -integer -stride 3 -index 0 $moves] 0 2]
    set [lindex $best 1] [lindex $best 2]
  }
  $inst setLocation $x $y
}

# The detailed placer packs a group's cells against its region's edges and leaves its middle empty
# (runs fa and fd), and keeps a region's rows from other cells even with its group empty. So every
# cell is first legalized with the fences lifted, from the global placement that already honours
# them, and the fences are then made again. If cells then stray across an edge, the cells within
# 30 um of the fences' edges are legalized again with the fences in place, every other cell locked.
proc acs_fenced_placement {args} {
  set block [ord::get_db_block]
  acs_adopt $::env(ACS_FENCE_ADOPT_DISTANCE)
  set fences [acs_lift_fences]
  ::acs_detailed_placement {*}$args
  acs_restore_fences $fences

  set strays [acs_fence_strays]
  puts "acs fences: [llength $strays] cells across a fence edge after legalization"
  if {![llength $strays]} {
    return
  }
  set status {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst [acs_fence_edge_cells 30] {
    $inst setPlacementStatus PLACED
  }
  foreach inst $strays {
    $inst setPlacementStatus PLACED
    acs_fence_nudge $inst
  }
  ::acs_detailed_placement {*}$args
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  puts "acs fences: [llength [acs_fence_strays]] cells across a fence edge after the second pass"
}

# Every legalization in a session that sources this file goes through the fences
if {[info commands ::acs_detailed_placement] eq ""} {
  rename ::detailed_placement ::acs_detailed_placement
  proc ::detailed_placement {args} {
    uplevel 1 [list acs_fenced_placement {*}$args]
  }
}
