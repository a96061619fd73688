Release 2.1 runs (rel21a, rel21b)
=================================

Release 2.1 mends three faults of release 2.0 in the read-out and the crossing FIFO (design review,
rows H1 to H3). A pair was held by replies queued behind its last record, so the next integration
could be dropped under a stall of about 1 us. ``LINK_DROPS`` counted records of a cut pair that had
been delivered in full. The link reset's immediate clear of the east output register reached the
read pointer's D pins, so a reset falling at a link edge could leave the pointer at a mixed value.
The bench cases are in ``readout_faults_2_1.rst`` and the reset checks in ``reset_capture_2_1.rst``.

Why the RTL changed after the freeze
------------------------------------

All three faults are in the RTL, and none can be mended below it. The mends change the pair
release condition, the ``LINK_DROPS`` addition (the records of the pair not yet begun, from
``bands_left``, and the open records kept through the link reset) and the FIFO's read side (a new
flop ``taken`` and an adder in front of the head and second-word select). A metal-only change with
the spare cells would have needed these gates drawn by hand from the spares and an equivalence proof
of the hand netlist against the RTL. A new layout from the RTL with release 2.0's flow is rebuilt by
``make`` and signed off in the same way, so the block was laid out again. The pins, their order and
the outline stay release 1.2's, which the ``frozen`` items confirm.

First run ``rel21a``
--------------------

``rel21a`` was ``make signoff NUM_CORES=8`` in a fresh clone of commit 95e3de2, the RTL mend alone,
before the bench followed the new ``LINK_DROPS`` count. Its builds took 8,104 s (release 1.2 from
commit c0bfffb) and 5,907 s (release 2.1 to GDS with one ECO round). Sign-off failed as expected on
the bench, coverage, mutants and gate-level simulation, all from the old ``test=reset_link``
expectation, and on two timing items. Every other check passed, ``frozen`` 4 of 4, ``drc`` and
``lvs`` among them, and so did eight of the nine project steps, the stricter antenna deck with 0
violations among them.

::

   fail setup/func/slow_1p08V_125C: -0.094624 ns (at least 0), west_valid to u_band3.drain_marks[1]$_DFF_PN0_/D; 2 of 17826 endpoints miss, by 0.1401 ns in all
   fail hold_slack_func_fast_1p32V_m40C_ns: 0.053699 (at least 0.083)
   timing_agree: setup: 20 worst endpoints, largest difference 0.273 ns, limit 0.150 ns

The setup misses run from ``west_valid`` through the sequencer to ``drain_marks[1]`` of bands 2
and 3, 240 um and 470 um away, through an ``inv_2`` driving 228 fF at 0.72 ns of slew and a
``buf_4`` driving 202 fF. The ECO had seen -0.759 ns there, resized four cells and estimated
+0.239 ns, but the route of the touched nets left the path 0.33 ns slower than that estimate. The
hold misses are the scan inputs ``scan_in[1]``, ``scan_in[5]`` and ``scan_in[4]`` into scan data
pins in function mode (0.054 to 0.078 ns), which the ECO session read at 0.19 to 0.21 ns on the
same database.

Port budgets in the flow's sessions
-----------------------------------

The timing agreement showed why the flow and sign-off disagree on ports. The constraints take as
the port budgets' reference the register nearest the mean clock arrival, measured when they are
read. ``flow/mode_timing.tcl`` and ``flow/eco.tcl`` read them before the parasitics, so the choice
was made on arrivals without wires. On ``rel21a``'s database the flow's reference arrived at
2.192 ns at the slow corner and sign-off's at 1.919 ns, and every port path was 0.27 ns (slow) and
0.16 ns (fast) worse in setup and better in hold than sign-off's. With the constraints read after
the parasitics, the flow's 20 worst endpoints equal sign-off's at both corners on that database
(largest difference 0.000 ns, commit 86cd685). In release 2.0 the same order happened to choose a
register close to sign-off's, and the agreement passed at 0.067 ns.

The timing report was mended. The ECO session still reads the constraints first, so its view of the
ports is off in the same way. This release leaves it so, since the second ECO round below was tried
and signed off with it, and it is an open item.

Second ECO round
----------------

The second round (``ECO2_SETTINGS`` in ``flow/flow.mk``, commit 0c1051c) runs the same ECO script on
the first round's routed database, whose extraction holds no estimate. It repairs setup with the
usual 0.1 ns margin and hold to 0.13 ns, and gives each input port whose hold is under 0.25 ns in
its own view a buffer in front of its loads, one a round, where setup keeps 0.25 ns. It adds no
diode.

Three tries came first, all on ``rel21a``'s first-round database. The round without the port
margin (variant ``base_eco2``, hold to 0.13 ns) mended setup, +0.138 ns at sign-off's slow corner,
but left hold at 0.060 ns on ``scan_in[1]``, since its own view put the scan inputs above 0.13 ns.
A first port loop took each port's slack from a path end and stopped OpenROAD with a crash in
``get_property``, and the next one, on the pins' slack properties, put buffers on the clock ports
too and was stopped. Clock ports are now left out by their nets' signal type.

The round ran by hand as ``make eco ECO_SOURCE=base_eco ECO_VARIANT=base_eco2t`` with the settings
of ``ECO2_SETTINGS`` in ``rel21a``'s clone, from the first round's database of ``rel21a``, with 8
threads (28 min with the GDS). It changed 23 cells and routed 163 nets again, 122 of them clock nets
with their non-default rule, and its antenna repair added one diode. Its own view read:

::

   worst slack max -0.368      (start, the drain_marks paths, port reference 0.27 ns late)
   acs eco: port hold round 1, buffer before the loads of scan_in[1] (hold 0.200, setup 2.062 ns)
   acs eco: port hold round 1, buffer before the loads of scan_in[4] (hold 0.207, setup 2.170 ns)
   acs eco: port hold round 1, buffer before the loads of scan_in[5] (hold 0.192, setup 2.325 ns)
   worst slack max 0.445       (after repair, on estimates)
   worst slack min 0.091

Nine port buffers went in: two each on ``scan_in[1]`` and ``scan_in[5]``, one each on
``scan_in[4]`` and ``scan_in[7]``, and three on ``east_spec_ready``.

The clone was then brought forward to commit 86cd685, whose flow scripts give the same second round,
and ``make signoff-both signoff-timing-agree SIGNED_VARIANT=base_eco2t`` signed the variant off
with the bench of the mended RTL:

=========================================== ==============================================
Item                                        Result (``rel21a``, variant ``base_eco2t``)
=========================================== ==============================================
``signoff run`` (with ``--record``)         SIGNOFF PASS, 30 checks, ``lock`` compared,
                                            ``frozen`` 4 of 4, ``goals`` 8 of 8
Project steps                               11 of 11, the stricter antenna deck with 0
                                            violations in 31 rule categories among them
``signoff-timing-agree``                    pass, largest difference 0.000 ns at both corners
``make views``, ``make view-timing``        7 of 7; 508 checks, none beyond 20 ps optimistic
(``VIEWS_VARIANT=base_eco2t``)              or 100 ps pessimistic
``signoff run ... --release``               SIGNOFF PASS, 31 checks, ``record`` 19 of 19; the
                                            kit's extra DRC rules were left out (over 10,000
                                            cells)
=========================================== ==============================================

``release21_checks.txt`` holds the summaries, and ``release21_worst_setup.txt`` and
``release21_worst_hold.txt`` the worst paths.

========================================= ======================== ========================
Figure (sign-off, slow unless stated)     Release 2.0 (rel20g)     Release 2.1 (base_eco2t)
========================================= ======================== ========================
Setup, function mode                      +0.157 ns                +0.149 ns
Hold, fast corner                         +0.095 ns                +0.111 ns
Setup typical, fast; shift mode           +1.761, +2.637; +4.083   +1.772, +2.673; +4.059
``core_clk`` insertion, register spread   1.767 ns, 0.374 ns       1.802 ns, 0.488 ns
Port skew, ``core_clk``                   0.182 ns                 0.256 ns
Clock-pin slew (typical)                  76.2 ps                  72.6 ps
Power, clock power (typical)              80.3 mW, 18.7 mW         80.6 mW, 18.8 mW
Cell area                                 1,030,951 um2            1,032,316 um2
Logic cells, synthesis                    37,433, 39,118           37,456, 39,139
Hold buffers                              6,204 (5.54%)            6,411 (5.72%)
IR drop                                   0.125%                   0.112%
Wire length                               2.84 m                   2.87 m
========================================= ======================== ========================

The worst setup path is still the one from ``west_valid`` into ``u_band3.drain_marks[1]``, now with
+0.149 ns, and the worst hold path runs from ``scan_in[4]`` into a FIFO entry's scan data pin
(+0.111 ns). The register spread grew from 0.374 to 0.488 ns, inside the 0.5 ns of the clock tree's
target, and the flow's clock report reads 1.736 to 2.257 ns (0.521 ns) on late arrivals.

Bench after the release figures
-------------------------------

The bench then gained a case for a start tag on a frame's last word, which catches seed 3 mutant
108 (commit 88e37c6, ``mutants_2_1.rst``). No file that the layout is built from changed. With
``rel21a``'s clone at commit 78418a1, ``signoff run signoff/acs_core.toml -D variant=base_eco2t
--out build/signoff_bench21`` gave SIGNOFF PASS, 31 checks, with ``lock``, ``frozen`` and the
record of ``runs/signoff.csv`` compared (19 of 19), bench 16 of 16, gate-level simulation 24 of 24,
and mutants 30 of 30 and 19 of 20.

Release run ``rel21b``
----------------------

``rel21b`` is ``make signoff NUM_CORES=8`` in a fresh clone of commit 86cd685 with an empty
``build/``, to confirm the release from the committed files alone. Its step ``signoff-gds`` took
9,025 s, and its databases equal ``rel21a``'s at each stage: base c3381eac, first ECO round
9e9cf3f9 and second ECO round 754f16c1, the signed-off ``base_eco2t``. Its step ``release-1-2``
took 9,398 s and gave release 1.2's SHA-1 (f1cda5a2). All three steps of ``make signoff`` passed:
SIGNOFF PASS with 30 checks, ``lock`` compared, ``frozen`` 4 of 4 and ``goals`` 8 of 8, all eleven
project steps (the stricter antenna deck 0 violations), and the timing agreement at 0.000 ns at both
corners. Sign-off and steps took 1,823 s and the agreement 130 s. It wrote ``runs/signoff.csv``
unchanged. Its figures equal ``rel21a``'s, so the release is confirmed by one uninterrupted run.

Documents
---------

Seven rules of the specification and the interface description were written down (design review,
row H4), and the ``LINK_DROPS`` and pair-release sentences follow the mended RTL. Each was checked
in the RTL and with a directed simulation of ``acs_core`` at its ports, on release 2.0's RTL and on
the mended one, with a probe bench that was not kept in the repository. One result differed from
the wording that was asked for: a write in the word of an automatic start does not keep the setting
in force. With ``BAND_ENABLE`` written 924 words before the start and ``THRESH_I0`` in the start
word, the start took the enable and kept ``THRESH_I0`` at 0x040 until the next start, because
``since_write`` is reset only at the edge that ends the write's word. The specification now says
that a write in word ``s`` waits for a later start. The reference model keeps the old setting in
that case, and it makes a pair full at the last drained frame's drain end when the last frame was
discarded, where the RTL takes the end the discarded frame's drain would have had (up to 56 cycles
later). Neither is exercised by a bench run.

The returned read pointer is one link cycle later than in release 2.0. With the link reset held
for 80 ns, the pointer is back in the core at 40.1 ns at the latest, the accepted count is final at
55.1 ns and the flushed write pointer has crossed at 77.6 ns, against deadlines of 87.5, 87.5 and
100 ns, so every figure of the specification's Resets section still holds (10 ns less margin each).
A simulation over ten phases of the reset agreed.

Not checked
-----------

The views, ``--release`` and the sign-off of the bench with the tag case ran on ``rel21a``'s
database, which equals ``rel21b``'s, and not again in ``rel21b``. The ECO session still reads the constraints
before its parasitics, and its view of the port paths is off by up to 0.27 ns. The typical Liberty
views, shift mode and crosstalk are not compared with flat timing. The reference model's two
differences from the RTL in design review H4 are not exercised by any bench run.
