# Constraints again once the tree stands, so port delays count from its mean arrival, then repair

source $::env(ACS_FLOW)/clock_leaves.tcl

# The gated tree: the root buffer to the pin, leaf buffers back to their gate cells, then the
# balance and the SRAM branches, which both measure arrivals
if {[info exists ::env(ACS_CLOCK_TREE)] && $::env(ACS_CLOCK_TREE) eq "gated"} {
  source $::env(ACS_FLOW)/clock_root.tcl
  if {[acs_move_clock_leaves $::env(ACS_CLOCK_LEAF_DISTANCE)]} {
    detailed_placement
  }
  source $::env(ACS_FLOW)/clock_balance.tcl
  source $::env(ACS_FLOW)/sram_clock_branch.tcl
} else {
  source $::env(ACS_FLOW)/sram_clock_branch.tcl

  # Leaf buffers that the tree's legalization left far from their registers go back beside them
  if {[acs_move_clock_leaves $::env(ACS_CLOCK_LEAF_DISTANCE)]} {
    detailed_placement
  }
}

set ::clock_tree_built 1
source $::env(ACS_SDC)
estimate_parasitics -placement

# Tree and branches before repair, for the clock report
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb
report_checks -path_delay max -group_path_count 1 -fields {fanout slew} -digits 3

repair_timing_helper
detailed_placement
check_placement -verbose
