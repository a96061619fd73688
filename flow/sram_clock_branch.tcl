# Early SRAM clock branch of each band, from the output of the band's clock gate

set block [ord::get_db_block]
set units [$block getDefUnits]
set lead_target $::env(ACS_SRAM_CLOCK_LEAD)
set lead_tolerance 0.1

# Registers that drive the SRAM inputs or capture its outputs
proc sram_registers {banks} {
  set inputs {}
  set outputs {}
  foreach bank $banks {
    foreach pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN} {
      lappend inputs {*}[get_pins -quiet "$bank/$pattern"]
    }
    lappend outputs {*}[get_pins -quiet "$bank/A_DOUT*"]
  }
  set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
    [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
  set clock_pins {}
  foreach cell [lsort -unique $cells] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne "" && [get_property [get_cells $cell] is_macro] == 0} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Latest clock arrival at the banks of one band, in ns
proc bank_arrival {banks} {
  set latest 0.0
  foreach bank $banks {
    set latest [expr {max($latest, [get_property [get_pins $bank/A_CLK] arrival_max_rise])}]
  }
  return $latest
}

proc pin_location {bank} {
  set inst [[ord::get_db_block] findInst $bank]
  set box [[$inst findITerm A_CLK] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance_um {inst x y} {
  set units [[ord::get_db_block] getDefUnits]
  lassign [$inst getLocation] ix iy
  return [expr {(abs($ix / double($units) - $x) + abs($iy / double($units) - $y))}]
}

# The gated tree (ACS_CLOCK_TREE gated): a clone of the band's gate beside the banks, clocked from a tap
# buffer on the root buffer's output net; buffers in series then trim the lead to its target
proc gated_branch {band} {
  upvar lead_target lead_target lead_tolerance lead_tolerance units units
  set block [ord::get_db_block]
  set gate [$block findInst $::acs_sram_gate($band)]
  set banks $::acs_sram_banks($band)
  set branch_net [$block findNet "u_band${band}_sram_clock"]
  lassign [pin_location [lindex $banks 0]] x0 y0
  lassign [pin_location [lindex $banks end]] x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $units}]
  set y [expr {($y0 + $y1) / 2.0 / $units}]

  set clone [odb::dbInst_create $block [$gate getMaster] "u_band${band}_sram_gate"]
  foreach pin {GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$clone findITerm GCLK] connect $branch_net
  $clone setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $clone setPlacementStatus PLACED
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "u_band${band}_sram_tap"]
  set tap_net [odb::dbNet_create $block "u_band${band}_sram_tap_clk"]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  [$clone findITerm CLK] connect $tap_net
  global_connect

  set registers [sram_registers $banks]
  if {[llength $registers] == 0} {
    utl::error FLW 932 "band $band: no register talks to its SRAMs"
  }

  # The tap hangs on the root buffer's output net, beside that net's load nearest to the banks (the
  # other bands' taps aside, which would otherwise stack every tap on the first)
  set root_buffer [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
  set root_net [[$root_buffer findITerm X] getNet]
  set nearest ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [string match *_sram_tap [[$iterm getInst] getName]]} {
      continue
    }
    set distance [distance_um [$iterm getInst] $x $y]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [$iterm getInst]]
    }
  }
  lassign $nearest distance near
  [$tap findITerm A] connect $root_net
  lassign [$near getLocation] dx dy
  $tap setLocation $dx $dy
  $tap setPlacementStatus PLACED
  estimate_parasitics -placement
  set lead [expr {[mean_arrival $registers] - [bank_arrival $banks]}]
  puts [format "acs sram clock: band %d, %d registers, tap on %s beside %s (%.0f um from the banks), lead %.3f ns before adjustment" \
    $band [llength $registers] [$root_net getName] [$near getName] $distance $lead]

  set step 0
  while {$lead > $lead_target + $lead_tolerance && $step < 12} {
    incr step
    insert_buffer -net [get_nets [$tap_net getName]] -buffer_cell sg13g2_buf_2 -location [list $x $y] \
      -buffer_name "u_band${band}_sram_clock_delay_$step" -net_name "u_band${band}_sram_clock_delay_$step"
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $registers] - [bank_arrival $banks]}]
  }
  if {$lead < $lead_target - $lead_tolerance} {
    utl::warn FLW 933 [format "band %d: SRAM clock only %.3f ns ahead of its registers" $band $lead]
  }
  puts [format "acs sram clock: band %d, branch lead %.3f ns at the slow corner" $band $lead]
}

if {[info exists ::env(ACS_CLOCK_TREE)] && $::env(ACS_CLOCK_TREE) eq "gated"} {
  foreach band [lsort -integer [array names ::acs_sram_gate]] {
    gated_branch $band
  }
  global_connect
  return
}

foreach band [lsort -integer [array names ::acs_sram_gate]] {
  set gate [$block findInst $::acs_sram_gate($band)]
  set gated_net [[$gate findITerm GCLK] getNet]
  set banks $::acs_sram_banks($band)
  set branch_net [$block findNet "u_band${band}_sram_clock"]

  # Branch buffer in the channel between the two banks' pin edges
  lassign [pin_location [lindex $banks 0]] x0 y0
  lassign [pin_location [lindex $banks end]] x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $units}]
  set y [expr {($y0 + $y1) / 2.0 / $units}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "u_band${band}_sram_clock_buffer"]
  $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $branch_net
  global_connect
  estimate_parasitics -placement

  set registers [sram_registers $banks]
  if {[llength $registers] == 0} {
    utl::error FLW 932 "band $band: no register talks to its SRAMs"
  }
  set lead [expr {[mean_arrival $registers] - [bank_arrival $banks]}]
  puts [format "acs sram clock: band %d, %d registers, branch lead %.3f ns before adjustment" $band [llength $registers] $lead]

  # Too early: buffers in series on the branch
  set step 0
  while {$lead > $lead_target + $lead_tolerance && $step < 12} {
    incr step
    insert_buffer -net [get_nets [$branch_net getName]] -buffer_cell sg13g2_buf_2 -location [list $x $y] \
      -buffer_name "u_band${band}_sram_clock_delay_$step" -net_name "u_band${band}_sram_clock_delay_$step"
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $registers] - [bank_arrival $banks]}]
  }

  # Too late: the band's tree is shallower than the lead, and A_DIN hold is left to repair
  if {$lead < $lead_target - $lead_tolerance} {
    utl::warn FLW 933 [format "band %d: SRAM clock only %.3f ns ahead of its registers" $band $lead]
  }
  puts [format "acs sram clock: band %d, branch lead %.3f ns at the slow corner" $band $lead]
}
global_connect
