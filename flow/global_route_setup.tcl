# Routing capacity and SRAM antenna diodes, ahead of global routing

source $::env(ACS_FLOW)/fences.tcl

# Metal2 carries the pin escapes, so it keeps the most room for detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Gated tree: the trunk above the gate cells at double width and spacing on Metal4 and Metal5, and
# every clock net that drives buffers or gates on those two layers
if {[info exists ::env(ACS_CLOCK_TREE)] && $::env(ACS_CLOCK_TREE) eq "gated"} {
  create_ndr -name acs_clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
  set trunk 0
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clknet_.*core_clk$} [$net getName]]} {
      assign_ndr -ndr acs_clock_trunk -net [$net getName]
      incr trunk
    }
  }
  puts "acs clock trunk: $trunk nets on the non-default rule"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
}

# The SRAM abstract has no antenna figures, so the antenna check cannot see charge collected on a net
# into a macro input or out of a macro output. Each such net gets a diode beside the macro pin and
# beside every gate that the macro drives.
set block [ord::get_db_block]
set units [$block getDefUnits]
set ::acs_diodes 0

proc add_diode {net x y} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  incr ::acs_diodes
  set diode [odb::dbInst_create [ord::get_db_block] $master "sram_antenna_diode_$::acs_diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      add_diode $net [$box xMin] [$box yMin]
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $sram} {
        set load_box [[$load getInst] getBBox]
        add_diode $net [$load_box xMin] [$load_box yMin]
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "acs antenna: $::acs_diodes diodes on SRAM nets"
