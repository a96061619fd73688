# Derated port timing of the final database at one corner with the outside drivers and loads

source $::env(ACS_FLOW)/views_common.tcl
read_corner $::env(ACS_CONSTRAINTS)
set stream [open $::env(ACS_BOUNDARY) w]

# The clock-to-output tables are indexed by the total capacitance of the port net
foreach port [all_outputs] {
  sta::redirect_string_begin
  report_net -digits 6 [get_full_name $port]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.eE+-]+)} $report -> total]} {
    error "views: no total capacitance for [get_full_name $port]"
  }
  puts $stream [join [list load [get_full_name $port] $total] \t]
}

write_checks $stream

# Late and early arrival at each output from the rising edge at the clock port
foreach clock [all_clocks] {
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $side]
        if {![llength $ends]} continue
        set arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        puts $stream [join [list delay [get_full_name $port] [get_full_name $clock] $edge $side $arrival] \t]
      }
    }
  }
}
close $stream
