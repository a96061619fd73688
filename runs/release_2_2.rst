Release 2.2 runs (rel22a, rel22b, rel23a)
=========================================

Release 2.2 mends one fault of release 2.1 (design review, row I1). Full pairs were not always read
out in the order in which they became full: once a pair had been read, freed and taken again while
the other pair stayed full, ``older_pair`` still named the reused pair, so its later record went
out first. The bench cases are in ``pair_order_2_2.rst`` and the mutant draws in
``mutants_2_2.rst``.

Why the RTL changed after sign-off
----------------------------------

The fault is in the RTL: ``older_pair`` in ``acs_sequencer`` was written only when the other pair
was not full. The mend (commit 8fdc371) writes it at every turn to full, to the other pair if that
one is full. In gates this is a new term in the D logic of one flop. A metal-only change from the
spares would have needed that logic drawn by hand and an equivalence proof of the hand netlist
against the RTL. A new layout from the RTL with release 2.1's flow is rebuilt by ``make`` and
signed off in the same way, so the block was laid out again, as for release 2.1. The pins, their
order and the outline stay release 1.2's, which the ``frozen`` items confirm.

First run ``rel22a``
--------------------

``rel22a`` was ``make signoff NUM_CORES=8`` in a fresh clone of commit 8fdc371, the RTL mend with
release 2.1's bench, flow and scripts. Its ``build/`` was a new folder holding only a copy of
``rel21b``'s ``build/release_1_2`` (release 1.2 built from commit c0bfffb, SHA-1 f1cda5a2), which
the step ``release-1-2`` keeps when that commit's final database is there. The step
``signoff-gds`` took 8,176 s: the base flow to GDS in about an hour, with zero overflow at global
route and setup repaired from -0.422 to +0.103 ns there, then the two ECO rounds. The second round
put a hold buffer before the loads of 69 input ports, against 9 in release 2.1, since its view of the
ports read their hold at 0.17 to 0.23 ns.

Sign-off passed, and so did ten of the eleven project steps and the timing agreement:

::

   SIGNOFF PASS acs_core: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.34042 hold_slack_ns=0.13111 ...
   timing_agree: setup: 20 worst endpoints, largest difference 0.000 ns, limit 0.150 ns
   timing_agree: hold: 20 worst endpoints, largest difference 0.000 ns, limit 0.150 ns
   antenna_strict: FAIL 8 violations in 31 rule categories, .../base_eco2/6_final.gds

The eight violations are one gate, counted at each layer from Metal4 up: the input of the clock
balance buffer ``u_band0.u_band_gate.u_cell_c10_balance_120261`` on the leaf net
``clknet_5_8__leaf_core_clk``, with a cumulative Metal1 to Metal4 ratio of 200.6 against 200
(Metal4 alone 198.5). The second ECO round routes every clock net with a non-default rule again,
124 of them here, and this one took a long Metal4 segment with no diode below it. The kit's deck,
sign-off's ``antenna`` check and the flow's own check pass it, as for the gate of release 2.0.

The fix is a diode list for the second round (``flow/eco2_diodes.txt``, commit 278ab7e), with this
pin. The round's diodes take the next free number, since the first round's diode already holds
``eco_antenna_diode_1``.

The run's first ECO round started from the base flow's database (SHA-1 2c7f6eb8) and gave
acaa3b85. Its view read setup +0.491 ns and hold 0.049 ns at the start and, on estimates,
+0.093 ns and 0.088 ns after repair.

Second round with its diode
---------------------------

In the same clone, brought forward to commit 278ab7e, the second round ran again by hand as
``make eco ECO_SOURCE=base_eco ECO_VARIANT=base_eco2d`` with the settings of ``ECO2_SETTINGS`` and 8
threads (about 25 min with the GDS). It put the diode ``eco_antenna_diode_2`` beside the buffer's
input, routed 123 nets with a non-default rule again, and gave the same 69 port buffers as before.
``make signoff-both signoff-timing-agree SIGNED_VARIANT=base_eco2d`` then signed the variant off
with the bench of the release:

=========================================== ==============================================
Item                                        Result (``rel22a``, variant ``base_eco2d``)
=========================================== ==============================================
``signoff run`` (with ``--record``)         SIGNOFF PASS, 30 checks, ``lock`` compared,
                                            ``frozen`` 4 of 4, ``goals`` 8 of 8
Project steps                               11 of 11, the stricter antenna deck with 0
                                            violations in 31 rule categories among them
``signoff-timing-agree``                    pass, largest difference 0.000 ns at both corners
``make views``, ``make view-timing``        7 of 7; 508 checks, none beyond 20 ps optimistic
(``VIEWS_VARIANT=base_eco2d``)              or 100 ps pessimistic
``signoff run ... --release``               SIGNOFF PASS, 31 checks, ``record`` 19 of 19; the
                                            kit's extra DRC rules were left out (over 10,000
                                            cells)
=========================================== ==============================================

``release22_checks.txt`` holds the summaries, and ``release22_worst_setup.txt`` and
``release22_worst_hold.txt`` the worst paths. The database's SHA-1 is 88682dc7.

========================================= ======================== ========================
Figure (sign-off, slow unless stated)     Release 2.1 (base_eco2t) Release 2.2 (base_eco2d)
========================================= ======================== ========================
Setup, function mode                      +0.149 ns                +0.343 ns
Hold, fast corner                         +0.111 ns                +0.131 ns
Setup typical, fast; shift mode           +1.772, +2.673; +4.059   +1.846, +2.654; +3.786
``core_clk`` insertion, register spread   1.802 ns, 0.488 ns       1.763 ns, 0.481 ns
Port skew, ``core_clk``                   0.256 ns                 0.193 ns
Clock-pin slew (typical)                  72.6 ps                  73.6 ps
Power, clock power (typical)              80.6 mW, 18.8 mW         80.7 mW, 19.1 mW
Cell area                                 1,032,316 um2            1,033,753 um2
Logic cells, synthesis                    37,456, 39,139           37,428, 39,106
Hold buffers                              6,411 (5.72%)            6,412 (5.71%)
IR drop                                   0.112%                   0.151%
Wire length                               2.87 m                   2.94 m
========================================= ======================== ========================

The worst setup path is still the one into ``u_band3.drain_marks[1]``, now from ``west_packet``,
with +0.343 ns. The worst hold path runs from ``imaginary_low[8]`` of band 2's integrator into the
data input of its bank 1 SRAM (+0.131 ns). The flow's clock report reads 1.651 to 2.164 ns (0.513
ns) on late arrivals at the slow corner. The spares kept their cells and places: reach 123.7 um,
reserve 282 spares with 107 AND2 or NAND2 and 24 flip-flops. In ``spare_pins_2_2.txt``, 61 of the
74 groups with a spare flip-flop have a free clock leaf within 150 um and 23 a free ungated leaf.

Before the release figures, the bench and mutant checks ran on commit 07d24a6 with the release's RTL
and bench (``mutants_2_2.rst``). CI (``bash .ci/run`` in a fresh clone of commit 5d9d654 with an empty
HOME) passed 53 of 53 steps in about 19 minutes, with the new proof ``read-high-stuck`` and its case,
and again on commit a34f856, the release with its records, in about 26 minutes.

Clean run ``rel23a``
--------------------

``rel22a`` was not a single ``make signoff`` of the release commit, since its second round ran again
by hand. So ``rel23a`` was ``make signoff NUM_CORES=8`` in a fresh clone of commit 8d7f81c, the
release with its records, whose build files are those of 278ab7e. Its ``build/`` was an empty
folder, so the step ``release-1-2`` built release 1.2 from its commit beside the flow. Both builds ran
side by side on 16 threads in all, which slowed each of them:

::

   step signoff-gds: PASS (10183 s, log build/signoff_steps_builds/signoff-gds.log)
   step release-1-2: PASS (10451 s, log build/signoff_steps_builds/release-1-2.log)
   step signoff-both: PASS (2236 s, log build/signoff_steps/signoff-both.log)
   step signoff-timing-agree: PASS (148 s, log build/signoff_steps/signoff-timing-agree.log)
   3 passed, 0 failed
   SIGNOFF PASS acs_core: 30 passed; not applicable: rebuilt, levels, faults, record
   antenna_strict: PASS, 0 violations in 31 rule categories, .../base_eco2/6_final.gds

The base flow had zero overflow at global route. Every database came out equal to the earlier
runs', by SHA-1:

=============================== ============ =====================================
Database                        SHA-1        Equal to
=============================== ============ =====================================
``base/6_final.odb``            2c7f6eb8     ``rel22a``, ``rel22b``
``base_eco/6_final.odb``        acaa3b85     ``rel22a``
``base_eco2/6_final.odb``       88682dc7     ``rel22a``'s variant ``base_eco2d``
release 1.2, ``status_clear``   f1cda5a2     ``rel21b``'s ``build/release_1_2``
=============================== ============ =====================================

The GDS files have the same size and differ in 1,488 bytes from ``base_eco2d``'s, where the records
carry dates. KLayout's ``LayoutDiff`` finds the two layouts equal (185 cells each).
Sign-off's timing tables (``sta.tsv``, function mode, three corners) equal ``base_eco2d``'s except
for the paths of the constraint files, and ``runs/signoff.csv`` was written with the same values, so
every figure of the table above and the worst paths in ``release22_worst_*.txt`` hold for ``rel23a``.
The flow's clock report also equals ``base_eco2d``'s. ``rel23a_checks.txt`` holds the run's
summaries.

On the same database, ``signoff run signoff/acs_core.toml -D variant=base_eco2 --release`` gave
SIGNOFF PASS with 31 checks (``record`` 19 of 19; the kit's extra DRC rules were left out, as for a
release of over 10,000 cells), and ``make views`` passed 7 of 7 and ``make view-timing`` 508 checks,
none beyond 20 ps optimistic or 100 ps pessimistic.

CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed 53 of 53 steps on commit 40ed22a,
which changes two sentences of the specification, and on ef31c61, the release with ``rel23a``'s
records, in 23 to 25 minutes each.

Not checked
-----------

Until ``rel23a``, no uninterrupted ``make signoff`` of the release had run. A clean ``make
signoff`` of 278ab7e (``rel22b``) rebuilt the base flow's database with ``rel22a``'s SHA-1 and was
stopped before the ECO rounds, to free the cores for the release checks.

Until commit 40ed22a the specification did not say at which cycle a link reset frees the pair in
read-out. The bench's link reset case relies on the RTL's timing, the third core cycle after
``link_rst_n`` falls, which the specification now gives. The
reference model takes a full pair for read-out while replies wait, which the RTL does not, so its
estimate of the release of a pair comes early in the new segments. The ECO session still reads the
constraints before its parasitics. The typical Liberty views, shift mode and crosstalk are not
compared with flat timing. The reference model's two differences from the RTL in design review H4
are not exercised by any bench run.
