# Instance and region boxes of a database for flow/unit_picture.py: openroad -no_init -exit with ACS_ODB and ACS_BOXES set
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

# Spare cells by group, named by the plan's prefix
package require json
set plan_file [open [file join [file dirname [info script]] spare_plan.json]]
set prefix [dict get [json::json2dict [read $plan_file]] prefix]
close $plan_file

# Fill, decap and tap cells carry no unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp "^${prefix}(\\w+?)_(tie)?\\d+\$" [$inst getName] -> group]} {
    puts $out "spare $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
