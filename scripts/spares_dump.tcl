# Facts of a database for scripts/check_spares.py, one record a line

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
set prefix $::env(ACS_CHECK_PREFIX)
set out [open $::env(ACS_CHECK_DUMP) w]

proc microns {rect} {
  upvar units units
  return [format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $units}] [expr {[$rect yMin] / $units}] \
    [expr {[$rect xMax] / $units}] [expr {[$rect yMax] / $units}]]
}

puts $out "core [microns [$block getCoreArea]]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "region [$region getName] [microns $box]"
  }
}

# Instances with origin and size, then every pin of a spare and the nets on them
set spare_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
  lassign [$inst getLocation] x y
  puts $out [format "inst %s %s %s %s %s %s %.3f %.3f %.3f %.3f %d" [$inst getName] [$master getName] $kind \
    [$inst getOrient] [$inst getPlacementStatus] [microns [$inst getBBox]] [expr {$x / $units}] [expr {$y / $units}] \
    [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}] [$inst isDoNotTouch]]
  if {![string match "${prefix}*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "pin [$inst getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType] $net_name"
    if {$net ne "NULL"} {
      dict set spare_nets $net_name $net
    }
  }
}

dict for {name net} $spare_nets {
  puts $out "net $name [$net getSigType] [$net isSpecial] [$net isDoNotTouch]"
  foreach iterm [$net getITerms] {
    puts $out "load $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType]"
  }
  foreach bterm [$net getBTerms] {
    puts $out "port $name [$bterm getName] [$bterm getIoType]"
  }
}

# Scan chain records of the database
foreach chain [[$block getDft] getScanChains] {
  foreach partition [$chain getScanPartitions] {
    foreach list [$partition getScanLists] {
      foreach scan_inst [$list getScanInsts] {
        puts $out "chain_cell [$chain getName] [[$scan_inst getInst] getName]"
      }
    }
  }
}

puts $out "end"
close $out
