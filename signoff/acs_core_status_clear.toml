# Cowrie-ACS correlator core, release 1.2: the status-counter clear, made as an ECO on the routed
# database of release 1.1
include = ["signoff/acs_core.limits.toml", "signoff/acs_core.power.toml", "signoff/acs_core.common.toml"]
design = "build/eco/status_clear/design.json"

[vars]
# make signoff signs off the flow variant status_clear
variant = "status_clear"

[files]
synth = "build/flow/results/ihp-sg13g2/acs_core/status_clear_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acs_core/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acs_core/$variant/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/acs_core/base_eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Layers whose wires, vias and fill must stay as release 1.1 drew them. The ECO routes the nets that
# it touches on the flow's signal layers, Metal2 to Metal5 with Metal1 for pin access, so only the
# layers above are held.
layers = ["TopMetal1", "TopMetal2"]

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
