# Deliberately wrong constraints for scripts/flow_checks.py: an exception on a misspelt port, and
# link_clk removed so that its registers are unconstrained
source $::env(ACS_CONSTRAINTS)/acs_core.sdc
set_false_path -from [get_ports west_smaple*]
delete_clock [get_clocks link_clk]
