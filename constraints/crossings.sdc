# Crossings between core_clk and link_clk
#
# Only the FIFO's synchronizers and its entries cross, so the clocks keep no group

set sync_first_stages [get_cells {*u_fifo*u_write_gray_sync*stage1* *u_fifo*u_read_gray_sync*stage1* *u_fifo*u_link_reset_sync*stage1*}]
# Only the data input crosses. The scan pins of a first stage are fed from its own chain and scan_en.
set sync_inputs [get_pins -of_objects $sync_first_stages -filter "direction == input && is_clock == 0 && name != RESET_B && name != SCD && name != SCE"]
set fifo_entries [get_cells {*u_fifo*g_entry*stored*}]

# Gray pointers and other synchronizer inputs may arrive at any phase of the receiving clock. Their
# bound keeps every bit of a pointer within one cycle of the faster clock, so the receiver sees at
# most one Gray bit change.
set_max_delay 5.0 -ignore_clock_latency -to $sync_inputs

# A synchronizer input has no hold relation to the receiving clock
set_false_path -hold -to $sync_inputs

# An entry is written a core cycle before the write pointer moves and read two link cycles after
# the pointer reaches the read side, so one link period bounds it.
set_max_delay 10.0 -ignore_clock_latency -from $fifo_entries -to [get_clocks link_clk]

# The entry is held for those cycles, so its read path has no hold relation to link_clk
set_false_path -hold -from $fifo_entries -to [get_clocks link_clk]
