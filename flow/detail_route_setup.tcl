# Clock pins again and the fences' antenna repair, ahead of detailed routing

source $::env(ACS_FLOW)/fences.tcl
source $::env(ACS_FLOW)/clock_pins.tcl
