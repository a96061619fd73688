# Constraints again once the tree stands, so port delays count from its mean arrival, then repair

source $::env(ACS_FLOW)/sram_clock_branch.tcl

set ::clock_tree_built 1
source $::env(ACS_SDC)
estimate_parasitics -placement

# Tree and branches before repair, for the clock report
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb
report_checks -path_delay max -group_path_count 1 -fields {fanout slew} -digits 3

repair_timing_helper
detailed_placement
check_placement -verbose
