Release 2.0 run (rel20g)
========================

Release 2.0 is a new base layout with release 1.2's function: the status-counter clear folded into
the RTL (``fold_2_0.rst``), spare cells placed by the flow (``spares_2_0.rst``), one timing ECO round
that routes what it touches and puts a diode beside one clock gate input (``timing_eco_2_0.rst``), a flow-only data slew limit of 0.75 ns, and the
pins of release 1.2. The picture ``layout_units.png`` shows the final database by unit, with a
diamond on each spare group (``layout_units_2_0_large.png`` at full width).

How the run went
----------------

``rel20g`` was ``make signoff NUM_CORES=8`` in a fresh clone of commit ec6c815 beside the locked
limits, with an empty ``build/``, run once from start to end. Its step ``release-1-2`` built release
1.2 from commit c0bfffb with that commit's own make in ``build/release_1_2`` (6,389 s), and the final
database had release 1.2's SHA-1 (f1cda5a2), as in ``release12``, ``rel20c`` and ``rel20e``. Its
step ``signoff-gds`` built release 2.0 to GDS with the timing ECO (4,645 s). The sign-off and the
project's nine steps then took 1,378 s and the timing agreement 69 s. ``make views``, ``make
view-timing`` and ``signoff run signoff/acs_core.toml --release`` ran afterwards in the same clone.
``release20_checks.txt`` holds their summaries.

The base flow's routed and final databases equal those of ``rel20e`` (SHA-1 fc487ea3 and bcba9564),
and the ECO's final database equals that of the trial ``base_ecod`` on ``rel20e``'s database
(07ffb63e), which first showed the stricter antenna deck clean (``timing_eco_2_0.rst``).

=========================================== ==============================================
Item                                        Result
=========================================== ==============================================
``make signoff``                            3 of 3 steps; SIGNOFF PASS, 30 checks,
                                            ``frozen`` 4 of 4, ``goals`` 8 of 8, ``lock``
                                            compared; project steps 9 of 9
``signoff-antenna-strict``                  0 violations in 31 rule categories
``signoff-timing-agree``                    pass (largest difference 0.067 ns)
``signoff run ... --release``               SIGNOFF PASS, 31 checks; the kit's extra DRC
                                            rules were left out (over 10,000 cells)
``make views``, ``make view-timing``        7 of 7; 508 checks, none beyond 20 or 100 ps
=========================================== ==============================================

The bench then gained a check of the earliest FIFO write after a core reset and a case for it
(commits ade997a and 9054641, ``mutants_2_0.rst``). From ec6c815 to 9054641 no file under
``flow/``, ``rtl/``, ``constraints/`` or ``signoff/``, nor ``design.json``, ``Makefile`` or
``mk/checks.mk``, changed. The clone was brought forward to 9054641 and ``signoff run
signoff/acs_core.toml --out build/signoff_bench20`` ran on ``rel20g``'s database: SIGNOFF PASS, 31
checks, with ``lock``, ``frozen`` and the record of ``runs/signoff.csv`` compared, gate-level
simulation 24 of 24 and mutants 30 of 30 and 19 of 20. The project's steps read only the layout and
were not run again there.

Run ``rel20h``, a second clean ``make signoff NUM_CORES=8`` of commit 9054641 in a fresh clone, then
passed all three steps (builds 6,553 s, sign-off and steps 1,572 s, timing agreement 70 s):
SIGNOFF PASS with 30 checks, ``lock`` compared, ``frozen`` 4 of 4, mutants 30 of 30 and 19 of 20,
and all nine project steps. Its release 1.2 database has ``release12``'s SHA-1, its release 2.0
database equals ``rel20g``'s (07ffb63e), and it wrote ``runs/signoff.csv`` unchanged.

Run ``rel20e``
--------------

The first release run, ``rel20e``, started from commit 212e593 and was not one uninterrupted run.
Before its timing ECO began, the clone was brought forward to commit d0e4599, which repairs hold to
0.16 ns after the trial ``rel20c`` had ended at +0.039 ns. A sign-off of the slack alone on that ECO's
database read +0.042 ns of setup at the slow corner, under the goal of +0.110 ns, on a path from
``west_valid`` through two hold buffers (0.44 ns) that the new margin had put on the port. We stopped
the top-level make, brought the clone forward to commit 0c6c479, in which hold buffers keep 0.25 ns
of setup slack, ran ``make eco`` again and then the sign-off and the project's steps by hand. It
passed sign-off (SIGNOFF PASS, 30 checks; ``--release`` 31) and eight of the nine steps. The
stricter antenna deck found one gate at a cumulative Metal3 ratio of 200.7 against 200, the
``GATE`` input of the band-3 clock gate ``u_band3.u_band_gate.u_cell_c5``, which commit ec6c815
fixes with a diode from the ECO. Its figures differ from ``rel20g``'s by at most a few picoseconds
and the one diode.

Before and after
----------------

========================================= ======================== ========================
Figure (sign-off, slow unless stated)     Release 1.2 (release12)  Release 2.0 (rel20g)
========================================= ======================== ========================
Setup, function mode                      +0.120 ns                +0.157 ns
Hold, fast corner                         +0.093 ns                +0.095 ns
Setup typical, fast; shift mode           +1.980, +2.816; +3.966   +1.761, +2.637; +4.083
``core_clk`` insertion, skew              1.759 ns, 0.339 ns       1.767 ns, 0.374 ns
Clock-pin slew (typical)                  75.7 ps                  76.2 ps
Power, clock power (typical)              79.0 mW, 18.7 mW         80.3 mW, 18.7 mW
Cell area                                 962,973 um2              1,030,951 um2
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
path-from`` on the flow's extraction of ``rel20e``). The block's worst setup path now enters at ``west_packet``
(``release20_worst_setup.txt``) and the worst hold path at ``west_packet`` too
(``release20_worst_hold.txt``).

Not checked
-----------

The typical
Liberty views, shift mode and crosstalk are not compared with flat timing. Routed antenna ratios of
the spare tie nets were read only through sign-off's antenna check and the stricter deck.
