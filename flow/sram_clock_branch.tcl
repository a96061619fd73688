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
