# Release 1.1
read_slang release11/acs_pkg.sv clock_gate_model.sv release11/acs_clock_gate.sv release11/acs_config.sv config_constrained.sv --top config_constrained
hierarchy -top config_constrained
proc
flatten
opt_clean
rename config_constrained gold
design -stash release11

# Release 1.2
read_slang release12/acs_pkg.sv clock_gate_model.sv release12/acs_clock_gate.sv release12/acs_config.sv config_constrained.sv --top config_constrained
hierarchy -top config_constrained
proc
flatten
opt_clean
rename config_constrained gate
design -stash release12

# Every register, latch, output and named wire of one copy against its partner, except those in
# unpaired.txt
design -copy-from release11 -as gold gold
design -copy-from release12 -as gate gate
equiv_make -make_assert -blacklist unpaired.txt gold gate equiv
hierarchy -top equiv
opt_clean
