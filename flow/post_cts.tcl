# Constraints again once the tree stands, so port delays count from its mean arrival, then repair

set ::clock_tree_built 1
source $::env(ACS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
