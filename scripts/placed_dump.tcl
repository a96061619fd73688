# Facts of a placed database for scripts/check_placed.py, one record a line

set input $::env(ACS_CHECK_INPUT)
if {[string match *.odb $input]} {
  read_db $input
} else {
  foreach lef $::env(ACS_CHECK_LEFS) {
    read_lef $lef
  }
  read_def $input
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR no block in $input"
  exit 1
}
set units [expr {double([$block getDefUnits])}]
set db [ord::get_db]
set out [open $::env(ACS_CHECK_DUMP) w]

proc microns {rect} {
  upvar units units
  return [format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $units}] [expr {[$rect yMin] / $units}] \
    [expr {[$rect xMax] / $units}] [expr {[$rect yMax] / $units}]]
}

# Outline
puts $out "die [microns [$block getDieArea]]"
puts $out "die_rectangle [[$block getDieAreaPolygon] isRect]"
puts $out "core [microns [$block getCoreArea]]"

# Instances, with the area that a scan twin would add to a flop that is not yet replaced
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set extra 0.0
  set twin [$db findMaster [regsub {^sg13g2_} $name sg13g2_s]]
  if {[string match sg13g2_df* $name] && $twin ne "NULL"} {
    set extra [expr {([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set kind [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
  puts $out [format "inst %s %s %s %s %s %s %.4f" [$inst getName] $name $kind [$inst getOrient] \
    [$inst getPlacementStatus] [microns [$inst getBBox]] $extra]
}

# Keep-outs
foreach blockage [$block getBlockages] {
  puts $out "blockage [microns [$blockage getBBox]] [$blockage isSoft]"
}

# Regions and their groups
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "region [$region getName] [microns $box]"
  }
}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    puts $out "member [$group getName] [$inst getName]"
  }
}

# Pins
foreach bterm [$block getBTerms] {
  puts $out "port [$bterm getName] [$bterm getSigType] [llength [$bterm getBPins]]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] [[$box getTechLayer] getName] [microns $box]"
    }
  }
}

# Layers used by signal routing and by the grid
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set type [$net getSigType]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL"} {
        dict incr special_layers "$type [$layer getName]"
      } else {
        dict incr special_layers "$type via"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict incr wire_layers "$type [$layer getName]"
    }
  }
}
if {[info exists special_layers]} {
  dict for {key count} $special_layers {
    puts $out "special_layer $key $count"
  }
}
if {[info exists wire_layers]} {
  dict for {key count} $wire_layers {
    puts $out "wire_layer $key $count"
  }
}

# Scan chains, cells as the database lists them
set dft [$block getDft]
foreach chain [$dft getScanChains] {
  set length 0
  foreach partition [$chain getScanPartitions] {
    foreach list [$partition getScanLists] {
      foreach scan_inst [$list getScanInsts] {
        puts $out "chain_cell [$chain getName] [[$scan_inst getInst] getName] [$scan_inst getScanClock]"
        incr length
      }
    }
  }
  puts $out "chain [$chain getName] $length"
}

# Scan paths traced from each scan input through SCD pins, buffers, inverters and lockup latches
proc next_stage {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] > 1} {
    return [list fork [lindex $flops 0]]
  }
  if {[llength $flops] == 1} {
    return [list flop [lindex $flops 0]]
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  # Hold and slew repair can string dozens of buffers between two flops that lie far apart
  if {$depth >= 100} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dll|dlh)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [next_stage [$output getNet] [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end none
  set visited {}
  while {1} {
    set found [next_stage $net 0]
    if {![llength $found]} {
      set end "lost:[$net getName]"
      break
    }
    lassign $found kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "fork"} {
      set end fork
      break
    }
    if {[dict exists $visited [$object getName]]} {
      set end loop
      break
    }
    dict set visited [$object getName] 1
    puts $out "trace_cell [$bterm getName] [$object getName]"
    incr length
    set q [$object findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      break
    }
    set net [$q getNet]
  }
  puts $out "trace [$bterm getName] $length $end"
}

puts $out "end"
close $out
