# Cowrie-ACS correlator core: sign-off configuration
include = ["signoff/acs_core.limits.toml", "signoff/acs_core.power.toml", "signoff/acs_core.common.toml"]
design = "design.json"

[vars]
# make signoff signs off the second timing ECO round's variant of the flow variant base
variant = "base_eco2"

[files]
synth = "build/flow/results/ihp-sg13g2/acs_core/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acs_core/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acs_core/$variant/6_final.gds"

# The abstract of release 1.2, whose final database make builds from that release's commit beside
# this one (build/release_1_2)
[frozen]
start = "build/release_1_2/build/flow/results/ihp-sg13g2/acs_core/status_clear/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Slack no worse than release 1.2's (+0.120 and +0.093 ns) by more than 10 ps
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.110

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.083
