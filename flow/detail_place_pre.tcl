# Fences, then the spare groups ahead of legalization
source $::env(ACS_FLOW)/fences.tcl
source $::env(ACS_FLOW)/spares.tcl
