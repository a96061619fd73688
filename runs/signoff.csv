name,figure,value
acs_core,bench_count_latency_cycles,7
acs_core,bench_cycles,5704
acs_core,bench_samples_per_cycle,8
acs_core,cell_area_um2,1.03375e+06
acs_core,core_area_um2,2.30487e+06
acs_core,die_area_um2,2.37563e+06
acs_core,die_aspect,1.60024
acs_core,excepted_endpoints,17112
acs_core,exceptions,10
acs_core,hold_slack_ns,0.131106
acs_core,max_delays_ns,34.759
acs_core,period_ns,7.518
acs_core,power_mw,80.7163
acs_core,setup_slack_ns,0.34297
acs_core,synth_cells,39106
acs_core,timed_endpoints,52599
acs_core,wire_length_um,2.94189e+06
acs_core_status_clear,bench_count_latency_cycles,7
acs_core_status_clear,bench_cycles,5704
acs_core_status_clear,bench_samples_per_cycle,8
acs_core_status_clear,cell_area_um2,962973
acs_core_status_clear,core_area_um2,2.30487e+06
acs_core_status_clear,die_area_um2,2.37563e+06
acs_core_status_clear,die_aspect,1.60024
acs_core_status_clear,excepted_endpoints,17118
acs_core_status_clear,exceptions,10
acs_core_status_clear,hold_slack_ns,0.093195
acs_core_status_clear,max_delays_ns,34.759
acs_core_status_clear,period_ns,7.518
acs_core_status_clear,power_mw,79.0242
acs_core_status_clear,setup_slack_ns,0.120244
acs_core_status_clear,synth_cells,39118
acs_core_status_clear,timed_endpoints,52603
acs_core_status_clear,wire_length_um,2.75429e+06
