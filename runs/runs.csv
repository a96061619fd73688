run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,note
base_place,global route estimate after placement,0.023,0.0,-0.526,0,not run,870462,48.9,slow corner setup and hold before the clock tree and hold repair; scan not inserted
