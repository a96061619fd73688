Release 1.0 (run ``release``, commit 2cf0f98)
=============================================

What was run, in a fresh clone of commit 2cf0f98 with ``build/`` linked to an empty folder:

1. ``make signoff NUM_CORES=8``
2. ``signoff run signoff/acs_core.toml --release``
3. ``make views NUM_CORES=8``

Commit 2cf0f98 differs from the commit of ``fd_ecoc`` (dcdbea6, with documents after it) only in
the sign-off configuration, which since then names the kit's own cell and SRAM Liberty
(``runs/east_fence.rst``, ``fd_ecoc`` against the kit's Liberty).

Step 1, ``make signoff``
------------------------

Each step of ``scripts/run_steps.sh`` passed:

===================== ========= ==================================================================
Step                  Time (s)  Result
===================== ========= ==================================================================
signoff-gds           7,174     synthesis to GDS (variant ``base``), then the ECO (``base_eco``)
signoff-run           1,220     SIGNOFF PASS, 28 checks passed; ``lock`` not applicable (no locked
                                limits beside the clone), figures written to ``runs/signoff.csv``
signoff-scan-shift    228       8 chains, 8,388 flops, shifted through on the final netlist
reset-xcheck          2         4 records started, no unknown output
signoff-off-list      3         0 off-list instances in the synthesized and final netlists, the
                                database (131,890 instances) and the GDS
signoff-hold-buffers  9         3,849 hold buffers, 3.44% of cell area, against 8%
signoff-clock         46        clock reports at the slow and fast corners
signoff-check-placed  11        floorplan, fences, pins and every scan chain traced in the database
signoff-timing-agree  66        the flow's 20 worst endpoints against sign-off's: setup 0.026 ns
                                slow and 0.029 ns fast, hold 0.000 ns, against 0.150 ns
===================== ========= ==================================================================

The flow ran with 8 threads alongside other work, which made the GDS step slower than in the
working runs. Its stage databases from detailed placement (``0ccff82b``), the tree (``ed43a2a9``)
and detailed routing (``9c5443ac``) have the same SHA-1 as those of run ``fd``. Global routing's
database differs in SHA-1 from run to run, as in the clean runs ``final`` and ``final3``, while the
detailed route that follows it is equal. The ECO's log lines (16 registers moved from branch nets
to leaves, 395 cells new, resized or moved, two antenna rounds with no cell across a fence edge)
equal those of ``fd_ecoc``, and so does the slow-corner clock report.

Sign-off figures (``build/signoff_full/report.json``):

==================================== ==================================================
Figure                               Value
==================================== ==================================================
Setup, function mode                 +0.067 ns slow, +1.829 ns typical, +2.685 ns fast
Setup, shift mode                    +3.973 ns slow
Hold, both modes                     +0.135 ns slow, +0.088 ns typical, +0.017 ns fast
Clock-pin slew, worst (typical)      147.4 ps
Port register spread                 0.305 ns
Mean clock arrival, ``core_clk``     3.346 ns slow, 2.104 ns typical, 1.413 ns fast
Mean clock arrival, ``link_clk``     0.655 ns slow, 0.422 ns typical, 0.292 ns fast
IR drop                              0.152% (1.83 mV)
Power (typical, workload activity)   98.0 mW, an estimate (no cell delays in the run)
Cell area, utilization               1,029,683 um2, 62.2%
Logic cells                          37,345 (39,036 in synthesis)
Mutants caught                       28 of 30 and 19 of 20 (survivors 12, 21, 91)
DRC, LVS                             pass, pass
==================================== ==================================================

Step 2, ``--release``
---------------------

SIGNOFF PASS with 29 checks passed and ``lock``, ``frozen``, ``rebuilt``, ``levels`` and ``faults``
not applicable. Its ``record`` check compared the figures with those that step 1 wrote and found
them equal (19 of 19 items).

Step 3, ``make views``
----------------------

Seven steps, all passed (GDS, LEF, netlists, SPEF, Liberty, SDC, ``check_views``), in about
three minutes. ``check_views`` found the nine files that name ports in agreement on 131 signal
ports, and the LEF equal to the die of 1949.76 x 1218.42 um.

Not done in this run: chip-level timing on the views, and a stricter antenna check than sign-off's
``antenna`` check and the kit's deck.
