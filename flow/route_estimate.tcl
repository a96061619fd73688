# Global routing estimate on the placed database, before the clock tree

read_db $::env(ACS_ODB)
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(ACS_CONGESTION) -allow_congestion -verbose
