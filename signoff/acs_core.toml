# Cowrie-ACS correlator core: sign-off configuration
include = "signoff/acs_core.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/acs_core/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acs_core/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acs_core/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/acs_core.sdc"]
vars = { ACS_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/acs_core.sdc"]
vars = { ACS_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
