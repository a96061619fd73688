# Electrical and timing ECO on a routed database, written as 6_1_fill of a variant of its own

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ACS_ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(ACS_SDC)

# Extracted parasitics of the routed database, one file a corner
read_spef -corner slow $::env(ACS_ECO_SPEF_SLOW)
read_spef -corner fast $::env(ACS_ECO_SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_before.rpt

# Cells and connections before the ECO
set block [ord::get_db_block]
remove_fillers
array set old_master {}
array set old_location {}
array set old_status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old_master($name) [[$inst getMaster] getName]
  set old_location($name) [$inst getLocation]
  set old_status($name) [$inst getPlacementStatus]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

array set old_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set old_pins([$net getName]) [net_pins $net]
  }
}

global_route -start_incremental

# Clock pin of the read address far out on a leaf net shared with three leaf buffers
if {[$block findInst u_readout_address_clock_buffer] eq "NULL"} {
  foreach pin [get_pins -of_objects [get_nets clknet_4_10_0_core_clk_regs]] {
    if {[string match "u_readout/read_address*4*/CLK" [get_full_name $pin]]} {
      set units [$block getDefUnits]
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
        -location [list [expr {$x / double($units) - 4.0}] [expr {$y / double($units)}]] \
        -buffer_name u_readout_address_clock_buffer -net_name u_readout_address_clock
    }
  }
}

# Setup and hold on the extracted parasitics
repair_timing -setup -setup_margin 0.05 -max_passes 20
repair_timing -hold -hold_margin 0.05

# New nets have no extracted parasitics, so slew and capacitance are repaired on placement
# estimates, with margins since routing made the long read-out nets a third slower than estimated.
# Global-route estimates stop here with RSZ-0074 on nets that hold repair has just split.
estimate_parasitics -placement
repair_design -slew_margin 50 -cap_margin 30

# Legalize only new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists old_master($name)] && $old_master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists old_status($name)]} {
    $inst setPlacementStatus $old_status($name)
  }
}
check_placement -verbose

# Wires of every net whose pins changed or moved
set changed_cells 0
set changed_nets 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_master($name)] || $old_master($name) ne [[$inst getMaster] getName] \
      || $old_location($name) ne [$inst getLocation]} {
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed_nets
}
puts "acs eco: $changed_cells cells new, resized or moved, $changed_nets nets to reroute"

global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1

# The rerouted read-out nets are long enough to break antenna rules again
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1
  incr antenna_round
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
