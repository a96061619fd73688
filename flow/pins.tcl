# Pins by edge: samples and core clock west, both streams and link clock east, test and resets north

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]
set die_height [expr {[$die yMax] / double($units)}]
set middle [expr {$die_height / 2.0}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# Span of a pin group at the middle of an edge, four horizontal tracks a pin
proc edge_span {count middle} {
  set half [expr {$count * 4 * 0.42 / 2.0}]
  return [format "%.2f-%.2f" [expr {$middle - $half}] [expr {$middle + $half}]]
}

# Clocks at the middle of their edges, on Metal3
source $::env(ACS_FLOW)/clock_pins.tcl

set west_pins [port_names {west_sample* west_valid west_tag* west_packet}]
set_io_pin_constraint -pin_names $west_pins -region left:[edge_span [llength $west_pins] $middle]

set east_pins [port_names {east_spec_* east_count*}]
set_io_pin_constraint -pin_names $east_pins -region right:[edge_span [llength $east_pins] $middle]

# Test and reset pins on the north edge, over the logic west of the SRAM column
set north_pins [port_names {core_rst_n link_rst_n test_mode scan_en scan_in* scan_out*}]
set column_x [expr {$die_width - $::env(ACS_EAST_STRIP) - $::env(ACS_MACRO_HALO) - 784.48 - $::env(ACS_CORE_MARGIN)}]
set north_span [expr {[llength $north_pins] * 4 * 0.48}]
set north_end [expr {$column_x - 100.0}]
set_io_pin_constraint -pin_names $north_pins -region top:[format "%.2f-%.2f" [expr {$north_end - $north_span}] $north_end]
