# Electrical and timing ECO on a routed database, written as 6_1_fill of a variant of its own

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ACS_ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
source $::env(ACS_FLOW)/fences.tcl

# Timing in the function mode that sign-off judges. The flow's own mode leaves test_mode and scan_en
# free, and its paths from those ports (1 ns short into the FIFO entry gates) kept hold repair from
# inserting any buffer on the first run on f2.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(ACS_SDC)

# Own extraction of the routed database, made in a session of its own (make eco), scaled by corner
# as sign-off scales it and read back with every net found. The extractor rewrites the wires that it
# orders, and the detailed router then stopped on 36 of them as non-orthogonal (DRT-1010), so it
# must not run in this session. Read at nominal capacitance, the slow corner was 0.52 ns more
# optimistic than sign-off on f2_eco.
set ::env(ACS_SPEF_PREFIX) $::env(RESULTS_DIR)/eco_source
source $::env(ACS_FLOW)/read_parasitics.tcl
proc read_eco_parasitics {} {
  read_parasitics $::env(ACS_SPEF_PREFIX)_slow.spef -corner slow
  read_parasitics $::env(ACS_SPEF_PREFIX)_fast.spef -corner fast
}
read_eco_parasitics
set unannotated [count_unannotated_nets $::env(REPORTS_DIR)/eco_source_unannotated.txt]
puts "acs eco: $unannotated nets without parasitics in the extraction of the start database"
if {$unannotated} {
  error "acs eco: $unannotated nets without parasitics"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_before.rpt

# Cells and connections before the ECO
set block [ord::get_db_block]
remove_fillers
array set ::old_master {}
array set ::old_location {}
array set ::old_status {}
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

array set ::old_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set old_pins([$net getName]) [net_pins $net]
  }
}

# The incremental global route session, with estimates from its routes set up as in the flow's global
# route step and the extracted parasitics read again over them: without the estimates, the resizer
# stopped on a two-pin net that it could not follow (RSZ-0074, found route to 1 pin of 2)
global_route -start_incremental

# The tree left some registers on a branch net beside the leaf buffers that the branch drives, at
# the end of its long wire: one had 174.7 ps of clock slew at the typical corner (fd_ecob). Each
# moves to the nearest leaf of its branch that stays within the fanout limit of 8.
foreach net [$block getNets] {
  set leaves {}
  set registers {}
  set driver ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend leaves [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm SCE] ne "NULL"} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || ![llength $leaves] || ![llength $registers]} {
    continue
  }
  foreach pin $registers {
    lassign [[$pin getInst] getLocation] x y
    set nearest ""
    set distance 1e18
    foreach leaf $leaves {
      set output [[$leaf findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] > 8} {
        continue
      }
      lassign [$leaf getLocation] leaf_x leaf_y
      set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$span < $distance} {
        set nearest $output
        set distance $span
      }
    }
    if {$nearest ne ""} {
      $pin disconnect
      $pin connect $nearest
      puts "acs eco: [[$pin getInst] getName] clocked from [$nearest getName] instead of [$net getName]"
    }
  }
}

estimate_parasitics -global_routing
read_eco_parasitics

# Setup and hold on the extracted parasitics
repair_timing -setup -setup_margin $::env(ACS_ECO_SETUP_MARGIN) -max_passes 20
# Hold buffers keep ACS_ECO_HOLD_SETUP_MARGIN of setup slack. Without it, the 0.16 ns hold margin put
# two buffers (0.44 ns) on west_valid, and the routed path into u_band3.drain_marks kept 0.042 ns at
# sign-off (run rel20e).
repair_timing -hold -hold_margin $::env(ACS_ECO_HOLD_MARGIN) -setup_margin $::env(ACS_ECO_HOLD_SETUP_MARGIN)

# Hold repair left scan paths between FIFO entries short (RSZ-0064, -0.200 ns at the fast corner on
# f2). The cell list has no delay cells, so each remaining endpoint gets buffers in front of its pin,
# one a round, until hold is met or eight rounds have run.
set units [$block getDefUnits]
for {set round 1} {$round <= 8} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 2000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  if {![llength $pins]} {
    break
  }
  set count 0
  foreach pin $pins {
    # Ports and macro pins are left to the report
    if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$db_pin getInst] getLocation] x y
    incr count
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name eco_hold_${round}_$count -net_name eco_hold_net_${round}_$count
  }
  puts "acs eco: hold round $round, $count buffers before endpoints that miss hold"
}

# Input ports whose hold slack is under ACS_ECO_PORT_HOLD_MARGIN get a buffer in front of their loads,
# one a round, where their setup slack keeps ACS_ECO_HOLD_SETUP_MARGIN. Clock ports, whose nets are
# clock nets, are left out. This session reads the constraints before the parasitics, so the port
# budgets take as reference the register nearest the mean clock arrival without wires. After the first
# round (run rel21a), sign-off read the scan inputs' hold up to 0.13 ns below this session's.
set port_margin [expr {[info exists ::env(ACS_ECO_PORT_HOLD_MARGIN)] ? $::env(ACS_ECO_PORT_HOLD_MARGIN) : 0}]
proc port_slack {net property} {
  set slack 1e30
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $property]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
  }
  return $slack
}
if {$port_margin > 0} {
  for {set round 1} {$round <= 4} {incr round} {
    set count 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set hold [port_slack $net slack_min]
      set setup [port_slack $net slack_max]
      if {$hold >= $port_margin || $setup < $::env(ACS_ECO_HOLD_SETUP_MARGIN)} {
        continue
      }
      # The port's antenna diode stays on the port's net
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          lassign [[$iterm getInst] getLocation] x y
        }
      }
      incr count
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name eco_port_hold_${round}_$count -net_name eco_port_hold_net_${round}_$count
      puts [format "acs eco: port hold round %d, buffer before the loads of %s (hold %.3f, setup %.3f ns)" \
        $round [$bterm getName] $hold $setup]
    }
    if {!$count} {
      break
    }
  }
}
report_worst_slack -min -digits 3

# Slew and capacitance are repaired on the extracted parasitics, which the resizer replaces with
# placement estimates only on the nets that it changes. Those estimates keep margins, since routing
# made the long read-out nets a third slower than estimated.
estimate_parasitics -placement
read_eco_parasitics
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_hold.rpt
# A new route of an SRAM output's net reached 64.36 fF against the macro's 64 fF in the clean run
# r11c (commit 7161d70). With ACS_ECO_MACRO_CAP (pF), the SRAM outputs are repaired to that limit in
# this session, so that a longer route still passes.
if {[info exists ::env(ACS_ECO_MACRO_CAP)] && $::env(ACS_ECO_MACRO_CAP) > 0} {
  set macro_outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_outputs {*}[get_pins -quiet "[$inst getName]/A_DOUT*"]
    }
  }
  set_max_capacitance $::env(ACS_ECO_MACRO_CAP) $macro_outputs
  puts "acs eco: [llength $macro_outputs] SRAM outputs limited to $::env(ACS_ECO_MACRO_CAP) pF"
}
repair_design -slew_margin 50 -cap_margin 30
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_after.rpt

# Diodes beside the gate pins that the list ACS_ECO_DIODES names, each in its gate's fence group so
# that legalization keeps it beside the gate. The new cell puts the net among the touched ones, so the
# net is routed again with the diode joined at the gate. A name that is not found stops the ECO. Each
# round is given only the diodes that it adds, and the numbers go on from those of earlier rounds.
set diode_text ""
if {$::env(ACS_ECO_DIODES) ne ""} {
  set diode_list [open $::env(ACS_ECO_DIODES)]
  set diode_text [read $diode_list]
  close $diode_list
}
set diodes 0
foreach line [split $diode_text "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    error "acs eco: $::env(ACS_ECO_DIODES): cannot read '$line', expected an instance and a pin"
  }
  lassign $line inst_name pin_name
  set gate [$block findInst $inst_name]
  if {$gate eq "NULL" || [set gate_pin [$gate findITerm $pin_name]] eq "NULL" || [set gate_net [$gate_pin getNet]] eq "NULL"} {
    error "acs eco: $::env(ACS_ECO_DIODES): no connected pin $inst_name/$pin_name"
  }
  incr diodes
  set diode_number $diodes
  while {[$block findInst "eco_antenna_diode_$diode_number"] ne "NULL"} {
    incr diode_number
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "eco_antenna_diode_$diode_number"]
  lassign [$gate getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $gate_net
  if {[$gate getGroup] ne "NULL"} {
    [$gate getGroup] addInst $diode
  }
  puts "acs eco: diode eco_antenna_diode_$diode_number beside $inst_name/$pin_name on [$gate_net getName]"
}
puts "acs eco: $diodes diodes from '$::env(ACS_ECO_DIODES)'"

# Legalize only new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists old_master($name)] && $old_master($name) eq [[$inst getMaster] getName] \
      && $old_location($name) eq [$inst getLocation]} {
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

# Nets that the ECO changed: new, removed or rewired nets and every net of a new, resized or moved
# cell. Only their wires go; the detailed router keeps every other wire unless it must move one.
proc eco_touched_nets {} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::old_master($name)] || $::old_master($name) ne [[$inst getMaster] getName] \
        || $::old_location($name) ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  set present {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    dict set present $name 1
    if {![info exists ::old_pins($name)] || $::old_pins($name) ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  foreach name [array names ::old_pins] {
    if {![dict exists $present $name]} {
      dict set touched $name 1
    }
  }
  return $touched
}

set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_master($name)] || $old_master($name) ne [[$inst getMaster] getName] \
      || $old_location($name) ne [$inst getLocation]} {
    incr changed_cells
  }
}
set touched [eco_touched_nets]

# Nets with a non-default rule (the clock tree) are routed again from their global routes as well.
# The router reads their tapered ends near the pins as spacing violations and writes such a net
# again in place, and the extraction then left 30 clock nets with pins outside their RC networks
# (run rel20c), which a fresh route does not.
set rule_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] 1
    incr rule_nets
  }
}
puts "acs eco: $rule_nets nets with a non-default rule routed again"
set wired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
puts "acs eco: $changed_cells cells new, resized or moved, [dict size $touched] nets changed; $wired signal wires destroyed"

global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1

# Antenna repair runs on the detailed routes only. On the global routes of fd it put in 13 diodes
# and then stopped on its own reroute (GRT-0232, congestion too high), with or without congestion
# allowed. Should it stop here too, the violations stay in the report for sign-off to judge.
# The repair legalizes its diodes inside the tool, where the fences would pack every group against
# its edges, so they are lifted around it. In the flow's global routing the repair runs with the
# fences in place, as it did on fd, since a cell that it pushes across an edge stops that step.
rename ::repair_antennas ::acs_repair_antennas
proc ::repair_antennas {args} {
  set fences [acs_lift_fences]
  set result [uplevel 1 [list ::acs_repair_antennas {*}$args]]
  acs_restore_fences $fences
  puts "acs eco: [llength [acs_fence_strays]] cells across a fence edge after antenna repair"
  return $result
}
set antenna_round 0
while {[check_antennas] && $antenna_round < 2} {
  if {[catch {repair_antennas} message]} {
    puts "acs eco: antenna repair stopped: $message"
    break
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1
  incr antenna_round
}

# Sign-off's antenna check found a net at 263 where this one found none (release 1.1 trial run), so
# with ACS_ANTENNA_MARGIN set, one more round repairs every net within that many percent of the limit
if {[info exists ::env(ACS_ANTENNA_MARGIN)] && $::env(ACS_ANTENNA_MARGIN) > 0} {
  if {[catch {repair_antennas -ratio_margin $::env(ACS_ANTENNA_MARGIN)} message]} {
    puts "acs eco: antenna repair with margin stopped: $message"
  } else {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
      -drc_report_iter_step 5 -verbose 1
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# Nets for the wire comparison: the route's own, the antenna repair's and those with a rule
set rule_touched $touched
set touched [eco_touched_nets]
foreach name [dict keys $rule_touched] {
  dict set touched $name 1
}
set report [open $::env(REPORTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report
puts "acs eco: [dict size $touched] nets touched by the ECO"
write_def $::env(RESULTS_DIR)/5_eco_routed.def
write_db $::env(RESULTS_DIR)/5_eco_routed.odb
