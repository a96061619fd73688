# Port slack of acs_core in a wrapper, either as its Liberty views or flat as its netlist and SPEF

set side $::env(ACS_SIDE)
set work $::env(ACS_WORK)
set wrapper [file join $work acs_core_wrapper.v]
set wrapper_sdc [file join $work wrapper.sdc]
set port_list [file join $work ports.tsv]

foreach lib $::env(ACS_CELL_LIBS) {
  read_liberty $lib
}

# Limits of function mode, as scripts/view_timing.py resolved them
set clocks {}
set rules {}
set stream [open $::env(ACS_LIMITS)]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    clock { dict set clocks [lindex $fields 1] [lrange $fields 2 end] }
    input - output - driver - load { lappend rules $fields }
    default { error "view_timing: unknown limits line: $line" }
  }
}
close $stream

proc first_rule {kind name} {
  foreach rule $::rules {
    if {[lindex $rule 0] eq $kind && [string match [lindex $rule 1] $name]} {
      return [lrange $rule 2 end]
    }
  }
  error "view_timing: no $kind entry for $name"
}

# The clocks of a port, from the view's check and clock-to-output arcs
proc port_clocks {port} {
  set found {}
  foreach edge [get_timing_edges -to [get_pins u_core/[get_full_name $port]]] {
    set from [get_full_name [$edge from_pin]]
    if {[regexp {^u_core/(.+)$} $from -> pin] && [dict exists $::clocks $pin]} {
      lappend found $pin
    }
  }
  return [lsort -unique $found]
}

if {$side eq "view"} {
  # Late view for max delays and checks, early view for min
  read_liberty -max $::env(ACS_VIEW_LIB)
  read_liberty -min $::env(ACS_VIEW_EARLY_LIB)
  source $::env(ACS_FLOW)/views_wrapper.tcl
  set views [get_lib_cells */acs_core]
  if {[llength $views] != 2} {
    error "view_timing: expected the late and early acs_core, found [llength $views]"
  }
  write_wrapper [lindex $views 0] $wrapper
  read_verilog $wrapper
  link_design acs_core_wrapper

  set port_table {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $clocks $name]} continue
    dict set port_table $name [list [get_property $port direction] [port_clocks $port]]
  }
  set stream [open $port_list w]
  dict for {name values} $port_table {
    puts $stream [join [list $name {*}$values] \t]
  }
  close $stream

  # Wrapper constraints, which the flat side reads as they are
  set reset_clocks {core_rst_n core_clk link_rst_n link_clk}
  set stream [open $wrapper_sdc w]
  dict for {name values} $clocks {
    lassign $values period hold_uncertainty setup_uncertainty
    puts $stream "create_clock -name $name -period $period \[get_ports $name\]"
    puts $stream "set_clock_uncertainty -setup $setup_uncertainty \[get_clocks $name\]"
    puts $stream "set_clock_uncertainty -hold $hold_uncertainty \[get_clocks $name\]"
  }
  puts $stream "set_propagated_clock \[all_clocks\]"
  foreach port [get_ports -quiet {scan_en test_mode}] {
    puts $stream "set_case_analysis 0 \[get_ports [get_full_name $port]\]"
  }
  foreach kind {cell_delay net_delay} {
    puts $stream "set_timing_derate -early 0.95 -$kind"
    puts $stream "set_timing_derate -late 1.05 -$kind"
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      puts $stream "set_driving_cell -lib_cell [lindex [first_rule driver $name] 0] -pin X \[get_ports {$name}\]"
    } else {
      puts $stream "set_load [expr {[lindex [first_rule load $name] 0] / 1000.0}] \[get_ports {$name}\]"
    }
    if {[dict exists $clocks $name]} continue
    set port_clocks [lindex [dict get $port_table $name] 1]
    if {![llength $port_clocks]} continue

    # A budget in percent is of the port's clock, the core clock's for a reset port as in the constraints
    lassign [first_rule $direction $name] least most unit
    set clock [expr {[dict exists $reset_clocks $name] ? "core_clk" : [lindex $port_clocks 0]}]
    if {$unit eq "pct"} {
      set period [lindex [dict get $clocks $clock] 0]
      set least [expr {$least * $period / 100.0}]
      set most [expr {$most * $period / 100.0}]
    }

    # A view cannot carry the reset ports' bound, which leaves out the clock latency, so both sides
    # time them against their own clock as the view does. Release is synchronized inside the block,
    # so they have no hold check.
    if {[dict exists $reset_clocks $name]} {
      set clock [dict get $reset_clocks $name]
      puts $stream "set_false_path -hold -from \[get_ports {$name}\]"
    } elseif {[llength $port_clocks] > 1} {
      error "view_timing: $name has arcs to [join $port_clocks { and }]"
    }
    puts $stream "set_${direction}_delay -clock $clock -max $most \[get_ports {$name}\]"
    puts $stream "set_${direction}_delay -clock $clock -min $least \[get_ports {$name}\]"
  }
  close $stream
} else {
  # The wrapper only joins its ports to the block's pins, so the block is linked as the top. Under
  # the wrapper, OpenSTA leaves the outside load off the SPEF's port nets.
  read_verilog $::env(ACS_NETLIST)
  link_design acs_core
  source $::env(ACS_FLOW)/views_common.tcl
  read_parasitics_whole $::env(ACS_SPEF)
  set port_table {}
  set stream [open $port_list]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name direction port_clocks
    dict set port_table $name [list $direction $port_clocks]
  }
  close $stream
}

read_sdc $wrapper_sdc

# The view's arcs carry the block's own derates
if {$side eq "view"} {
  set_timing_derate -early 1.0 -cell_delay [get_cells u_core]
  set_timing_derate -late 1.0 -cell_delay [get_cells u_core]
}

# Worst setup and hold slack of each port and clock
set stream [open $::env(ACS_OUT) w]
puts $stream "port\tdirection\tclock\tsetup\thold"
dict for {name values} $port_table {
  lassign $values direction port_clocks
  set port [get_ports $name]
  if {![llength $port_clocks]} {
    puts $stream [join [list $name $direction none none none] \t]
  }
  foreach clock $port_clocks {
    set slacks {}
    foreach path_side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $path_side -sort_by_slack]
      } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $path_side -sort_by_slack]
      }
      set slack none
      if {[llength $ends]} {
        set slack [format %.4f [get_property [lindex $ends 0] slack]]
      }
      lappend slacks $slack
    }
    puts $stream [join [list $name $direction $clock {*}$slacks] \t]
  }
}
close $stream
puts "view_timing: $side side wrote $::env(ACS_OUT)"
