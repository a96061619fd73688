# Cowrie-ACS correlator core: sign-off configuration
include = ["signoff/acs_core.limits.toml", "signoff/acs_core.power.toml", "signoff/acs_core.common.toml"]
design = "design.json"

[vars]
# make signoff signs off the second ECO round of the flow variant base (base_eco for release 1.0)
variant = "base_eco2"

[files]
synth = "build/flow/results/ihp-sg13g2/acs_core/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acs_core/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acs_core/$variant/6_final.gds"
