# Cowrie-ACS correlator core: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size 31,500 cells; synthesis settings alone move the count by half
cells = 63000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# scan shift, 25 MHz on both domains
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# functional clocks: core is the 1.064 GS/s sample clock divided by eight
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# outside drivers and loads, every port in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# west samples, valid, tag and packet flag from the adjacent ADC capture block
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 3.0]

# beyond-threshold counts on the core clock
[[timing.port]]
name = "east_count*"
modes = ["func"]
output_ns = [0.0, 3.4]

# spectra stream on the link clock
[[timing.port]]
name = "east_spec_ready"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "east_spec_*"
modes = ["func"]
output_ns = [0.0, 4.5]

# test ports in functional mode, and every port in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# eight samples per cycle with no stalls
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# count latency, at most 8 core cycles, identical in every band
[[goal]]
figure = "bench_max_count_latency_cycles"
max = 8

# rectangle, 1.6:1 east-west
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

# outline fixed at RTL freeze: 52% starting utilization at 1.6:1 gives a die of
# 1949.76 x 1218.42 um (2,375,627 um2)
[[goal]]
figure = "die_area_um2"
min = 2373000
max = 2378300
