# Procedures of the views sessions

source [file join [file dirname [info script]] read_parasitics.tcl]

# The tree's dummy loads drive nets of one pin, which have no wire and are not counted
proc read_parasitics_whole {spef args} {
  read_parasitics $spef {*}$args
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2} continue
    incr missing
    if {$missing <= 10} {
      puts "views: no parasitics for the net of $name"
    }
  }
  puts "views: $missing nets without parasitics from $spef"
  if {$missing} {
    error "views: $missing nets without parasitics from $spef"
  }
}

# Libraries, database and parasitics of one corner, and the constraints of function mode
proc read_corner {constraints} {
  set role [lindex [split $::env(ACS_CORNER) _] 0]
  foreach lib [split $::env([string toupper $role]_LIB_FILES)] {
    read_liberty $lib
  }
  read_db $::env(ACS_ODB)
  read_parasitics_whole $::env(ACS_SPEF)

  # The view's arcs start and end at the clock pin, so the port budgets are read against the clock
  # alone instead of a reference register, whose derated arrival would enter every slack below
  proc ::at_mean_arrival {clock} {
    list -clock $clock
  }
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $constraints/acs_core.sdc
}

proc data_inputs {} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set found {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend found $port
    }
  }
  return $found
}

# Worst setup and hold slack of each input, clock and edge
proc write_checks {stream} {
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach port [data_inputs] {
      foreach edge {rise fall} {
        foreach {side check} {max setup min hold} {
          set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side -sort_by_slack]
          if {![llength $ends]} continue
          set slack [get_property [lindex $ends 0] slack]
          puts $stream [join [list check [get_full_name $port] $name $edge $check $slack] \t]
        }
      }
    }
  }
}
