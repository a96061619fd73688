# Wrapper netlist around one instance u_core of a Liberty cell, with the cell's own ports

proc write_wrapper {lib_cell path} {
  set header {}
  set declarations {}
  set connections {}
  set ports [$lib_cell liberty_port_iterator]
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

  set stream [open $path w]
  puts $stream "module [get_name $lib_cell]_wrapper ([join $header {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  [get_name $lib_cell] u_core (\n[join $connections ,\n]\n  );"
  puts $stream endmodule
  close $stream
}
