# Outside drivers and loads

set inputs [get_ports -filter "direction == in"]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.020 [get_ports -filter "direction == out"]

source /opt/signoff/sdc.tcl
