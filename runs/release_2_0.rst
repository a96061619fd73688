Release 2.0 run (rel20e)
========================

Release 2.0 is a new base layout with release 1.2's function: the status-counter clear folded into
the RTL (``fold_2_0.rst``), spare cells placed by the flow (``spares_2_0.rst``), one timing ECO round
that routes what it touches (``timing_eco_2_0.rst``), a flow-only data slew limit of 0.75 ns, and the
pins of release 1.2. The picture ``layout_units.png`` shows the final database by unit, with a
diamond on each spare group (``layout_units_2_0_large.png`` at full width).

How the run went
----------------

``rel20e`` was ``make signoff NUM_CORES=8`` in a fresh clone of commit 212e593 beside the locked
limits, with an empty ``build/``. Its step ``release-1-2`` built release 1.2 from commit c0bfffb with
that commit's own make in ``build/release_1_2`` (6,287 s), and the final database had release 1.2's
SHA-1 (f1cda5a2), as in ``release12`` and in the trial ``rel20c``. Its step ``signoff-gds`` built
release 2.0 to GDS with the timing ECO (4,592 s).

Before its timing ECO began, the clone was brought forward to commit d0e4599, which repairs hold to
0.16 ns after the trial ``rel20c`` had ended at +0.039 ns. A sign-off of the slack alone on that ECO's
database read +0.042 ns of setup at the slow corner, under the goal of +0.110 ns. The worst path ran
from ``west_valid`` through two hold buffers (0.44 ns) that the new margin had put on the port. We
stopped the top-level make, kept its ``release-1-2`` step running, brought the clone forward to
commit 0c6c479, in which hold buffers keep 0.25 ns of setup slack, and ran ``make eco`` again.
Between 212e593 and 0c6c479 only the ECO's hold repair (``flow/eco.tcl`` and two settings in
``flow/config.mk``), the clock report's line for spare flip-flops and documents changed, none of
them read by the steps before the ECO. The second ECO's own extraction then read +0.224 ns setup and +0.058 ns hold, and a slack-only sign-off +0.156 and
+0.094 ns. ``scripts/run_steps.sh build/signoff_steps_final signoff-both signoff-timing-agree`` then
ran the sign-off and the project's steps by hand, ``make views`` and ``make view-timing`` followed,
and ``signoff run signoff/acs_core.toml --release`` ran beside them. ``release20_checks.txt`` holds
their summaries.

=========================================== ==============================================
Item                                        Result
=========================================== ==============================================
``signoff run signoff/acs_core.toml``       SIGNOFF PASS, 30 checks, ``frozen`` 4 of 4,
                                            ``goals`` 8 of 8, ``lock`` compared
``signoff run ... --release``               SIGNOFF PASS, 31 checks; the kit's extra DRC
                                            rules were left out (over 10,000 cells)
Project steps                               8 of 9 pass; ``signoff-antenna-strict`` fails
``signoff-timing-agree``                    pass
``make views``, ``make view-timing``        7 of 7; 508 checks, none beyond 20 or 100 ps
=========================================== ==============================================

The stricter antenna deck finds one net with a cumulative Metal3 ratio of 200.7 against 200, at the
input of the band-3 clock gate ``u_band3.u_band_gate.u_cell_c5`` (x = 1314.8 um, y = 144.2 um).
The kit's deck and sign-off's antenna check pass it, and the flow's own antenna repair did not see
it. It stays a listed miss until a scripted ECO stage puts a diode there.

Before and after
----------------

========================================= ======================== ========================
Figure (sign-off, slow unless stated)     Release 1.2 (release12)  Release 2.0 (rel20e)
========================================= ======================== ========================
Setup, function mode                      +0.120 ns                +0.156 ns
Hold, fast corner                         +0.093 ns                +0.094 ns
Setup typical, fast; shift mode           +1.980, +2.816; +3.966   +1.760, +2.635; +4.083
``core_clk`` insertion, skew              1.759 ns, 0.339 ns       1.767 ns, 0.374 ns
Clock-pin slew (typical)                  75.7 ps                  76.0 ps
Power, clock power (typical)              79.0 mW, 18.7 mW         80.3 mW, 18.7 mW
Cell area                                 962,973 um2              1,030,946 um2
Logic cells, synthesis                    37,433, 39,118           37,433, 39,118
Spare and tie cells                       --                       948 and 312, 16,467 um2
Hold buffers                              1,655 (1.58%)            6,204 (5.54%)
IR drop                                   0.128%                   0.125%
Wire length                               2.75 m                   2.84 m
========================================= ======================== ========================

The flow's clock report on its own extraction gives register arrivals of 1.712 to 2.110 ns at the
slow corner (spread 0.398 ns) and lists the 78 tied-off spare flip-flops apart. The trial ``rel20c``
had read 0.510 ns there before the pins were fixed and the ECO margins changed.

Worst path from ``drain_step[1]``
---------------------------------

In release 1.2 the worst setup path ran from ``u_band1.u_correlator/drain_step[1]`` through six
``sg13g2_buf_2`` fanout buffers (up to 279 fF and 0.89 ns of slew) and a ``nor2b_1`` driving 107 fF
at 1.37 ns (``drain_step_1_2.txt``, 0.120 ns). With the flow's data slew limit, repair sizes and
builds that tree before timing repair. The worst path from the same register now has 2.039 ns of
slack, its largest slew is 0.70 ns and no cell drives over 221 fF (``drain_step_2_0.txt``, ``make
path-from`` on the flow's extraction). The block's worst setup path now enters at ``west_packet``
(``release20_worst_setup.txt``) and the worst hold path at ``west_packet`` too
(``release20_worst_hold.txt``).

Not checked
-----------

The run is not one uninterrupted ``make signoff`` from one commit, as described above. The typical
Liberty views, shift mode and crosstalk are not compared with flat timing. Routed antenna ratios of
the spare tie nets were read only through sign-off's antenna check and the stricter deck.
