# Constraints of a two-flop block for scripts/check_views.py, as write_sdc gives them
current_design views_tiny
create_clock -name clk -period 7.5180 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 3.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {din[0]}]
set_input_delay 3.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {din[1]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay [get_ports {dout}]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_n}]] 3.7590
set_false_path -hold\
    -from [list [get_ports {rst_n}]]
set_load -pin_load 0.0200 [get_ports {dout}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {din[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {din[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {rst_n}]
