East fence, configuration fence and timing against sign-off
===========================================================

These runs follow ``eco_signoff.rst``. They hold the read-out, the FIFO, the count output and the
link-domain logic in a fence at the east edge, and make the flow's and the ECO's timing read the
parasitics that sign-off reads. All use the frozen outline (die 1949.76 x 1218.42 um) and run with
``NUM_CORES`` 6 to 8. The pictures show the cells coloured by unit (``make unit-picture``).

Timing against sign-off
-----------------------

On ``f2_eco`` the ECO's own timing read -0.458 ns at the slow corner where sign-off read -0.974 ns.
Reading sign-off's own slow SPEF in the flow's timing session (``make mode-timing``) gave -1.063 ns,
and its typical SPEF, which is the nominal extraction, gave -0.458 ns. Sign-off extracts once and
writes the slow corner with the capacitance unit at 1.12 pF and the fast one at 0.88 pF, while the
ECO read its nominal extraction at both corners. That was the cause.

``flow/extract_corners.tcl`` now extracts as sign-off does (the kit's rules, the cut resistances of
the technology LEF) and writes the three corner files, and the ECO and ``make mode-timing`` read
them. The rest of the gap is the cell views. Sign-off times with the flow platform's copy of the
cell Liberty (revision 0.1.3), the flow with the kit's (0.1.4), and on the worst path the kit's
cells are 0.09 ns slower. With the platform's copy the views' flat timing gives sign-off's -0.974 ns
exactly (``f2_eco_views.rst``).

``scripts/timing_agree.py`` compares the 20 worst setup and hold endpoints of one corner with
sign-off's slack on the same endpoints (function mode, limit 2% of 7.518 ns = 0.150 ns):

====================== =============== ============== ================ ===============
Database, corner       Setup, largest  Hold, largest  Flow worst setup Flow worst hold
====================== =============== ============== ================ ===============
``f2_eco``, slow       0.138 ns        0.070 ns       -1.063 ns        +0.097 ns
``f2_eco``, fast       0.117 ns        0.055 ns       +2.650 ns        -0.034 ns
====================== =============== ============== ================ ===============

Both pass. The flow is the more pessimistic side in setup at the slow corner, and the flow's fast
hold is 0.045 ns below sign-off's. The ECO repairs setup with a 0.10 ns margin and the flow with
``SETUP_SLACK_MARGIN`` 0.10 ns. ``make signoff`` runs the comparison on the signed-off database
(step ``signoff-timing-agree``).

Runs
----

``east`` (commit 92b59bb, stopped in global routing)
  A 200 um east strip with the fence at 60% (members 69,869 um2 x 1.15 / 0.60, 673 um high at
  x = 1739.68 to 1939.68, y = 272.16 to 945.00 um). Global placement honours the group as a power
  domain and legalization honours the region. Two tool traps came first: with the SRAM halos in
  place global placement counted every placement blockage against the region's free area (fixed
  area 486,840 um2 in a region of 134,568) and diverged (GPL-0305), so the halos are lifted during
  global placement and put back before legalization; and the placement improver swapped 24 cells
  across the region's edge (DPL-0008), so it is not run. The placement passed the placed-design
  check, the fence at 58.1%. A global-route estimate of the placement with the flow's layer
  adjustments overflowed by 24. After the tree the flow's global routing did not converge: 21,326
  overflow after 25 rounds (18,062 vertical), most of it over the SRAM pair between the channels of
  bands 1 and 2 (x = 1200 to 1700 um), on nets of ``u_config``. The picture shows why: the
  configuration had left its place west of the column (run ``f2``) and spread over both channels,
  so its queue's nets crossed the SRAMs. The run was stopped.

``e300`` and ``e260`` (not judged)
  Strips of 300 and 260 um. Adoption at the floorplan then repeated its rounds and pulled 1,366
  configuration cells, which feed only the read-out, into the east fence. The fault was in the
  adoption, so these runs show nothing about the strip width. Adoption at the floorplan now takes
  top-level gates in one round.

``fa`` (commit 60789b1) and ``fb`` (stopped)
  The configuration gets a fence of its own against the column's west halo at the core's middle,
  400 um wide at 55%, and the east strip is 240 um at 55% (``fa``) or 200 um at 60% (``fb``). Both
  fences of ``fa`` came out of placement as diamonds with empty middles, their cells crowded at the
  edges (``place_fa.png``), and global routing after the tree overflowed by 26,562 after 15 rounds,
  most of it on FIFO nets that it pushed over the SRAM column. Both runs were stopped.

``fd`` (commit 5705293 for the legalization, stopped after global routing)
  Two causes of the diamonds were found by looking at each placement step in turn. Global
  placement in routability mode inflated the cells in each fence's middle, and without that mode
  (``GPL_ROUTABILITY_DRIVEN`` = 0) the fences left global placement evenly filled. The detailed
  placer then made the diamonds again: it packs a group's cells against its region's edges, and it
  keeps a region's rows from every other cell even when the group is empty. Every legalization now
  runs with the fences lifted, from a global placement that already honours them, and then puts the
  fences back. On ``fd`` that left 304 cells across an edge, which are moved to their side and
  legalized a second time with the fences in place, the cells within 30 um of the edges free and
  the rest locked. None stray after the second pass. With the fences filled evenly global routing
  converged: no overflow, against 243 after its fifth round (``place_fd.png``).

  At global route, on placement parasitics in function mode, setup is +0.258 ns at the slow corner
  (``u_readout/open_previous[4]``, the drop accounting) and the link clock's worst path, into the
  FIFO's output word, +2.96 ns. Hold is +0.125 ns slow and -0.036 ns fast before the ECO.

================================= ============== ============== ==============
Figure                            f2 (no fences) east           fd
================================= ============== ============== ==============
East fence, cells at placement    --             58.1%          52.2%
Global routing overflow, tree     0              21,326         0
Slow setup, global route (ns)     --             --             +0.258
================================= ============== ============== ==============

``final`` (commit 47e20c8, a clean ``make signoff``, stopped in the ECO)
  ``make signoff NUM_CORES=8`` in a fresh clone with an empty ``build/``. The flow reached GDS in
  3,253 s of stage time, and its stage databases from detailed placement on have the SHA-1 of
  ``fd``'s, which ran with 7 threads. The ECO then stopped in global routing (GRT-0232, congestion
  too high). Its antenna repair had put 13 diodes in, and the tool legalizes them inside, with the
  fences in place. That packed every fence's cells against its edges again as it legalized all 45,786
  cells. The same happened on ``fd``'s own ECO. Antenna repair now runs with the fences lifted
  (commit 122c190), and the ECO puts any cell that a diode pushes across an edge back on its side.

``final2`` (commit 122c190, a clean ``make signoff``, stopped in global routing)
  A fresh clone with the antenna repair wrapped to lift the fences in every stage. Placement and
  the tree gave ``fd``'s databases again (equal SHA-1). In the flow's global routing the repair put
  in 15 diodes, as it did on ``fd`` with the fences in place, but with the fences lifted one cell
  (``_209_``) was pushed across an edge and the stage's placement check stopped the run
  (DPL-0008, DPL-0033). From commit 3b5d04e the fences are lifted around antenna repair in the ECO
  only, and the flow's repair runs as it did on ``fd``.

``fd_ecob`` (the ECO of ``fd``, signed off)
  The ECO of commit 3b5d04e on ``fd``'s routed database, with 4 threads, except that a stop in its
  antenna repair after routing was not yet caught (none occurred). The ECO's own extraction read
  -0.495 ns of slow setup on three band 2 correlator endpoints and -0.110 ns of fast hold. Setup
  repair upsized three cells (+0.117 ns with the 0.10 ns margin) and hold repair left +0.049 ns,
  so no hold buffer round ran. After the full reroute the antenna repair put in 40 diodes and
  then one more, with no cell across a fence edge. The project's scripts pass on it: scan shift
  through all eight chains (8,388 flops), the four-state reset check, no off-list instance, hold
  buffers 3.44%, the clock report, and the placed-design check with the east fence at 62.5%.

  Sign-off (``build/signoff_fd_ecob``, then ``build/signoff_fd_ecob2`` with the corrected crossing
  list and pending list) meets setup and hold at every corner in both modes and every electrical
  limit, and passes DRC and LVS. One clock pin of 8,388 is over the slew limit. The first run also
  found an unlisted crossing: synthesis keeps one register for the top bit of the FIFO's binary
  and Gray write pointers, which are equal, so the synchronizer's entry now lists it.

==================================== ================= =================
Sign-off figure                      ``f2_eco``        ``fd_ecob``
==================================== ================= =================
Setup, slow, function mode           -0.974 ns (17)    +0.144 ns
Setup, typical / fast                +1.904 / +2.766   +1.918 / +2.769
Hold, slow / typical / fast          +0.142 / +0.100   +0.200 / +0.134
                                     / +0.011 ns       / +0.057 ns
Pins over slew or capacitance        21                0
Clock pins over 150 ps (typical)     14, 587.6 ps      1, 174.7 ps
Port register spread, core clock     --                0.223 ns slow
IR drop                              0.173%            0.148%
Power (typical, workload activity)   95.7 mW           96.8 mW
Hold buffers                         3.89%             3.44%
Cell area                            1,023,853 um2     1,029,576 um2
==================================== ================= =================

Clock groups (``make clock-report``, slow corner): the FIFO entries' spread fell from 0.30 to
0.41 ns in ``f2_eco`` to 0.03 to 0.09 ns, while their insertion rose from about 3.2 to about 4.4 ns
behind the deeper tree of the fenced FIFO. The core clock's own registers have a mean insertion of
3.51 ns (3.47 ns in ``f2_eco``), and sign-off's mean arrival at the port registers is 3.35 ns.

Timing agreement on ``fd_ecob`` (``scripts/timing_agree.py`` against ``build/signoff_fd_ecob``)
fails: the 20 worst setup endpoints differ by up to 0.267 ns at the slow corner and 0.160 ns at the
fast one, hold by 0.052 and 0.048 ns. The flow reads -0.029 ns where sign-off reads +0.144 ns. On
the same extraction with the flow platform's copy of the cell Liberty, which sign-off reads, the
flow gives +0.144 ns and its 20 worst endpoints agree within 0.093 ns, so the gap is the difference
between the two revisions of the cell views, and the flow is the pessimistic side.

``final3`` (commit 3b5d04e, a clean ``make signoff``, running when this was written)
  A fresh clone with an empty ``build/``, started at the commit that mends both antenna faults. It
  reached GDS, and its ECO read the same figures as that of ``fd_ecob`` at every report up to the
  detailed route (-0.495 ns and -0.110 ns before repair, +0.126 ns and -0.036 ns on the global
  routes after it). Its sign-off and the project's scripts had not run yet.

CI
  ``bash .ci/run`` passed 16 of 16 steps in a fresh clone of commit b82d119 with an empty HOME.

``fd_ecoc`` (the ECO of commit dcdbea6 on ``fd``)
  The one clock pin over the limit in ``fd_ecob`` belonged to a register that the tree had left on
  a branch net, ``clknet_4_14_0`` of band 2's correlator shadow clock, whose buffer drives four leaf
  buffers about 240 um away and this register beside them. The ECO now moves every register that
  shares a branch net with leaf buffers to the nearest of those leaves that stays within the fanout
  limit of 8. On ``fd`` that moved 16 registers, and the rest of the ECO ran as for ``fd_ecob``
  (extraction read the same -0.495 ns and -0.110 ns before repair, two antenna rounds after
  routing, no cell across a fence edge). A sign-off of slack, clocks and electrical checks
  (``build/signoff_fd_ecoc``) found no clock pin over 150 ps, setup +0.235 ns at the slow corner,
  hold +0.035 ns at the fast corner, and no electrical miss. The full sign-off with ``--record``
  (``build/signoff_fd_ecoc2``) ends SIGNOFF PASS with 29 checks passed: worst clock-pin slew
  146.5 ps, port registers within 0.306 ns, IR drop 0.149%, power 96.9 mW, DRC and LVS clean. The
  project's scripts pass on it too (scan shift, off-list, hold buffers 3.44%, clock report, placed
  check). It was made in the working checkout; no clean ``make signoff`` has run the clock step.

``fd_ecoc`` against the kit's Liberty (``build/signoff_kitlib_fd_ecoc``, then ``build/signoff_fd_ecoc3``)
  The sign-off command, given no ``[[corner]]`` or macro ``lib``, reads the flow platform's copies
  of the cell and SRAM Liberty, whose cell views are revision 0.1.3. The flow reads the kit's own
  files in ``$PDK_ROOT``, revision 0.1.4, and the two SRAM views differ as well. Commit 2cf0f98
  names the kit's files in ``signoff/acs_core.toml`` for every corner and for the SRAM, so that the
  flow and sign-off judge the same views.

  ``signoff run --only timing`` on ``fd_ecoc`` with those entries passes all eight timing checks:
  setup +0.067 ns at the slow corner (+0.235 ns with the platform's copies), hold +0.017 ns. The
  flow's own timing of the same database (``make extract-corners`` and ``make mode-timing``,
  function mode) against it, by ``scripts/timing_agree.py``:

  ====== ===================================== ====================================
  Corner Setup, 20 worst endpoints             Hold, 20 worst endpoints
  ====== ===================================== ====================================
  slow   0.026 ns apart (limit 0.150 ns), pass 0.000 ns apart, pass
  fast   0.029 ns apart, pass                  0.000 ns apart, pass
  ====== ===================================== ====================================

  The kit's views are the stricter: the worst slow setup path loses 0.168 ns against the
  platform's copies, and the fast hold margin 0.018 ns.
