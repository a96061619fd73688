# Core clock structure below the tree: clock gates at their registers.
#
# Sourced by flow/sram_clock_detach.tcl ahead of the tree step when ACS_CLOCK_TREE is "gated" (the
# specification, section Clock tree). Every register of core_clk ends up three cells below a gate
# cell that sits among its registers:
#
#   tree sink     sg13g2_slgcp_1, one clone of the RTL's gate per cluster of registers, or an
#                 always-enabled sg13g2_slgcp_1 for the registers that the RTL does not gate
#   driver        a buffer beside that gate, sized by its load, driving at most 8 leaf units
#   leaf unit     a leaf buffer driving at most 8 registers, or a clone of a cascaded gate (the
#                 correlators' shadow gates) with a leaf buffer of its own beside it
#
# The tree step then builds one tree for core_clk whose sinks are the gate cells only, and every
# register sees the same cell sequence below it, but for the registers behind a cascaded gate, which
# see that gate's clone in addition. The clones of one gate share its GATE and SCE nets,
# so each is enabled by the same register as the RTL's gate. Objects are found by query: a gate is
# any cell with a GCLK pin, a register any other cell with a CLK pin.

namespace eval acs_cg {
  variable leaf_size 8
  variable units_per_driver 8
  # Half-perimeter limits (um): a leaf net of 8 clock pins and 150 um stays near 50 fF, and a driver
  # net of 8 leaf inputs and 400 um near 120 fF
  variable leaf_span 150
  variable driver_span 400
  variable count
  array set count {gates 0 free_gates 0 drivers 0 leaves 0 cascade_clones 0}
}

# Centre of an instance, in database units
proc acs_cg::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items {x y payload} split into the fewest groups of at most size items, by halving along the longer
# side of their bounding box, each half holding its share of the groups. A group whose half-perimeter
# is over span (um) is halved again, so that sparse registers do not end on one long net.
proc acs_cg::bisect {items size span} {
  set n [llength $items]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$span_x + $span_y > $span * [[ord::get_db_block] getDefUnits]}]
  if {$n <= 1 || ($n <= $size && !$wide)} {
    return [list $items]
  }
  if {$n <= $size} {
    set left_count [expr {$n / 2}]
  } else {
    set groups [expr {($n + $size - 1) / $size}]
    set left_groups [expr {$groups / 2}]
    set left_count [expr {int(round(double($n) * $left_groups / $groups))}]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  return [concat [bisect [lrange $sorted 0 [expr {$left_count - 1}]] $size $span] \
    [bisect [lrange $sorted $left_count end] $size $span]]
}

# Side of the SRAM column that a point lies on, and between which macros inside it. Groups never
# span two of these, because a net between them has to go round or over a macro (trial cg4 had
# leaf and driver nets across the bank pairs, and its latest registers behind them).
proc acs_cg::region {x y} {
  variable macro_boxes
  if {![info exists macro_boxes]} {
    set macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $macro_boxes]} {
    return all
  }
  set west [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
  set east [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
  if {$x < $west} {
    return west
  } elseif {$x > $east} {
    return east
  }
  set above 0
  foreach box $macro_boxes {
    if {[lindex $box 1] > $y} {
      incr above
    }
  }
  return "column$above"
}

# Items split into groups of at most size by region first, then by halving
proc acs_cg::groups {items size span} {
  array set by_region {}
  foreach item $items {
    lappend by_region([region [lindex $item 0] [lindex $item 1]]) $item
  }
  set found {}
  foreach key [lsort [array names by_region]] {
    lappend found {*}[bisect $by_region($key) $size $span]
  }
  return $found
}

# Place for the driver of items: the item nearest to their middle, so that it lies where cells can
# go and not inside a macro or its halo between them
proc acs_cg::middle {items} {
  set sx 0
  set sy 0
  foreach item $items {
    incr sx [lindex $item 0]
    incr sy [lindex $item 1]
  }
  set n [llength $items]
  set mx [expr {$sx / $n}]
  set my [expr {$sy / $n}]
  set best ""
  foreach item $items {
    set d [expr {abs([lindex $item 0] - $mx) + abs([lindex $item 1] - $my)}]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d [lindex $item 0] [lindex $item 1]]
    }
  }
  return [lrange $best 1 2]
}

proc acs_cg::place {inst xy} {
  $inst setLocation [lindex $xy 0] [lindex $xy 1]
  $inst setPlacementStatus PLACED
}

proc acs_cg::new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 941 "clock gates: net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

proc acs_cg::new_inst {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 942 "clock gates: instance $name exists already"
  }
  return $inst
}

# Wire load of a net spanning these points, in fF: half-perimeter times the clock wire's capacitance
# (0.145 fF/um in the platform's set_wire_rc), with a Steiner factor of 1.5 for up to 9 pins
proc acs_cg::wire_ff {points} {
  set units [[ord::get_db_block] getDefUnits]
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  return [expr {1.5 * $hpwl * 0.145}]
}

# Buffer of a level from its load, in fF, with the typical corner's output slew (Liberty tables at an
# input slew of 0.1 ns) well under the 150 ps clock-pin limit:
#   sg13g2_buf_4 up to 60 fF (77 ps), sg13g2_buf_8 up to 140 fF (83 ps), sg13g2_buf_16 above
proc acs_cg::buffer_for {load_ff} {
  if {$load_ff <= 60.0} {
    return sg13g2_buf_4
  } elseif {$load_ff <= 140.0} {
    return sg13g2_buf_8
  }
  return sg13g2_buf_16
}

# Input capacitance in fF of the cells that this flow places on clock nets (typical Liberty)
array set acs_cg::pin_ff {
  sg13g2_slgcp_1 5.0 sg13g2_buf_4 3.7 sg13g2_buf_8 8.6 sg13g2_buf_16 17.0 register 2.9
}

# Sinks of a gate's output: registers' clock pins and other gates' clock pins; nothing else may be there
proc acs_cg::loads {gate} {
  set out [$gate findITerm GCLK]
  set registers {}
  set gates {}
  foreach iterm [[$out getNet] getITerms] {
    if {$iterm eq $out} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } else {
      utl::error FLW 943 "clock gates: [$inst getName]/[[$iterm getMTerm] getName] on [[$out getNet] getName] is neither a register nor a gate"
    }
  }
  return [list $registers $gates]
}

# A copy of a gate with the same GATE and SCE nets and clock input
proc acs_cg::clone {gate name} {
  set copy [new_inst [[$gate getMaster] getName] $name]
  foreach pin {GATE SCE CLK} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  return $copy
}

# Registers of a cascaded gate in leaf groups of at most leaf_size registers, each with a clone of the
# gate and a leaf buffer beside it at the middle of its registers. The leaf buffer is one size up from
# what its load needs, to make up part of the cascaded gate's delay. Returns the clones as leaf units
# {x y {clone inst}} for the gate in front.
proc acs_cg::cascade {gate} {
  variable leaf_size
  variable leaf_span
  variable count
  variable pin_ff
  lassign [loads $gate] registers gates
  if {[llength $gates]} {
    utl::error FLW 944 "clock gates: [$gate getName] gates a gate behind a gate"
  }
  set items [lmap iterm $registers {concat [centre [$iterm getInst]] [list $iterm]}]
  set units {}
  set index 0
  foreach group [groups $items $leaf_size $leaf_span] {
    set xy [middle $group]
    if {$index == 0} {
      set copy $gate
      set gclk [[$gate findITerm GCLK] getNet]
      foreach iterm [$gclk getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
    } else {
      set copy [clone $gate "[$gate getName]_c$index"]
      set gclk [new_net "[$gate getName]_c${index}_clk"]
      [$copy findITerm GCLK] connect $gclk
      incr count(cascade_clones)
    }
    place $copy $xy
    set load [expr {[wire_ff [concat [list $xy] $group]] + [llength $group] * $pin_ff(register)}]
    set cell [dict get {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16} [buffer_for $load]]
    set buffer [new_inst $cell "[$gate getName]_l$index"]
    place $buffer $xy
    set leaf_net [new_net "[$gate getName]_l${index}_clk"]
    [$buffer findITerm A] connect $gclk
    [$buffer findITerm X] connect $leaf_net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr count(leaves)
    lappend units [concat $xy [list [list clone $copy]]]
    incr index
  }
  return $units
}

# The tree below one gate: registers in leaf groups, leaf units in groups of units_per_driver, a gate
# cell and a driver for each such group. make_gate {index} returns the gate cell of group index, whose
# CLK is already on the tree's net.
proc acs_cg::build {name registers units make_gate} {
  variable leaf_size
  variable leaf_span
  variable driver_span
  variable units_per_driver
  variable count
  variable pin_ff
  set items [lmap iterm $registers {concat [centre [$iterm getInst]] [list $iterm]}]
  set leaf_index 0
  foreach group [groups $items $leaf_size $leaf_span] {
    lappend units [concat [middle $group] [list [list leaf $leaf_index $group]]]
    incr leaf_index
  }
  # Cascaded clones and leaf buffers under gate cells of their own, so that the balance can delay the
  # leaves' gate cells by the cascaded gate's delay
  set clone_units {}
  set leaf_units {}
  foreach unit $units {
    if {[lindex $unit 2 0] eq "clone"} {
      lappend clone_units $unit
    } else {
      lappend leaf_units $unit
    }
  }
  set index 0
  foreach group [concat [groups $leaf_units $units_per_driver $driver_span] [groups $clone_units $units_per_driver $driver_span]] {
    set gate [{*}$make_gate $index]
    set xy [middle $group]
    place $gate $xy
    set tie [[ord::get_db_block] findInst "[$gate getName]_tie"]
    if {$tie ne "NULL"} {
      place $tie $xy
    }
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      set gclk [new_net "${name}_g${index}_clk"]
      [$gate findITerm GCLK] connect $gclk
    }
    # Registers still on the gate's output move to their leaf buffers below
    foreach iterm [$gclk getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }

    # Driver beside the gate, sized by the leaf units' inputs and their span
    set load [wire_ff [concat [list $xy] $group]]
    foreach unit $group {
      set payload [lindex $unit 2]
      if {[lindex $payload 0] eq "clone"} {
        set load [expr {$load + $pin_ff(sg13g2_slgcp_1)}]
      } else {
        set leaf_group [lindex $payload 2]
        set leaf_load [expr {[wire_ff [concat [list [lrange $unit 0 1]] $leaf_group]] + [llength $leaf_group] * $pin_ff(register)}]
        set leaf_cell([lindex $payload 1]) [buffer_for $leaf_load]
        set load [expr {$load + $pin_ff($leaf_cell([lindex $payload 1]))}]
      }
    }
    set driver [new_inst [buffer_for $load] "${name}_d$index"]
    place $driver $xy
    set drive_net [new_net "${name}_d${index}_clk"]
    [$driver findITerm A] connect $gclk
    [$driver findITerm X] connect $drive_net
    incr count(drivers)

    foreach unit $group {
      set payload [lindex $unit 2]
      if {[lindex $payload 0] eq "clone"} {
        set clone [lindex $payload 1]
        [$clone findITerm CLK] disconnect
        [$clone findITerm CLK] connect $drive_net
        continue
      }
      lassign $payload - leaf leaf_group
      set buffer [new_inst $leaf_cell($leaf) "${name}_l$leaf"]
      place $buffer [lrange $unit 0 1]
      set leaf_net [new_net "${name}_l${leaf}_clk"]
      [$buffer findITerm A] connect $drive_net
      [$buffer findITerm X] connect $leaf_net
      foreach item $leaf_group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr count(leaves)
    }
    incr index
  }
  return $index
}

# Gate cell of group index for an RTL gate: the gate itself for the first group, clones after it
proc acs_cg::rtl_gate {gate index} {
  variable count
  incr count(gates)
  if {$index == 0} {
    return $gate
  }
  return [clone $gate "[$gate getName]_c$index"]
}

# Gate cell of group index for the registers without a gate: enabled by a tie cell of its own, and on
# scan_en like every other gate
proc acs_cg::free_gate {root index} {
  variable count
  incr count(free_gates)
  set gate [new_inst sg13g2_slgcp_1 "acs_free_gate_$index"]
  set tie [new_inst sg13g2_tiehi "acs_free_gate_${index}_tie"]
  set high [odb::dbNet_create [ord::get_db_block] "acs_free_gate_${index}_on"]
  [$tie findITerm L_HI] connect $high
  [$gate findITerm GATE] connect $high
  [$gate findITerm SCE] connect [[[ord::get_db_block] findBTerm scan_en] getNet]
  [$gate findITerm CLK] connect $root
  return $gate
}

proc acs_cg::run {root_name} {
  variable count
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 945 "clock gates: no net $root_name"
  }

  # Gates behind gates first: their clones become leaf units of the gate in front
  set top {}
  array set cascaded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      continue
    }
    set clk_net [[$inst findITerm CLK] getNet]
    set driver NULL
    foreach iterm [$clk_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [[$driver getMaster] findMTerm GCLK] ne "NULL"} {
      lappend cascaded([$driver getName]) $inst
    } elseif {$clk_net eq $root} {
      lappend top $inst
    } else {
      utl::error FLW 946 "clock gates: [$inst getName] is clocked from [$clk_net getName], not from $root_name or a gate"
    }
  }

  foreach gate $top {
    set units {}
    if {[info exists cascaded([$gate getName])]} {
      foreach child $cascaded([$gate getName]) {
        lappend units {*}[cascade $child]
      }
    }
    lassign [loads $gate] registers gates
    set groups [build [$gate getName] $registers $units [list acs_cg::rtl_gate $gate]]
    puts "acs clock gates: [$gate getName], [llength $registers] registers and [llength $units] cascaded clones under $groups gate cells"
  }

  # Registers that no gate serves, straight on the root net
  set registers {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  set groups [build acs_free $registers {} [list acs_cg::free_gate $root]]
  puts "acs clock gates: [llength $registers] registers without a gate under $groups always-enabled gate cells"
  puts [format "acs clock gates: %d gate cells of the RTL's gates, %d always enabled, %d drivers, %d leaf buffers, %d cascaded clones" \
    $count(gates) $count(free_gates) $count(drivers) $count(leaves) $count(cascade_clones)]
  global_connect

  # The clones' GATE and SCE nets now have more loads than the fanout limit: buffer them
  estimate_parasitics -placement
  repair_design
}

acs_cg::run core_clk
