Timing ECO stage (release 2.0)
==============================

Release 1.1's flow repaired timing on an extraction of the routed database and then destroyed every
signal wire and routed the whole block again. That route took an SRAM output over its load limit
once, so a second round followed. Release 2.0 keeps one round (``make eco``, ``flow/eco.tcl`` and
``flow/eco_finish.tcl``), which routes only the nets it touches. We tried it on release 1.1's routed
database in the dev build (variant ``ecotest``, 4 threads) and then in the trial run ``rel20c``.

Extraction in a session of its own
----------------------------------

The first ``ecotest`` run extracted in the ECO's own session and then stopped in the detailed
router on 36 existing wires:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(920.16, 243.6) end=(920.315, 245.7), layer Metal2 on net net924

The extractor rewrites the wires that it orders, and the router cannot read some of them back. A
route of every net hid this in release 1.1. The extraction now runs first in a session of its own
(step ``5_4_eco_extract``), and the ECO reads its corner files with ``|`` as divider. It counts the
nets without parasitics and stops on any (``acs eco: 0 nets without parasitics in the extraction of
the start database``).

Only the touched nets
---------------------

The ECO destroys the wires of new, removed and rewired nets and of every net of a new, resized or
moved cell, and the router keeps the others unless it must move one. ``scripts/eco_wires.py`` then
compares each untouched net with the start database. Its first version compared DEF names, with
their escapes, against the database's names and failed on ``g_bank\[1\]``. In ``ecotest`` it found
639 nets touched and 402 more routed again, against about 49,000 in release 1.1's round.

The router reads the clock nets' tapered ends as spacing violations and writes those nets again in
place. In ``rel20c`` the finishing step's own extraction then found 30 clock nets with pins outside
their RC networks, and stopped:

::

   acs parasitics: no parasitics on clknet_0_core_clk
   ...
   acs eco: 30 nets without parasitics

Copying the start database's wires back had the same fault on 28 of them. So every net with a
non-default rule (108 clock nets) is now destroyed with the touched nets and routed again from its
global route, which left none without parasitics. The ECO creates no routing rule of its own, and the
final database holds only the tree's.

========================================= ================= =========================
Figure                                    Release 1.1 round ``rel20c`` (commit 6861f70)
========================================= ================= =========================
Rounds                                    2                 1
Cells new, resized or moved               270 and 42        1,153
Nets touched (clock nets included)        652 and 100       1,791 (108 clock nets)
Nets routed again by the router besides   all (49,324)      387
Nets without parasitics, start and end    not counted       0 and 0
Worst setup on the extraction, before     --                -0.143 ns
Worst hold (fast) on the extraction,      --                -0.025 ns
before
Antenna rounds, diodes                    3                 3, 25 diodes
Time of the ECO session (8 threads,       --                28 min
shared machine)
========================================= ================= =========================

Most new cells are hold buffers. Hold was repaired to the flow's 0.1 ns margin and setup with 0.1 ns
of margin, and the routes then left ``worst slack min 0.032`` and ``worst slack max 0.155`` on the
global-route estimate before detailed routing.

Hold after the route
--------------------

Sign-off of ``rel20c`` passed every check but two. ``frozen`` failed because the pin placer had
ordered 112 pins by the new placement, which ``flow/pin_places.tcl`` now fixes at release 1.2's
places. The goal on fast-corner hold failed:

::

   fail hold_slack_func_fast_1p32V_m40C_ns: 0.03919 (at least 0.083)

The ECO had repaired hold to 0.100 ns on its extraction, and its own extraction after the route read
0.039 ns, as sign-off did. The worst paths end at SRAM data inputs and correlator shadow registers.
The route of the touched nets and of the clock nets takes about 60 ps from them, so the ECO now
repairs hold to 0.16 ns (``ACS_ECO_HOLD_MARGIN``). Setup (+0.145 ns) and every other figure of
``rel20c`` were within their goals.

``rel20c`` itself started at commit a82893b and was brought forward to each fix before the step it
changed, and its ECO tail and sign-off were started by hand. It is a trial, not a release run.

Antenna diode at a clock gate
-----------------------------

On the database of ``rel20e`` the stricter antenna deck (``make signoff-antenna-strict``) found one
gate over its limit, with the kit's deck and sign-off's antenna check passing it::

   Ant.b_Metal3  polygon (1314.82,144.24;1314.82,145.08;1314.95,145.08;1314.95,144.24)
   [#sum_m1_m3] 200.668  [#m3_ratio] 198.655  [#m4_ratio] 0  [#has_diode] 0

The poly is the ``GATE`` input of ``u_band3.u_band_gate.u_cell_c5`` (``sg13g2_slgcp_1``). Its net
``net27129`` runs from ``fanout27131`` about 300 um away and has three diodes from the ECO's antenna
repair, all beside the other loads. They join the gate's Metal1 to Metal3 only through Metal4, so
the stricter deck counts no diffusion at Metal3. OpenROAD's ``check_antennas -net net27129`` counts
the diodes at every layer and gave 0 violations even with the ECO's 30% margin.

The ECO now reads ``flow/eco_diodes.txt`` and puts a ``sg13g2_antennanp`` beside each gate pin it
names, before legalization, so that the net is routed again with the diode joined at the gate. The
list holds this one pin. The fix was tried as variant ``base_ecod`` on the routed database of
``rel20e`` (``make eco ECO_SOURCE=base ECO_VARIANT=base_ecod NUM_CORES=8`` at commit ec6c815), where
the diode was legalized 8.16 um west of the gate, beside its ``GATE`` pin:

======================================= ==================== ====================
Figure                                  ``rel20e``           ``base_ecod``
======================================= ==================== ====================
Stricter antenna deck                   1 gate (200.7)       0 violations in 31
                                                             rule categories
Setup slow, hold fast (function mode)   +0.156, +0.094 ns    +0.157, +0.095 ns
Cells new, resized or moved by the ECO  4,726                4,727
Nets touched                            9,312                9,312
======================================= ==================== ====================

The setup and hold of ``base_ecod`` come from ``signoff run --only timing`` on it, those of
``rel20e`` from its full sign-off. The rest of sign-off was not run on ``base_ecod``. The release
run with the fix is a fresh ``make signoff``.
