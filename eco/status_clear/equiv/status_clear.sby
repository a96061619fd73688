[tasks]
unchanged
setting

[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
script status_clear_pairs.ys
unchanged: read_verilog -sv -formal status_clear_miter.sv
setting: read_verilog -sv -formal -DCLEARS_ALLOWED status_clear_miter.sv
hierarchy -top status_clear_miter
proc
flatten
select -assert-count 54 t:$dlatch

# Every flop and latch, and the samples that clk2fflogic adds for them, start at 0 in both copies.
# Left free, the latch samples start apart and the gated clocks differ before the first edge.
clk2fflogic
setundef -init -zero
select -assert-min 100 t:$assert

[files]
status_clear_pairs.ys
status_clear_miter.sv
config_constrained.sv
clock_gate_model.sv
unchanged: unpaired.txt unpaired_unchanged.txt
setting: unpaired.txt unpaired_setting.txt
release11/acs_pkg.sv release11/acs_pkg.sv
release11/acs_clock_gate.sv release11/acs_clock_gate.sv
release11/acs_config.sv release11/acs_config.sv
release12/acs_pkg.sv release12/acs_pkg.sv
release12/acs_clock_gate.sv release12/acs_clock_gate.sv
release12/acs_config.sv release12/acs_config.sv
