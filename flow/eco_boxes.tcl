# Boxes of an ECO for flow/eco_picture.py: die, macros, fences, every cell, the ECO's cells and the
# pins that each touched net joins

read_db $::env(ACS_ODB)
set block [ord::get_db_block]
set out [open $::env(ACS_BOXES) w]
set die [$block getDieArea]
puts $out "die [$block getDefUnits] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "region [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

set prefix $::env(ACS_ECO_PREFIX)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match $prefix* [$inst getName]]} {
    set kind eco
  } else {
    set kind cell
  }
  puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# A touched net is drawn as lines from its driver to each load
set touched [open $::env(ACS_NETS)]
while {[gets $touched name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_boxes: net $name not found"
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set point "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    if {[$iterm isOutputSignal]} {
      set driver $point
    } else {
      lappend loads $point
    }
  }
  if {$driver ne ""} {
    foreach load $loads {
      puts $out "line $name $driver $load"
    }
  }
}
close $touched
close $out
