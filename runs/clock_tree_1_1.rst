Core clock tree of release 1.1
==============================

Release 1.0 let the tree step build a binary tree below each clock gate and then balance every
group to the deepest one (``runs/clock_insertion.rst``). Release 1.1 builds the cells below the
gates itself (``flow/clock_gates.tcl``) and lets the tree step build only the tree above them, as the
specification's section Clock tree derives. Every trial took the placed database of run ``fd``,
whose stages are those of release 1.0, through the tree stage with ``make clock-trial`` (the trials
before it used a script of the same steps), and most of them on through global routing with repair
(``do-5_1_grt``). The figures are the project's clock report (``flow/clock_report.tcl``, slow corner,
late arrival, placement parasitics at the tree stage and global-route parasitics after it).

Trials
------

======= =================================================================================
Trial   Change
======= =================================================================================
``cg``  gate cells among their registers, cascaded shadow clones driving 5 registers each
``cg2`` a clone and leaf buffer per 8 shadow registers, repair of the enable nets' fanout,
        buffers 250 um apart in the tree step, root buffer moved to the pin
``cg3`` SRAM taps on the root net, lead target 0.85 ns
``cg4`` drivers and leaves placed on a register, not a middle inside a macro; the gated tree's
        own buffers kept out of the leaf mover; trunk rule and clock layers at global route
``cg6`` groups kept to one side of the SRAM column or one gap between its macros; the balance
``cg7`` groups halved above 150 um (leaf) and 400 um (driver); SRAM taps kept apart; tree nets
        over 8 loads split
``cg9`` cascaded clones under gate cells of their own; leaf mover before the balance; always
        enabled gates on ``scan_en``; hold repaired to 0.1 ns
======= =================================================================================

======================================== ======== ======== ======== ======== ========
Slow corner                              ``fd``   ``cg4``  ``cg6``  ``cg7``  ``cg9``
======================================== ======== ======== ======== ======== ========
Mean insertion, tree stage (ns)          3.917    2.203    2.245    2.272    2.408
Spread, tree stage (ns)                  1.267    0.459    0.347    0.463    0.224
Mean insertion, global route (ns)        3.983    1.592    1.636    1.639    1.779
Spread, global route (ns)                1.202    0.552    0.412    0.415    0.279
Setup WNS after global route (ns)        -0.59    +0.14    +0.20    --       +0.13
Hold buffers after global route          3,595    810      793      928      1,504
Delay buffers of the tree step           94       0        0        0        0
======================================== ======== ======== ======== ======== ========

Setup WNS is the flow's report after global
route's repair (``5_global_route.rpt``). The placement estimate of the 1,343 um root net reads
0.79 ns of slew, against 0.15 ns on the global routes, so the tree-stage insertion runs 0.6 ns above
the global-route figure in every gated trial.

Tool lines of ``cg9`` (``build/trial/cg9.log``)::

    acs clock gates: 476 registers without a gate under 13 always-enabled gate cells
    acs clock gates: 195 gate cells of the RTL's gates, 13 always enabled, 208 drivers, 1285 leaf buffers, 260 cascaded clones
    [INFO RSZ-0038] Inserted 145 buffers in 20 nets.
    [INFO CTS-0010]  Clock net "core_clk" has 208 sinks.
    [INFO CTS-0018]     Created 112 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 6.
    acs clock root: clkbuf_0_core_clk moved 1086.7 um to the core_clk pin
    acs clock root: clknet_0_link_clk split into 2 nets of at most 8 loads
    acs clock balance: target 2.331 ns, 279 buffers at 208 gate cells' inputs, group means 2.201 to 2.375 ns
    acs sram clock: band 0, 181 registers, tap on clknet_0_core_clk beside clkbuf_1_1_0_core_clk (611 um from the banks), lead 1.006 ns before adjustment
    acs sram clock: band 0, branch lead 0.889 ns at the slow corner

The tree step added no delay buffer (no ``CTS-0036`` line), since its ``-clk_nets`` list stops it at
the gate cells. The balance is ours and takes their place: 279 ``sg13g2_buf_2`` at 185 gate cells,
each 0.11 to 0.16 ns. It delays the gate cells of the band registers, the configuration, the FIFO
entries and the registers without a gate toward the gate cells of the cascaded shadow clones, whose
registers see one cell more. The clock report lists every chain with its delay.

What the trials showed
----------------------

The first trial (``cg``) gave shadow clones 5 registers each, and bisection by count put registers
150 um apart on one clone, with 0.62 ns of clock-pin slew. A clone and a leaf buffer per 8 shadow
registers (``cg2``) fixed that. The tree step put its root buffer in the middle of the sinks, 1,070
um from the pin, so the port's model driver drove 174 fF; the root buffer now sits at the pin.

``cg4`` still had 0.55 ns of spread at global route. The clock picture showed leaf and driver nets
across the bank pairs, and the latest registers were behind them. Keeping groups inside one region
of the SRAM column and delaying early gate cells (``cg6``) brought the spread to 0.41 ns. The
review of the plan (design review, section Clock tree review) and the first clean run ``r11a`` then
found five things: sparse groups with 690 um leaf nets and up to 258 ps of clock-pin slew, the SRAM
taps stacked on one another, 16 loads on the link clock's root, hold on two A_DIN pins, and one
antenna. ``cg7`` and ``cg9`` carry the fixes. Giving the cascaded clones gate cells of their own lets
the balance delay everything else by the cascade's delay, which halved the spread at global route
(0.279 ns) at the cost of 0.14 ns of mean insertion and 700 more hold buffers than ``cg7``.

First clean run ``r11a`` (commit 58188ea)
------------------------------------------

One ``make signoff NUM_CORES=8`` from a fresh clone. The flow ran in 54 minutes (detailed routing
13 minutes against 28 in release 1.0) and sign-off failed four checks:

- ``electrical``: ``clkbuf_0_link_clk/X`` drives 16 pins (limit 8)
- ``clocks``: clock-pin slew 180.64 ps at the typical corner on ``u_band3.drain_marks[2]`` and 7
  more pins (limit 150 ps)
- ``slack``: hold -0.107 ns slow on ``u_band1.u_integrator/real_low[6]`` to A_DIN[6] of bank 1, two
  endpoints
- ``antenna``: one net at a ratio of 262.96 (limit 200)

Its clock figures at sign-off were a mean insertion of 1.591 ns and a spread of 0.695 ns at the slow
corner, with setup +0.037 ns. Every other check passed, ``equiv`` among them with the cloned and
always-enabled gates. A second clean run of commit fa948c0 (``r11b``, the state of ``cg6``) was
stopped in detailed routing once the review had shown that it kept the link clock's fanout.

Clean run ``r11c`` (commit 7161d70)
-----------------------------------

One ``make signoff NUM_CORES=8`` from a fresh clone beside the locked limits, so that ``lock`` was
compared. Its placement equals run ``fd``'s (SHA-1 ``0ccff82b``), and its tree stage printed the same
balance and SRAM lines as ``cg9``. The flow with the ECO took 97 minutes next to other runs.
Sign-off passed 28 checks, ``lock`` among them, and failed one item of ``electrical``:

- capacitance at the slow corner, ``u_band0.u_integrator/g_bank[0].u_sram/u_macro/A_DOUT[20]``:
  64.36 fF against the macro's 64 fF, in both modes

The net runs from the bank to one ``sg13g2_nand2_1`` of the capture logic, with the diode that
global routing puts beside every SRAM pin. The ECO had added nothing to it. The ECO routes every net
again, and that route came out longer. Commit 84e8202 therefore limits the SRAM outputs to 48 fF in
the ECO's session before its ``repair_design``, which keeps its 30% margin on top.

The other steps of ``make signoff`` passed: scan shift through 8 chains, the four-state reset check,
no off-list instance, and 1,636 hold buffers (1.57% of cell area).

====================================== ================================ ================================
Sign-off figure, slow corner           ``release`` (1.0, 2cf0f98)        ``r11c`` (7161d70)
====================================== ================================ ================================
``core_clk`` mean insertion            3.346 ns                         1.761 ns
``core_clk`` register spread           0.955 ns                         0.345 ns
Mean insertion, typical and fast       2.104 and 1.413 ns               1.158 and 0.817 ns
``link_clk`` mean insertion            0.655 ns                         0.597 ns
Port register spread                   0.305 ns                         0.146 ns
Clock-pin slew, typical                147.4 ps                         74.4 ps
Setup, function mode                   +0.067 ns                        +0.208 ns
Hold, function mode, fast              +0.017 ns                        +0.077 ns
Clock network power (typical)          37.1 mW                          18.7 mW
Total power (typical, estimate)        98.0 mW                          79.0 mW
Cell area                              1,029,683 um2                    961,690 um2
IR drop                                0.152%                           0.127%
====================================== ================================ ================================

The clock picture of ``r11c2`` (``runs/clock_r11c2.png``, ``make clock-picture``) shows the routed
clock nets coloured by gate group. The trunk crosses the SRAM column on Metal4 and Metal5, and no
leaf or driver net crosses a bank.

.. image:: clock_r11c2.png

The SRAM output load after the ECO
----------------------------------

Commit 84e8202 limited the SRAM outputs to 48 fF in the ECO's session before its ``repair_design``.
Its clean run ``r11d`` was stopped in the ECO once the ECO's log showed the same repair as in
``r11c`` (23 capacitance violations, 78 buffers, 270 cells changed): before the ECO routes again the
net of ``A_DOUT[20]`` is short, and only the new route is long. Commit 0c78d40 therefore runs the ECO
a second time on the first round's result (variant ``base_eco2``), which extracts the new routes.
On the database of ``r11c`` (``make eco ECO_SOURCE=base_eco ECO_VARIANT=base_eco2``, run ``r11c2``)
the second round found 11 capacitance violations with the SRAM outputs at 48 fF less its 30%
margin, inserted 17 buffers in 41 nets, and changed 42 cells and 100 nets before routing every net
again.

Second ECO round ``r11c2`` (commit 0c78d40 on ``r11c``)
-------------------------------------------------------

In the clone of ``r11c``, after ``git pull`` to commit 0c78d40:

1. ``make eco ECO_SOURCE=base_eco ECO_VARIANT=base_eco2 NUM_CORES=8``: 11 capacitance violations
   repaired with 17 buffers, 42 cells and 100 nets changed, every net routed again, two antenna
   rounds (9 diodes), no cell across a fence edge
2. the steps of ``make signoff`` after ``signoff-gds``, on ``base_eco2``, with the sign-off of
   ``r11c`` moved aside: all eight passed
3. ``signoff run signoff/acs_core.toml --release``: SIGNOFF PASS, 30 checks passed, its ``record``
   check finding the figures equal to those of step 2
4. ``make views NUM_CORES=4`` (7 steps passed) and ``make view-timing`` (passed, 247 checks within
   0.5 ns)

Sign-off gave SIGNOFF PASS with 29 checks passed, ``lock`` compared, and wrote
``runs/signoff.csv``. The other steps: scan shift through 8 chains, the four-state reset check, no
off-list instance in the netlists, database or GDS, 1,655 hold buffers (1.59% of cell area), the
clock reports, the floorplan and scan target check, and the flow's timing within 0.018 ns of
sign-off's on the 20 worst endpoints (limit 0.150 ns).

================================== ================================ ================================
Sign-off figure                    ``release`` (1.0, 2cf0f98)        ``r11c2`` (1.1, 0c78d40 on r11c)
================================== ================================ ================================
``core_clk`` mean insertion        3.346 ns slow, 1.413 ns fast     1.759 ns slow, 0.817 ns fast
``core_clk`` register spread       0.955 ns                         0.340 ns
Setup, function mode               +0.067 ns slow                   +0.120 ns slow
Hold, function mode                +0.017 ns fast                   +0.093 ns fast
Clock-pin slew, typical            147.4 ps                         75.7 ps
Port register spread               0.305 ns                         0.146 ns
Clock network power (typical)      37.1 mW                          18.7 mW
Total power (typical, estimate)    98.0 mW                          79.0 mW
Hold buffers                       3.44%                            1.59%
Cell area                          1,029,683 um2                    962,151 um2
IR drop                            0.152%                           0.128%
================================== ================================ ================================

Slow setup is +0.120 ns against +0.208 ns in ``r11c``. The worst path now runs inside band 1's
correlator (``drain_step[1]`` to ``group_candidates[34]``), away from the SRAM outputs, so the loss
comes from the new routes rather than the new buffers; the path was not read further. The clean
run ``release11`` below repeated the flow of ``r11c`` and both ECO rounds from a fresh clone.

Release run ``release11`` (commit 1ea8946)
------------------------------------------

Release 1.1 was built in a fresh clone of commit 1ea8946 beside the locked limits, with an empty
``build/``:

1. ``make signoff NUM_CORES=8``: synthesis to GDS, both ECO rounds (``base_eco``, ``base_eco2``),
   ``signoff run`` with ``--record`` and the project's eight other steps. All nine steps passed. The
   flow with both ECO rounds took 6,247 s and sign-off 1,410 s, of which DRC took 1,406 s.
2. ``signoff run signoff/acs_core.toml --release``: SIGNOFF PASS, 30 checks passed, ``lock`` and
   ``record`` among them
3. ``make views NUM_CORES=4`` (7 steps passed) and ``make view-timing`` (passed, 247 checks within
   0.5 ns)
4. ``scripts/antenna_strict.py`` of commit 41d072a on the final GDS (the step
   ``signoff-antenna-strict`` that ``make signoff`` runs from that commit on): 0 violations in 31 rule
   categories

Sign-off gave SIGNOFF PASS with 29 checks passed, ``lock`` compared, and wrote ``runs/signoff.csv``
equal to the committed one. The check summaries of every step are in ``runs/release11_checks.txt``. The first ECO round found the same 23 capacitance violations as
``r11c`` and the second the same 11 as ``r11c2``. The databases equal those of ``r11c`` and
``r11c2`` (first ten hexadecimal digits of the SHA-1):

========================= ============== =========================
Database                  ``release11``  Earlier run with the same
========================= ============== =========================
``base/3_place.odb``      ``0ccff82b59`` ``fd``, ``r11c``
``base/4_cts.odb``        ``bb3530b1eb`` ``r11c``
``base/5_2_route.odb``    ``8357e3949b`` ``r11c``
``base/6_final.odb``      ``8b0c1ce02d`` ``r11c``
``base_eco/6_final.odb``  ``477147e281`` ``r11c``
``base_eco2/6_final.odb`` ``965f77681d`` ``r11c2``
========================= ============== =========================

``base/5_1_grt.odb`` is 112 bytes shorter than that of ``r11c`` (and that of the stopped run ``r11d``
192 bytes), while the route guides and the routed database after it are equal in all three. The
difference was not traced. The final GDS equals that
of ``r11c2`` in every record but the library and structure dates, the SPEF views in every line but
``*DATE``, and the Liberty views, LEF, netlists and SDC views are equal as files. Sign-off's
timing reports (``sta.tsv`` of each corner in function mode) differ only in the paths of the clone. Every
figure of ``r11c2`` above is therefore also the figure of ``release11``. The layout and clock
pictures drawn again from the final database of ``release11`` (``make unit-picture``, ``make
clock-picture``) are equal as files to ``runs/layout_units.png`` and ``runs/clock_r11c2.png``.

The worst setup path (``runs/release11_worst_setup.txt``, +0.120 ns slow) runs inside band 1's
correlator as in ``r11c2``. The worst hold path (``runs/release11_worst_hold.txt``, +0.093 ns fast)
runs from a lag sum of band 2's correlator to the scan input of its shadow register, which sits
behind the cascaded shadow gate; the worst A_DIN has 0.098 ns at the fast corner and is the worst
hold path at the slow (0.151 ns) and typical (0.124 ns) corners. Global routing ended without
overflow, at 49.7% usage on Metal2 and 49.1% on Metal3 (``runs/release11_congestion.txt``).

The other steps: scan shift through 8 chains (8,388 flops, 12 patterns), the four-state reset
check, no off-list instance in the netlists, database or GDS, 1,655 hold buffers (1.59% of cell
area), the clock reports, the floorplan and scan target check, and the flow's timing within
0.018 ns of sign-off's on the 20 worst endpoints (limit 0.150 ns).

Parasitics read by the flow's own timing
----------------------------------------

The clock report of ``release11``, with the estimates from global routes that ``make signoff`` gave it
until then, read the fast A_DIN hold of band 0's bank 0 as 0.063 ns, where sign-off has at least
0.098 ns on every A_DIN. It printed 30 lines of EST-0026 (pins without a route), since the ECO routes
nets again without global routes. Given the flow's own extraction, the report printed 440 lines of
STA-1650 at each corner, for example:

.. code-block:: text

   [WARNING STA-1650] .../spef_base_eco2_6_final_slow.spef line 207299, net
   u_config/u_config/g_register\[3\].u_staged_gate.u_cell_balance_1_clk18920 not found.

The flat names of the database contain ``/``, and ``write_spef`` names ``/`` as the divider, so the
database network splits such a name into a hierarchy. Most names are still found, but the 440 nets
that ``insert_buffer`` named for the balance buffers are not, and they were timed without wires
(87 unannotated and 18 partly annotated drivers). Sign-off writes ``|`` as the divider and reads its
files with that divider set. Commit d52d746 does the same in the flow's extraction for reports and
views (``flow/extract_db.tcl``, ``flow/read_parasitics.tcl``), and the clock step of ``make signoff``
now reads that extraction. Run on the database of ``release11`` in its clone:

======================================== ================================ ================================
Figure                                   Before (commit 1ea8946)          After (commit d52d746)
======================================== ================================ ================================
Nets not found, each corner              440                              0
Flow against sign-off, 20 worst, slow    setup 0.002 ns, hold 0.001 ns    setup 0.002 ns, hold 0.000 ns
Flow against sign-off, 20 worst, fast    setup 0.018 ns, hold 0.012 ns    setup 0.018 ns, hold 0.000 ns
Clock report, worst A_DIN hold, fast     0.063 ns (global-route estimate) 0.098 ns (sign-off 0.098 ns)
Clock report, register spread, slow      0.279 ns (global-route estimate) 0.362 ns
``make views``, ``make view-timing``     7 steps, PASS                    7 steps, PASS
======================================== ================================ ================================

The Liberty views have the same 170 arcs, whose values moved by at most 3.4 ps, and some arcs came
out in another order. The SDC views name another reference register, since the arrivals moved, with
the same delays. The residuals of ``make view-timing`` did not change. The SPEF views differ in the
divider of their header only. OpenSTA with ``acs_core.v`` reads them with no net missing, and so it
did with ``/``.

The ECO still reads its own extraction with ``/`` (``flow/eco.tcl``), so its repairs of release 1.1
timed the 440 balance nets without wires. Changing that changes the ECO's result and therefore the
release database, so it is left to the next release and listed as open. The balance nets are short
(the buffers sit at their gate cells), and sign-off, which reads every net, passed.

Clean run ``release11b`` (commit 95e6c81)
-----------------------------------------

One ``make signoff NUM_CORES=8`` from a fresh clone of commit 95e6c81, which adds the stricter
antenna step and the parasitics fix, beside the locked limits. The flow with both ECO rounds took
6,333 s and gave the databases of ``release11`` again: ``base/3_place.odb`` ``0ccff82b59``,
``base/4_cts.odb`` ``bb3530b1eb``, ``base/5_2_route.odb`` ``8357e3949b``, ``base/6_final.odb``
``8b0c1ce02d``, ``base_eco/6_final.odb`` ``477147e281`` and ``base_eco2/6_final.odb``
``965f77681d``. So the ECO gives the same result with the changed ``flow/extract_corners.tcl``.
Sign-off gave SIGNOFF PASS with 29 checks passed, ``lock`` compared, and wrote ``runs/signoff.csv``
equal to the committed one. The next eight steps passed: scan shift, the four-state reset check, no
off-list instance, hold buffers, the clock reports (on the flow's extraction, no STA-1650 line), the
floorplan and scan target check, and the flow's timing within 0.018 ns setup and 0.000 ns hold of
sign-off's. The stricter antenna step, the tenth, found 0 violations in 31 rule categories in
587 s. ``signoff run --release`` and ``make views`` were not run on this clone.
