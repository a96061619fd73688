# Cell density by floorplan region and worst setup slack by unit of a placed database
#
# Regions are the plan's columns, west to east, over the full core height. Run in the flow's
# environment with ACS_ODB and ACS_SDC set (openroad -exit flow/region_report.tcl).

read_liberty $::env(ACS_SLOW_LIB)
foreach lib $::env(ACS_SRAM_LIB) {
  read_liberty $lib
}
read_db $::env(ACS_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Region edges from the macros: the SRAM column starts at the macros' west edge
set sram_west 1.0e9
set sram_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set sram_west [expr {min($sram_west, [$box xMin] / double($dbu))}]
    set sram_east [expr {max($sram_east, [$box xMax] / double($dbu))}]
  }
}
set core_right [expr {[$core xMax] / double($dbu)}]
set regions [list \
  west $core_left [expr {$core_left + 80.0}] \
  filter [expr {$core_left + 80.0}] [expr {$core_left + 400.0}] \
  correlator [expr {$core_left + 400.0}] $sram_west \
  sram_column $sram_west $sram_east \
  east $sram_east $core_right]

foreach {name left right} $regions {
  set cell_area($name) 0.0
}
set macro_area_in_column 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area_in_column [expr {$macro_area_in_column + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  foreach {name left right} $regions {
    if {$x >= $left && $x < $right} {
      set cell_area($name) [expr {$cell_area($name) + $area}]
      break
    }
  }
}

puts "region           west um   east um   cells um2   free um2    density"
foreach {name left right} $regions {
  set free [expr {($right - $left) * ($core_top - $core_bottom)}]
  if {$name eq "sram_column"} {
    set free [expr {$free - $macro_area_in_column}]
  }
  puts [format "%-14s %9.1f %9.1f %11.0f %10.0f %9.1f%%" $name $left $right $cell_area($name) $free \
    [expr {100.0 * $cell_area($name) / $free}]]
}

# Worst setup slack of the endpoints in each unit
set ::acs_mode func
source $::env(ACS_SDC)
puts ""
puts "unit                 worst setup slack ns (slow, ideal clocks)"
foreach unit {u_west_in u_config u_sequencer u_band*.u_fir u_band*.u_requant u_band*.u_correlator u_band*.u_integrator u_count_out u_readout} {
  set pins [get_pins -quiet -hierarchical "$unit*/D"]
  if {[llength $pins] == 0} {
    set cells [get_cells -quiet "$unit*"]
    set pins [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
  }
  if {[llength $pins] == 0} {
    puts [format "%-20s %s" $unit "no endpoint found"]
    continue
  }
  set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {$path eq ""} {
    puts [format "%-20s %s" $unit "no constrained path"]
    continue
  }
  puts [format "%-20s %8.3f" $unit [get_property $path slack]]
}
