run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,note
base_place,global route estimate after placement,0.023,0.0,-0.526,0,not run,870462,48.9,slow corner setup and hold before the clock tree and hold repair; scan not inserted
lags24_place,placement with scan stitched and global route estimate,0.081,0.0,-0.490,0,not run,886480,54.9,24 lags; slow corner with ideal clocks; hold before the clock tree
lags24_cts,clock tree and repair,-0.003,-0.003,0.045,--,not run,1010361,60.2,func mode slow setup; hold is the worse of slow +0.094 and fast +0.045; hold buffers 2.23% of cell area
lags24_grt,global route with repair and antenna diodes,-0.157,-0.260,0.011,0,not run,1029640,61.0,func mode slow setup on global-route parasitics; hold slow +0.103 and fast +0.011
lags24_route_base,GDS (detailed route and fill),-1.692,-5.066,-0.055,0,0,1029647,61.0,func mode slow setup on the final SPEF; hold slow +0.105 and fast -0.055; 115 pins over the slew limit
lags24_route_slew,GDS (detailed route and fill),-1.377,-2.409,-0.067,0,0,1033061,61.2,slew margin 30% and cap margin 20% at global route; hold slow +0.083 and fast -0.067; 45 pins over the slew limit; hold buffers 2.58%
freeze,GDS and full sign-off,-1.639,-10.05,0.014,0,0,1008634,61.3,signoff_freeze on the frozen RTL; setup misses on 13 read-out endpoints; slew and clock-pin slew misses
freeze_eco,ECO round 1 on the routed freeze database,-0.513,-0.984,0.040,0,0,,,flow sessions on the finish SPEF; 68 slew pins; 29 antenna nets; not signed off
readout,clean make signoff with F1 (commit 11579fc),-1.492,-13.01,-0.142,0,0,1014373,61.5,sign-off figures; 79 clock pins over 150 ps; 18 slew and 3 capacitance pins
east250,clock tree with a 250 um east strip (stopped),,,,,not run,,,50 of 1005 leaf buffers over 60 um from their registers (worst 153 um)
clean2,clean make signoff with F1 and F2 (commit f3b8687),-0.887,-3.399,-0.176,0,0,1024111,62.0,sign-off figures; ECO timed in the flow mode; 14 clock pins over; 22 slew and 1 capacitance pins
f2_eco,ECO in function mode with hold rounds (commit 0633079),-0.974,-3.533,0.011,0,0,1023853,61.9,sign-off figures; 14 clock pins over; 20 slew and 1 capacitance pins
east,placement with the east fence; global route after the tree stopped,,,,21326,not run,874757,55.5,200 um strip at 60%; overflow after 25 rounds mostly over the SRAM pair between the channels of bands 1 and 2 (u_config spread over both)
fa,global route after the tree (stopped),,,,26562,not run,,,configuration fence; 240 um east strip at 55%; both fences placed as diamonds with empty middles; overflow after 15 rounds
fd,global route and repair,0.258,0.0,-0.036,0,not run,1025530,62.0,fa without the routability mode and with fence-aware legalization; func mode on placement parasitics; hold is the fast corner
final,clean make signoff of commit 47e20c8 (stopped in the ECO),,,,0,,,,flow to GDS in 3253 s with stage databases equal to fd's (SHA-1 from placement on); the ECO stopped with GRT-0232 after antenna repair packed the fences
final2,clean make signoff of commit 122c190 (stopped in global routing),,,,,,,,placement and tree equal to fd (SHA-1); antenna repair with the fences lifted pushed one cell across an edge (DPL-0033)
fd_ecob,ECO of fd (commit 3b5d04e) and full sign-off,0.144,0.0,0.057,0,0,1029576,62.2,sign-off figures; 1 clock pin over 150 ps; no slew or capacitance pin; crossings pass with the write pointer's top bit listed
fd_ecoc,ECO of fd with registers moved from branch nets to leaves (commit dcdbea6) and full sign-off,0.235,0.0,0.035,0,0,1029683,62.2,SIGNOFF PASS (29 checks); clock-pin slew 146.5 ps worst; IR 0.149%; power 96.9 mW
fd_ecoc_kitlib,sign-off timing of fd_ecoc with the kit's cell and SRAM Liberty (commit 2cf0f98),0.067,0.0,0.017,--,not run,1029683,62.2,8 timing checks pass; flow against sign-off within 0.026 ns slow and 0.029 ns fast on the 20 worst endpoints
gb,clock tree of fd with a buffer beside each clock gate (flow/gate_buffers.tcl),,,,,not run,,,94 delay buffers again; mean insertion 3.509 ns ungated and 3.922 to 4.277 ns gated against 3.631 and 3.840 to 3.926 ns in fd (4_cts; slow)
release,clean make signoff of commit 2cf0f98 then signoff --release and make views,0.067,0.0,0.017,0,0,1029683,62.2,SIGNOFF PASS (28 checks in make signoff and 29 with --release); all 9 project steps pass; timing agreement 0.026 ns slow and 0.029 ns fast
cg4,clock trial on fd: gate cells among their registers; tree stage and global route,0.14,0.0,0.093,0,not run,,,clock report slow: mean 2.203 ns and spread 0.459 ns at the tree stage; 1.592 and 0.552 ns at global route; no delay buffers from the tree step
cg6,clock trial on fd: groups by SRAM column region and the balance,0.20,0.0,0.074,0,not run,,,clock report slow at global route: mean 1.636 ns and spread 0.412 ns; 94 balance buffers
cg7,clock trial on fd: span limits; SRAM taps apart; tree nets split to 8 loads,,,0.085,0,not run,,,clock report slow at global route: mean 1.639 ns and spread 0.415 ns
cg9,clock trial on fd: cascaded clones under gate cells of their own; hold margin 0.1 ns,0.13,0.0,0.226,0,not run,,,clock report slow at global route: mean 1.779 ns and spread 0.279 ns; 279 balance buffers; SRAM lead 0.74 to 0.83 ns
r11a,clean make signoff of commit 58188ea (first gated tree),0.037,0.0,-0.107,0,0,944090,,SIGNOFF FAIL: link root fanout 16; clock-pin slew 180.6 ps; hold on 2 A_DIN pins; 1 antenna at 263; mean insertion 1.591 ns and skew 0.695 ns slow; power 76.6 mW of which clock 16.4 mW
r11c,clean make signoff of commit 7161d70 (gated tree after review),0.208,0.0,0.077,0,0,961690,59.2,SIGNOFF FAIL on one item: A_DOUT[20] of u_band0 bank 0 at 64.36 fF (limit 64); mean insertion 1.761 ns and skew 0.345 ns slow; clock power 18.7 mW of 79.0 mW; hold buffers 1.57%
r11c2,second ECO round of commit 0c78d40 on the database of r11c; signoff --release and make views,0.120,0.0,0.093,0,0,962151,59.3,SIGNOFF PASS (29 checks; lock compared) and all 8 other steps; mean insertion 1.759 ns and skew 0.340 ns slow; clock power 18.7 mW of 79.0 mW; hold buffers 1.59%; no clean make signoff of 0c78d40
release11,clean make signoff of commit 1ea8946 (release 1.1); signoff --release and make views,0.120,0.0,0.093,0,0,962151,59.3,SIGNOFF PASS (29 checks; lock compared) and all 8 other steps; databases equal to r11c and r11c2 (SHA-1); stricter antenna check 0 violations
release11b,clean make signoff of commit 95e6c81 (antenna step and parasitics fix),0.120,0.0,0.093,0,0,962151,59.3,SIGNOFF PASS (29 checks; lock compared) and all 9 other steps; databases equal to release11 (SHA-1); stricter antenna check 0 violations
sc5,status-clear ECO on base_eco2 of release 1.1; sign-off --only routing lvs frozen slack electrical clocks,0.120,0.0,0.093,,not run,,,85 cells added and none moved; 227 nets routed again; database equal to release12 (SHA-1)
release12,clean make signoff of commit c0bfffb (release 1.2: release 1.1 rebuilt and the status-clear ECO),0.120,0.0,0.093,,0,962973,59.3,SIGNOFF PASS for acs_core (29 checks) and acs_core_status_clear (30 with frozen) with lock compared; all 21 steps; release 1.1 databases equal to release11 (SHA-1)
s1c,detailed placement of flow variant s1 with the spare plan of commit 7050e92,,,,,not run,,,74 spare groups; 948 spares and 312 tie cells (16467 um2); check_spares passes; picture spares_place_s1.png
ecotest,one-round timing ECO on release 1.1's base database (dev build; 4 threads),,,,,not run,,,639 nets touched and 402 more routed again; DRT-1010 until the extraction got a session of its own
rel20c,trial make signoff of commit a82893b brought forward to 6861f70 (ECO and sign-off by hand),0.145,0.0,0.039,,0,998301,,SIGNOFF FAIL: frozen (112 pins moved) and goal on fast hold; every other check passed; release 1.2 rebuilt with release12's SHA-1
rel20e,make signoff of commit 212e593 brought forward to 0c6c479 (release 2.0; ECO and sign-off by hand),0.156,0.0,0.094,,0,1030946,,SIGNOFF PASS (30 checks; frozen against release 1.2; lock compared); --release 31 checks; 8 of 9 project steps (stricter antenna: 1 net at 200.7)
rel20e_ecod,timing ECO of commit ec6c815 on the routed database of rel20e (variant base_ecod; 8 threads),0.157,0.0,0.095,,not run,,,diode beside u_band3.u_band_gate.u_cell_c5/GATE; stricter antenna deck 0 violations; signoff --only timing 8 of 8
rel20g,clean make signoff NUM_CORES=8 of commit ec6c815 (release 2.0); then make views and view-timing and signoff --release,0.157,0.0,0.095,,0,1030951,62.3,SIGNOFF PASS (30 checks; frozen against release 1.2; lock compared) and all 9 project steps (stricter antenna 0 violations); --release 31 checks; final database equal to rel20e_ecod (SHA-1)
rel20g_bench20,signoff run of commit 9054641 (bench with the reset check) on the database of rel20g,0.157,0.0,0.095,,0,1030951,62.3,SIGNOFF PASS (31 checks; lock; frozen; record compared); mutants 30 of 30 and 19 of 20; gatesim 24 of 24
rel20h,clean make signoff NUM_CORES=8 of commit 9054641 (release 2.0 with the bench reset check),0.157,0.0,0.095,,0,1030951,62.3,SIGNOFF PASS (30 checks; frozen against release 1.2; lock compared) and all 9 project steps; final database equal to rel20g (SHA-1 07ffb63e); runs/signoff.csv unchanged
rel21a,clean make signoff NUM_CORES=8 of commit 95e3de2 (mended RTL; one ECO round; bench before the new LINK_DROPS count),-0.095,-0.140,0.054,0,0,1032100,,SIGNOFF FAIL: slack (2 drain_marks endpoints) and goals (fast hold under 0.083); bench coverage mutants gatesim on the old bench expectation; every layout check passed; timing agreement failed at 0.273 ns
rel21a_eco2t,second ECO round on rel21a's first-round database (variant base_eco2t); clone brought forward to commit 86cd685 for make signoff-both signoff-timing-agree,0.149,0.0,0.111,,0,1032316,62.3,SIGNOFF PASS (30 checks; lock; frozen 4 of 4; goals 8 of 8); project steps 11 of 11 (stricter antenna 0); timing agreement 0.000 ns
rel21a_bench21,signoff run of commit 78418a1 (bench with the tag case) on rel21a's variant base_eco2t,0.149,0.0,0.111,,0,1032316,62.3,SIGNOFF PASS (31 checks; lock; frozen; record compared); mutants 30 of 30 and 19 of 20; gatesim 24 of 24
rel21b,clean make signoff NUM_CORES=8 of commit 86cd685 (release 2.1),0.149,0.0,0.111,,0,1032316,62.3,SIGNOFF PASS (30 checks; frozen against release 1.2; lock compared) and all 11 project steps; timing agreement 0.000 ns; databases equal rel21a's at every stage (signed-off SHA-1 754f16c1); runs/signoff.csv unchanged
rel22a,clean make signoff NUM_CORES=8 of commit 8fdc371 (sequencer mend; release 1.2 folder kept from rel21b),0.340,0.0,0.131,0,0,1033747,62.4,SIGNOFF PASS (30 checks; frozen against release 1.2; lock compared); 10 of 11 project steps: the stricter antenna deck read 200.6 at one clock balance buffer input; timing agreement 0.000 ns
rel22a_eco2d,second ECO round again with flow/eco2_diodes.txt on rel22a's first-round database (variant base_eco2d); clone at commit 278ab7e for make signoff-both signoff-timing-agree,0.343,0.0,0.131,,0,1033753,62.4,SIGNOFF PASS (30 checks; lock; frozen 4 of 4; goals 8 of 8) and all 11 project steps (stricter antenna deck 0); timing agreement 0.000 ns; database SHA-1 88682dc7; --release SIGNOFF PASS (31 checks; record 19 of 19); make views 7 of 7 and view-timing 508 checks
rel22b,clean make signoff NUM_CORES=8 of commit 278ab7e (stopped after the base flow),,,,,not run,,,base flow to GDS with rel22a's database (SHA-1 2c7f6eb8); stopped before the ECO rounds to free the cores for the release checks
rel23a,clean make signoff NUM_CORES=8 of commit 8d7f81c (release 2.2) in a fresh clone with an empty build folder; release 1.2 rebuilt beside it (SHA-1 f1cda5a2),0.343,0.0,0.131,0,0,1033753,62.4,SIGNOFF PASS (30 checks; frozen against release 1.2; lock compared) and all 11 project steps (stricter antenna deck 0); timing agreement 0.000 ns; databases equal rel22a and rel22a_eco2d at every stage (signed-off SHA-1 88682dc7); runs/signoff.csv unchanged; --release SIGNOFF PASS (31 checks; record 19 of 19); make views 7 of 7 and view-timing 508 checks
