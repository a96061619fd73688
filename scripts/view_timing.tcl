# Port slack of the slow Liberty view of acs_core in a wrapper

read_liberty $::env(ACS_VIEW_LIB)
read_liberty $::env(ACS_CELL_LIB)
set_cmd_units -time ns -capacitance fF
set work $::env(ACS_WORK)

# Wrapper netlist from the view's own ports
set block [get_lib_cells */acs_core]
set header {}
set declarations {}
set connections {}
set ports [$block liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set name [$port bus_name]
  set range ""
  regexp {^([^\[]+)(\[\d+:\d+\])$} $name -> name range
  lappend header $name
  lappend declarations "  [get_property $port direction] $range $name;"
  lappend connections "    .$name\($name\)"
}
$ports finish

set wrapper [file join $work acs_core_wrapper.v]
set stream [open $wrapper w]
puts $stream "module acs_core_wrapper ([join $header {, }]);"
puts $stream [join $declarations \n]
puts $stream "  acs_core u_core (\n[join $connections ,\n]\n  );"
puts $stream endmodule
close $stream

read_verilog $wrapper
link_design acs_core_wrapper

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

# Clocks at the wrapper's clock ports
dict for {name values} $clocks {
  lassign $values period hold_uncertainty setup_uncertainty
  create_clock -name $name -period $period [get_ports $name]
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks $name]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $name]
}

# OpenSTA times an ideal clock into a block model less the view's clock tree delay, the smallest for
# some checks and the largest for others. Propagated clocks use the arcs as written, and with no cell
# or parasitics ahead of the block they still reach its clock pins at time 0.
set_propagated_clock [all_clocks]

# Function mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The view's arcs were written with sign-off's derates, so only the outside driver is derated here
set driver [lindex [first_rule driver *] 0]
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */$driver]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells */$driver]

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

# Budgets, drivers and loads
set reset_ports {core_rst_n link_rst_n}
set port_table {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $clocks $name]} continue
  set direction [get_property $port direction]
  set port_clocks [port_clocks $port]
  dict set port_table $name [list $direction $port_clocks]

  if {$direction eq "input"} {
    set_driving_cell -lib_cell [lindex [first_rule driver $name] 0] -pin X $port
  } else {
    set_load [lindex [first_rule load $name] 0] $port
  }
  if {![llength $port_clocks]} continue

  # A budget in percent is of the port's clock. The reset ports take the core clock's, as the
  # constraints do.
  lassign [first_rule $direction $name] least most unit
  set clock [expr {$name in $reset_ports ? "core_clk" : [lindex $port_clocks 0]}]
  if {$unit eq "pct"} {
    set period [lindex [dict get $clocks $clock] 0]
    set least [expr {$least * $period / 100.0}]
    set most [expr {$most * $period / 100.0}]
  }

  # A reset port keeps the form of the constraints, a bound from the pin and no hold check, since
  # its release is synchronized inside the block
  if {$name in $reset_ports} {
    set_input_delay 0.0 -clock [lindex $port_clocks 0] $port
    set_max_delay $most -from $port
    set_false_path -hold -from $port
    continue
  }

  if {[llength $port_clocks] > 1} {
    error "view_timing: $name has arcs to [join $port_clocks { and }]"
  }
  set_${direction}_delay -clock $clock -max $most $port
  set_${direction}_delay -clock $clock -min $least $port
}

# Worst setup and hold slack of each port and clock
set result [file join $work view_slack.tsv]
set stream [open $result w]
puts $stream "port\tdirection\tclock\tsetup\thold"
dict for {name values} $port_table {
  lassign $values direction port_clocks
  set port [get_ports $name]
  if {![llength $port_clocks]} {
    puts $stream [join [list $name $direction none none none] \t]
  }
  foreach clock $port_clocks {
    set slacks {}
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side -sort_by_slack]
      } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side -sort_by_slack]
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
puts "view_timing: wrote $result"
