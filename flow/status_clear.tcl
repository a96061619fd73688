# Release 1.2 ECO on the routed database of release 1.1: the status counters are cleared by a write
# to their address, and ID reads version 2. Written as 6_1_fill of the variant status_clear.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ACS_ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(ACS_SDC)

set block [ord::get_db_block]
set units [$block getDefUnits]
set eco_start [clock seconds]
source $::env(ACS_FLOW)/fences.tcl

# The global router follows every net that the change adds or touches from here on, on the flow's
# layers and with its capacity margins
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Cells before the change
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

# Nets by their Verilog names, without the escapes of the database
array set net_by_name {}
foreach net [$block getNets] {
  set net_by_name([string map {\\ ""} [$net getName]]) $net
}

proc find_net {name} {
  if {![info exists ::net_by_name($name)]} {
    error "acs status_clear: net $name not found"
  }
  return $::net_by_name($name)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "acs status_clear: net [$net getName] has no driver"
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A signal is taken from the copy of its buffer tree that has a load nearest to where it is used and
# room for one more load under the fanout limit of 8, so that a new gate in the west strip does not
# reach back to a driver in another unit
proc nearest_copy {net x y} {
  set best ""
  set best_distance 1e18
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set loads 0
    set nearest 1e18
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      lassign [pin_location $iterm] pin_x pin_y
      set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    if {$loads < 8 && $nearest < $best_distance} {
      set best $current
      set best_distance $nearest
    }
  }
  if {$best eq ""} {
    error "acs status_clear: no copy of [$net getName] has room for another load"
  }
  return $best
}

# New cells and nets
set new_cells {}
proc new_cell {master name} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "acs status_clear: cannot create $name ($master)"
  }
  lappend ::new_cells $cell
  return $cell
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "acs status_clear: cannot create net $name"
  }
  return $net
}

proc connect {cell pin net} {
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    error "acs status_clear: [$cell getName] has no pin $pin"
  }
  $iterm connect $net
}

# The west strip's centre of the counters, where the decode goes
set counter_names {dropped_count link_drops_count rejected_count discarded_count}
set sum_x 0
set sum_y 0
set count 0
foreach counter $counter_names {
  for {set bit 0} {$bit < 16} {incr bit} {
    lassign [pin_location [driver_of [find_net u_config/$counter\[$bit\]]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]
puts "acs status_clear: counters centred at [expr {$centre_x / double($units)}] [expr {$centre_y / double($units)}] um"

# A signal with one new load joins the design's net directly. One with several (the packet address)
# enters through a buffer of its own, which adds a single load to the design's net.
set taps {}
proc signal {name {loads 1}} {
  if {$loads == 1} {
    return [nearest_copy [find_net $name] $::centre_x $::centre_y]
  }
  if {![dict exists $::taps $name]} {
    set source [nearest_copy [find_net $name] $::centre_x $::centre_y]
    set label [string map {[ _ ] ""} $name]
    set net [new_net eco_sc_$label]
    set cell [new_cell sg13g2_buf_2 eco_sc_tap_$label]
    connect $cell A $source
    connect $cell X $net
    dict set ::taps $name $net
  }
  return [dict get $::taps $name]
}

# Write decode: a write packet is valid and not a readback
set write_valid [new_net eco_sc_write_valid]
set cell [new_cell sg13g2_nor2b_2 eco_sc_write_decode]
connect $cell A [signal packet_read]
connect $cell B_N [signal packet_valid]
connect $cell Y $write_valid

set address {}
set address_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend address [signal packet_address\[$bit\] several]
}
for {set bit 0} {$bit < 3} {incr bit} {
  set net [new_net eco_sc_address_n\[$bit\]]
  set cell [new_cell sg13g2_inv_2 eco_sc_address_inv_$bit]
  connect $cell A [lindex $address $bit]
  connect $cell Y $net
  lappend address_n $net
}

# 0xA and 0xB share 4'b101x, 0xC and 0xD share 4'b110x
set pair_ab [new_net eco_sc_write_ab]
set cell [new_cell sg13g2_and4_2 eco_sc_decode_ab]
connect $cell A $write_valid
connect $cell B [lindex $address 3]
connect $cell C [lindex $address_n 2]
connect $cell D [lindex $address 1]
connect $cell X $pair_ab

set pair_cd [new_net eco_sc_write_cd]
set cell [new_cell sg13g2_and4_2 eco_sc_decode_cd]
connect $cell A $write_valid
connect $cell B [lindex $address 3]
connect $cell C [lindex $address 2]
connect $cell D [lindex $address_n 1]
connect $cell X $pair_cd

# Active-low clear of each counter, one gate for each half of its 16 bits to stay within the fanout
# limit of 8
set clear_n {}
foreach counter $counter_names pair [list $pair_ab $pair_ab $pair_cd $pair_cd] \
    low [list [lindex $address_n 0] [lindex $address 0] [lindex $address_n 0] [lindex $address 0]] {
  foreach half {low high} {
    set net [new_net eco_sc_${counter}_clear_n_$half]
    set cell [new_cell sg13g2_nand2_2 eco_sc_${counter}_clear_$half]
    connect $cell A $pair
    connect $cell B $low
    connect $cell Y $net
    dict set clear_n $counter $half $net
  }
}

proc clear_of {counter bit} {
  return [dict get $::clear_n $counter [expr {$bit < 8 ? "low" : "high"}]]
}

# DROPPED, DISCARDED and RB_REJECTED: a bit that an event can set in the clear's word takes the event
# (mux), every other bit is forced low (and2)
set event_bits [dict create \
  dropped_count {0 dropped_event} \
  discarded_count {0 discarded_event}]
foreach counter {dropped_count rejected_count discarded_count} {
  set events [expr {[dict exists $event_bits $counter] ? [dict get $event_bits $counter] : {}}]
  for {set bit 0} {$bit < 16} {incr bit} {
    set register [driver_of [find_net u_config/$counter\[$bit\]]]
    set data [[$register getInst] findITerm D]
    set old_data [$data getNet]
    set net [new_net eco_sc_${counter}_next\[$bit\]]
    if {[dict exists $events $bit]} {
      set cell [new_cell sg13g2_mux2_1 eco_sc_${counter}_mux_$bit]
      connect $cell S [clear_of $counter $bit]
      connect $cell A1 $old_data
      connect $cell A0 [signal [dict get $events $bit]]
      connect $cell X $net
    } else {
      set cell [new_cell sg13g2_and2_1 eco_sc_${counter}_and_$bit]
      connect $cell A [clear_of $counter $bit]
      connect $cell B $old_data
      connect $cell X $net
    }
    $data disconnect
    $data connect $net
  }
}

# LINK_DROPS: the count goes to its adder as 0 in the clear's word, so that the next value is the
# records added in that word. The add itself arrives from the link reset synchronizer with 0.50 ns
# of setup slack, so a gate after the adder would leave a path through the ECO under 1 ns, while
# the count's own path through the adder has 3.56 ns (release 1.1, slow corner).
set link_registers {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend link_registers [[driver_of [find_net u_config/link_drops_count\[$bit\]]] getInst]
}

proc is_register {master} {
  return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]
}

# Loads of a net by what their combinational fanout reaches: the count's own D pins, or anything else
proc fanout_reach {iterm registers} {
  set reach {}
  set seen {}
  set queue [list [$iterm getInst]]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master]} {
      dict set reach [expr {[lsearch -exact $registers $inst] >= 0 ? "count" : "other"}] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {![llength [$net getITerms]] || [llength [$net getBTerms]]} {
        dict set reach other 1
      }
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return [dict keys $reach]
}

set adder_loads 0
for {set bit 0} {$bit < 16} {incr bit} {
  set count_net [find_net u_config/link_drops_count\[$bit\]]
  set loads {}
  foreach iterm [$count_net getITerms] {
    if {[$iterm isOutputSignal] || [is_register [[$iterm getInst] getMaster]]} {
      continue
    }
    set reach [fanout_reach $iterm $link_registers]
    if {$reach eq "count"} {
      lappend loads $iterm
    } elseif {[lsearch -exact $reach count] >= 0} {
      error "acs status_clear: [[$iterm getInst] getName] feeds both the LINK_DROPS adder and other logic"
    }
  }
  if {![llength $loads]} {
    error "acs status_clear: LINK_DROPS bit $bit has no load in its adder"
  }
  set net [new_net eco_sc_link_drops_count_kept\[$bit\]]
  set cell [new_cell sg13g2_and2_1 eco_sc_link_drops_count_and_$bit]
  connect $cell A [clear_of link_drops_count $bit]
  connect $cell B $count_net
  connect $cell X $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  incr adder_loads [llength $loads]
}
puts "acs status_clear: $adder_loads LINK_DROPS adder inputs gated"

# ID version 2: bit 8 of the readback value low and bit 9 high at address 0xE
set read_id [new_net eco_sc_read_id]
set cell [new_cell sg13g2_and4_1 eco_sc_decode_id]
connect $cell A [lindex $address 3]
connect $cell B [lindex $address 2]
connect $cell C [lindex $address 1]
connect $cell D [lindex $address_n 0]
connect $cell X $read_id

proc split_loads {old_net new_net} {
  foreach iterm [$old_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
}

set old_bit [find_net u_config/readback_value\[8\]]
set net [new_net eco_sc_readback_value\[8\]]
split_loads $old_bit $net
set cell [new_cell sg13g2_nor2b_1 eco_sc_id_bit_8]
connect $cell A $read_id
connect $cell B_N $old_bit
connect $cell Y $net

set old_bit [find_net u_config/readback_value\[9\]]
set net [new_net eco_sc_readback_value\[9\]]
split_loads $old_bit $net
set cell [new_cell sg13g2_or2_1 eco_sc_id_bit_9]
connect $cell A $read_id
connect $cell B $old_bit
connect $cell X $net

puts "acs status_clear: [llength $new_cells] cells added"

# Placement: each new cell starts at the centre of the pins that it connects to, in three rounds so
# that the decode follows the gates that it drives, and is then legalized with every old cell locked
remove_fillers
set new_names {}
foreach cell $new_cells {
  lappend new_names [$cell getName]
}
for {set round 0} {$round < 3} {incr round} {
  foreach cell $new_cells {
    set sum_x 0
    set sum_y 0
    set pins 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell || (![info exists old_master([$inst getName])] && $round == 0)} {
          continue
        }
        lassign [pin_location $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr pins
      }
    }
    if {$pins} {
      $cell setLocation [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]
      $cell setPlacementStatus PLACED
    }
  }
}
foreach cell $new_cells {
  if {[$cell getPlacementStatus] ne "PLACED"} {
    error "acs status_clear: [$cell getName] has no placed neighbour"
  }
}

foreach inst [$block getInsts] {
  if {[info exists old_master([$inst getName])]} {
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

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists old_location($name)] && $old_location($name) ne [$inst getLocation]} {
    puts "acs status_clear: ERROR $name moved"
    incr moved
  }
}
if {$moved} {
  error "acs status_clear: $moved existing cells moved"
}
set report [open $::env(REPORTS_DIR)/status_clear_cells.txt w]
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts $report [format "%s %s %.2f %.2f" [$cell getName] [[$cell getMaster] getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
close $report
puts "acs status_clear: placed at [expr {[clock seconds] - $eco_start}] s"

# Global routes of the new and touched nets, then the detailed route, which keeps every other wire
# unless it must move one to make room. The detailed router reads the clock nets' tapered ends
# against their non-default spacing and finds 70 spacing violations in release 1.1's clock routes as
# they stand, which it then routes again (a trial on the unchanged database). Without their rules it
# finds one, so the rules are lifted for the route and put back after it. The trunk rule's double width
# on Metal4 and Metal5 stays in a rule of its own, because with the default width the router spaced
# new wires from the trunk's wide segments as if they were narrow (4 spacing violations in sign-off
# trial t3). It still writes every such net again, and scripts/eco_wires.py then finds the ones to
# restore.
global_route -end_incremental

create_ndr -name acs_eco_trunk_width -width {Metal4:Metal5 *2}
set trunk_width [$block findNonDefaultRule acs_eco_trunk_width]
set clock_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend clock_rules $net $rule
    if {[$rule getName] eq "acs_clock_trunk"} {
      $net setNonDefaultRule $trunk_width
    } else {
      $net setNonDefaultRule NULL
    }
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1
foreach {net rule} $clock_rules {
  $net setNonDefaultRule $rule
}
puts "acs status_clear: routed at [expr {[clock seconds] - $eco_start}] s, [expr {[llength $clock_rules] / 2}] net rules lifted and restored"

# Nets whose pins the change altered, for the record and for the comparison of wires that follows
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set report [open $::env(REPORTS_DIR)/status_clear_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report
puts "acs status_clear: [dict size $touched] nets touched by the change"

write_def $::env(RESULTS_DIR)/5_status_clear_routed.def
write_db $::env(RESULTS_DIR)/5_status_clear_routed.odb
