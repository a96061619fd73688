# Cowrie-ACS correlator core, release 1.2: the status-counter clear, made as an ECO on the routed
# database of release 1.1
include = ["signoff/acs_core.limits.toml", "signoff/acs_core.power.toml", "signoff/acs_core.common.toml"]
design = "build/eco/status_clear/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/acs_core/status_clear_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acs_core/status_clear/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acs_core/status_clear/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/acs_core/base_eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The ECO routes on Metal1 to Metal4, so every shape above stays as release 1.1 drew it
layers = ["Metal5", "TopMetal1", "TopMetal2"]

# Targets of the change
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.110

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.083
