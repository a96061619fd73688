# Spare cells for metal-only changes, placed in groups on a grid after global placement

package require json

set plan_file [open $::env(ACS_FLOW)/spare_plan.json]
set plan [json::json2dict [read $plan_file]]
close $plan_file
set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set prefix [dict get $plan prefix]

proc spare_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# The flow runs this hook once a stage; spares placed earlier are kept as they are
set existing 0
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    incr existing
  }
}
if {$existing} {
  puts "acs spares: $existing spare and tie cells already placed"
  return
}

# Group rows
# Rows run through the middle of each SRAM stack and of each gap between stacks, so that every
# bank-pair channel has a row of its own. Macros that touch (with their halos) form one stack.
set stacks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend stacks [list [spare_um [$box yMin]] [spare_um [$box yMax]]]
  }
}
set stacks [lsort -real -index 0 $stacks]
set merged {}
foreach stack $stacks {
  lassign $stack bottom top
  if {[llength $merged] && $bottom <= [lindex $merged end 1] + 1.0} {
    lset merged end 1 [expr {max($top, [lindex $merged end 1])}]
  } else {
    lappend merged [list $bottom $top]
  }
}
set core_bottom [spare_um [$core yMin]]
set core_top [spare_um [$core yMax]]
set edges [list $core_bottom]
foreach stack $merged {
  lappend edges {*}$stack
}
lappend edges $core_top
set rows {}
foreach {low high} $edges {
  if {$high - $low > 1.0} {
    lappend rows [expr {($low + $high) / 2.0}]
  }
}
foreach stack $merged {
  lappend rows [expr {([lindex $stack 0] + [lindex $stack 1]) / 2.0}]
}
set rows [lsort -real $rows]

# Group columns, evenly spaced at no more than the plan's pitch
set core_left [spare_um [$core xMin]]
set core_width [expr {[spare_um [$core xMax]] - $core_left}]
set columns [expr {int(ceil($core_width / [dict get $plan pitch_max_um]))}]
set pitch [expr {$core_width / $columns}]
puts [format "acs spares: %d columns at %.1f um, rows at %s um" $columns $pitch \
  [join [lmap row $rows {format %.1f $row}] " "]]

# Logic cells, macros and fences as the global placement left them
set logic {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  } elseif {[$master getType] eq "CORE" && ![$inst isFixed]} {
    lappend logic [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend fences [list [$region getName] [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

proc fence_at {fences x y} {
  foreach fence $fences {
    lassign $fence name left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return $name
    }
  }
  return ""
}

# Grid points
# A point on a macro or within the clearance of one moves along its row to the nearer side of the
# keep-out, where the logic beside the SRAM column lies, and is dropped when another point of its row
# is within half a pitch there. A point with no logic cell within reach is dropped too, which happens
# only in the empty corners west of the band stripes.
set clearance [dict get $plan macro_clearance_um]
set reach [dict get $plan reach_um]
set half_group 15.0
proc blocking_macro {macros clearance x y} {
  foreach macro $macros {
    lassign $macro left bottom right top
    if {$x > $left - $clearance && $x < $right + $clearance && $y > $bottom - $clearance && $y < $top + $clearance} {
      return $macro
    }
  }
  return ""
}
set core_right [spare_um [$core xMax]]
set candidates {}
for {set row 0} {$row < [llength $rows]} {incr row} {
  set y [lindex $rows $row]
  set placed {}
  set moved {}
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $pitch}]
    set macro [blocking_macro $macros $clearance $x $y]
    if {$macro eq ""} {
      lappend placed [list "c${column}r${row}" $x $y]
      continue
    }
    lassign $macro left bottom right top
    set west [expr {$left - $clearance - $half_group}]
    set east [expr {$right + $clearance + $half_group}]
    set options {}
    if {$west > $core_left + $half_group} {
      lappend options $west
    }
    if {$east < $core_right - $half_group} {
      lappend options $east
    }
    set options [lsort -real -command [list apply {{x a b} {expr {abs($a - $x) < abs($b - $x) ? -1 : 1}}} $x] $options]
    if {[llength $options] && [blocking_macro $macros $clearance [lindex $options 0] $y] eq ""} {
      lappend moved [list "c${column}r${row}" [lindex $options 0] $y]
    }
  }
  foreach point $moved {
    set near 0
    foreach other $placed {
      if {abs([lindex $other 1] - [lindex $point 1]) < $pitch / 2.0} {
        set near 1
      }
    }
    if {!$near} {
      lappend placed $point
    }
  }
  lappend candidates {*}$placed
}
set points {}
foreach point $candidates {
  lassign $point name x y
  foreach cell $logic {
    if {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) <= $reach} {
      lappend points $point
      break
    }
  }
}

# The reserve joins the groups nearest the middle of the configuration fence
set reserve [dict get $plan reserve]
set reserve_groups {}
foreach fence $fences {
  lassign $fence name left bottom right top
  if {$name ne [dict get $reserve fence]} {
    continue
  }
  set middle_x [expr {($left + $right) / 2.0}]
  set middle_y [expr {($bottom + $top) / 2.0}]
  set ranked {}
  foreach point $points {
    lappend ranked [list [lindex $point 0] [expr {hypot([lindex $point 1] - $middle_x, [lindex $point 2] - $middle_y)}]]
  }
  set ranked [lsort -real -index 1 $ranked]
  foreach entry [lrange $ranked 0 [expr {[dict get $reserve groups] - 1}]] {
    lappend reserve_groups [lindex $entry 0]
  }
}
if {[llength $reserve_groups] != [dict get $reserve groups]} {
  error "acs spares: no groups for the reserve of fence [dict get $reserve fence]"
}

# Cells of each group, in rows of about 30 um from the grid point, with every input on a tie cell of
# its own group and every output open
set db [ord::get_db]
set tie_master [$db findMaster [dict get $plan tie]]
set tie_fanout [dict get $plan tie_fanout]
set site_height [[lindex [$block getRows] 0] getSite]
set row_height [spare_um [$site_height getHeight]]
set spares 0
set ties 0
set area 0.0
set all_members {}
set all_tie_nets {}
foreach point $points {
  lassign $point group x y
  set kinds [dict get $plan group]
  if {$group in $reserve_groups} {
    lappend kinds {*}[dict get $reserve cells]
  }
  set fence [fence_at $fences $x $y]
  set members {}
  set offset 0.0
  set line 0
  set index 0
  set inputs {}
  set tie_nets {}
  foreach kind $kinds {
    lassign $kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "acs spares: no cell $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master "${prefix}${group}_$index"]
      incr index
      set width [spare_um [$master getWidth]]
      if {$offset + $width > 30.0} {
        set offset 0.0
        incr line
      }
      $inst setLocation [expr {round(($x - 15.0 + $offset) * $units)}] [expr {round(($y + ($line - 1) * $row_height) * $units)}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + $width}]
      set area [expr {$area + $width * [spare_um [$master getHeight]]}]
      lappend members $inst
      incr spares
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }

  # Tie cells, one for every tie_fanout inputs
  set tie_count [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set k 0} {$k < $tie_count} {incr k} {
    set tie [odb::dbInst_create $block $tie_master "${prefix}${group}_tie$k"]
    set width [spare_um [$tie_master getWidth]]
    if {$offset + $width > 30.0} {
      set offset 0.0
      incr line
    }
    $tie setLocation [expr {round(($x - 15.0 + $offset) * $units)}] [expr {round(($y + ($line - 1) * $row_height) * $units)}]
    $tie setPlacementStatus PLACED
    set offset [expr {$offset + $width}]
    set area [expr {$area + $width * [spare_um [$tie_master getHeight]]}]
    lappend members $tie
    incr ties
    set net [odb::dbNet_create $block "${prefix}${group}_tie${k}_lo"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend tie_nets $net
  }

  if {$fence ne ""} {
    set fence_group [$block findGroup $fence]
    foreach inst $members {
      $fence_group addInst $inst
    }
  }

  lappend all_members {*}$members
  lappend all_tie_nets {*}$tie_nets
}

# Supplies, then dont_touch, since the database refuses connections to such a cell and
# global_connect skips it
global_connect
foreach inst $all_members {
  $inst setDoNotTouch 1
}
foreach net $all_tie_nets {
  $net setDoNotTouch 1
}
puts [format "acs spares: %d groups, %d spare cells and %d tie cells, %.0f um2, the reserve in %s" \
  [llength $points] $spares $ties $area [join $reserve_groups " and "]]
