# Clocks, derates and electrical limits

# The sign-off mode comes from the session, the flow runs with the test ports free
if {[info exists ::env(SIGNOFF_MODE)]} {
  set ::acs_mode $::env(SIGNOFF_MODE)
} else {
  set ::acs_mode flow
}
if {$::acs_mode ni {func shift flow}} {
  error "constraints: unknown mode $::acs_mode"
}

# Periods by mode
if {$::acs_mode eq "shift"} {
  set core_period 40.0
  set link_period 40.0
} else {
  set core_period 7.518
  set link_period 10.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]

set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk link_clk}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Fanout limit of the kit's Liberty, clocks included
set_max_fanout 8 [current_design]
