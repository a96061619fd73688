# Delay of the outside driver into each input pin of the nominal view, as a chip times it

source $::env(ACS_FLOW)/views_wrapper.tcl
read_liberty $::env(ACS_CELL_LIB)
read_liberty $::env(ACS_LIB)
set wrapper [file rootname $::env(ACS_DRIVERS)].v
write_wrapper [get_lib_cells acs_core_$::env(ACS_CORNER)/acs_core] $wrapper
read_verilog $wrapper
link_design acs_core_wrapper

# The view's pin takes its whole net as one capacitance, where the flat net has resistance too, so
# the driver is slower into the flat net. The difference is largest on west_tag[1], whose 192 fF net
# runs far into the block.
set_driving_cell -lib_cell $::env(ACS_DRIVER) -pin X [all_inputs]
set clock_ports {}
foreach pin [get_pins u_core/* -filter "is_clock == 1"] {
  set name [get_property $pin lib_pin_name]
  create_clock -name $name -period 10 [get_ports $name]
  lappend clock_ports $name
}
set_propagated_clock [all_clocks]
create_clock -name source -period 10
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    set_input_delay 0 -clock source $port
  }
}

# The arrival properties crash the session before a timing update
sta::redirect_string_begin
report_checks -unconstrained
sta::redirect_string_end

set stream [open $::env(ACS_DRIVERS) w]
foreach port [all_inputs] {
  foreach side {max min} {
    foreach edge {rise fall} {
      set delay [get_property [get_pins u_core/[get_full_name $port]] arrival_${side}_$edge]
      puts $stream [join [list driver [get_full_name $port] $edge $side $delay] \t]
    }
  }
}
close $stream
