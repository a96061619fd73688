Release 1.2: the status-counter clear as an ECO
================================================

Release 1.2 lets a write packet clear each status counter and reads version 2 in ``ID`` (interface
document, section Registers). The change was made on the routed database of release 1.1
(``base_eco2/6_final.odb``, SHA-1 965f7768), which ``make`` still rebuilds unchanged, by the
scripts ``flow/status_clear.tcl`` and ``flow/status_clear_finish.tcl`` (``make eco-flow``, flow variant
``status_clear``). The RTL change is ``eco/status_clear/rtl.patch``. The patched copy synthesized
with the frozen settings (``make eco-synth``, variant ``status_clear_synth``) is the reference of
sign-off's equivalence check, and ``signoff/acs_core_status_clear.toml`` signs the ECO off with the
locked limits, a ``[frozen]`` table and the targets of the change.

The change in gates
-------------------

The counters are scan flip-flops without an enable, so the clear is logic in front of their D
inputs. The decode takes the packet fields from the west input register, as the staged registers
do. For ``DROPPED``, ``DISCARDED`` and ``RB_REJECTED`` an AND gate forces each D input low in the
clear's word, and bit 0 of ``DROPPED`` and ``DISCARDED`` takes the event through a mux instead, so
that a counter cleared in the word of an event reads 1. ``LINK_DROPS`` is cleared at its adder: the
count enters the adder through an AND gate, so the sum in the clear's word is the number of records
added. The add itself arrives from the link reset synchronizer with 0.50 ns of setup slack (release
1.1, slow corner), and a gate after the adder had left the paths through it at 0.241 ns in the first
trial, against 3.56 ns on the count's own path into the adder. For ``ID`` the readback value's bits
8 and 9 are gated with a decode of address 0xE.

================== ===== ==========================================================================
Cell               Count Use
================== ===== ==========================================================================
``sg13g2_and2_1``  62    counter bits forced low (46), ``LINK_DROPS`` count into its adder (16)
``sg13g2_mux2_1``  2     bit 0 of ``DROPPED`` and ``DISCARDED`` takes the event in the clear's word
``sg13g2_nand2_2`` 8     active-low clear, one gate for each half of a counter (8 loads each)
``sg13g2_and4_2``  2     write to 0b101x and to 0b110x
``sg13g2_and4_1``  1     readback of 0xE
``sg13g2_nor2b_2`` 1     write packet (valid and not a readback)
``sg13g2_nor2b_1`` 1     readback value bit 8 low at 0xE
``sg13g2_or2_1``   1     readback value bit 9 high at 0xE
``sg13g2_inv_2``   3     address bits 0 to 2 inverted
``sg13g2_buf_2``   4     the packet address bits, each into the change through one buffer
Total              85    821.9 um2
================== ===== ==========================================================================

A signal that the change reads once joins the design's net directly, at the copy of its buffer tree
that has a load nearest to the counters and room under the fanout limit of 8. The address bits feed
three to five new gates each, so each enters through one buffer of its own.

How the ECO runs
----------------

``flow/status_clear.tcl`` reads release 1.1's final database and starts an incremental global route
before any change, so that the router follows every net that the change adds or touches. It finds
the counters, the packet fields, the event nets and the readback value by name and connects the new
cells. Each new cell is placed at the centre of the pins that it joins, every old cell is locked,
and detailed placement legalizes the new ones only. A cell that moved would stop the script. The
global route then routes the new and touched nets, and the detailed route follows. The script
writes the list of touched nets (those whose pins changed) and the routed database.

The detailed router writes every net with a non-default rule again, which drops the tapers near the
clock nets' pins. On the unchanged database of release 1.1 it also finds 70 spacing violations in the
clock routes, because it reads the tapered ends against the rule's spacing, and routes those nets
again. With the rules lifted for the route it finds one. ``scripts/eco_wires.py`` then compares each
untouched net's wire with release 1.1's: a net with the same centre lines gets its old wire back in
``flow/status_clear_finish.tcl``, and a net that the router moved keeps its new route. The second
session also fills the rows, extracts the three corners with ``|`` as the path divider, reads them
back and stops if a net with pins has no parasitics, and reports the worst setup slack through each
new cell.

Trials
------

``sc1`` (commit 437ffe1) was the first cut: 77 cells, ``LINK_DROPS`` gated after its adder, every
untouched wire left as the router wrote it. The router had routed 255 untouched nets again, 121 of
them clock nets, and the extraction left 26 clock nets partly without parasitics. The flow's timing
gave a fast hold of -0.049 ns, and the paths through the ``LINK_DROPS`` cells had 0.241 ns.

``sc2`` (commit 999cd9c) cleared ``LINK_DROPS`` at its adder, lifted the rules for the route and put
every untouched wire back from release 1.1. Only the 151 touched nets differed, the flow's timing was
release 1.1's (+0.120 ns setup, +0.093 ns hold), and the worst path through a new cell had 1.054 ns.
Its sign-off (``t1``) failed ``electrical`` on fanout: each clear gate drove 16 loads, and three
buffers of the packet address and two other nets had gained loads beyond 8. ``frozen`` failed as
well, because its ``layers`` list names the layers that must not change, not those that the ECO
routes on.

``sc3`` split each clear gate in two and gave every signal a buffer of its own. Routing the change on
Metal2 to Metal4 alone did not keep Metal5 unchanged: the detailed router refused guides of the old
nets on Metal5 (DRT-0155), and with the global route alone held to Metal4 the detailed route still put
37 shapes on Metal5, so the ECO routes on the flow's layers. The extra buffer on ``packet_valid`` and
the single-drive decode left the paths through the new cells at 0.570 ns.

``sc4`` connects single-load signals directly and drives the decode with stronger cells: 85 cells,
1.163 ns. Its sign-off (``t2``) failed ``routing`` and ``lvs`` with 43 shorts, all between new nets
and untouched nets that the router had moved to make room and that the script had then put back.
The route is now kept for every net that the router moved, and only nets written again with the
same centre lines are restored (run ``sc5``). Marking the untouched nets as fixed routing for the
route changed nothing: the router gave the same violations in every iteration and the same wires.

The sign-off of ``sc4`` with the route kept (``t3``) passed 28 checks. It failed ``routing`` and
``drc`` at two places, each a spacing of a new wire to a clock trunk segment on Metal4 or Metal5
(kit rules M4.b, M4.e, M5.b and M5.e at 435.55 470.37 um and 598.56 493.24 um). The trunk rule
doubles the width on those layers, and with the rule lifted the router had spaced the new wires
from those segments as if they were narrow. ``sc5`` keeps a rule with the trunk's width and the
default spacing on the trunk nets during the route. Sign-off's ``routing``, ``lvs``, ``frozen``,
``slack``, ``electrical`` and ``clocks`` then passed on it (``--only``, run ``sc5_part``), with 85
cells added, none moved, removed or resized, 227 nets routed again, setup +0.120 ns at the slow
corner and hold +0.093 ns at the fast corner.

The picture of ``release12`` shows the decode up to 730 um south-west of the counters. The placement
rounds took the centre of every pin that a new cell joins, and a new cell that had no place yet
counted at the die's origin. Trial ``sc6`` ran the same scripts with such cells left out of the
centres, a change of one condition that is not released. Every added cell then lies within 190 um of
the counters, 78 untouched nets are routed again and the worst path through an added cell has
1.520 ns (flow timing). Its partial sign-off failed ``routing`` with 10 Metal5 spacing faults between
the clock trunk net ``clknet_1_1_0_core_clk``, which the router had routed again and the ECO kept,
and the new route of ``u_config/net13359`` (a copy of ``dropped_event``) beside it. Release 1.2
therefore keeps the placement of ``sc5``, and the fix waits for a way to keep a routed-again trunk
net to its own rule.

Release run ``release12``
-------------------------

``release12`` is ``make signoff NUM_CORES=8`` in a fresh clone of commit c0bfffb beside the locked
limits, with an empty ``build/``. Its stage databases of release 1.1 equal those of ``release11`` by
SHA-1 (``3_place`` 0ccff82b59, ``4_cts`` bb3530b1eb, ``5_2_route`` 8357e3949b, ``base`` 8b0c1ce02d,
``base_eco`` 477147e281, ``base_eco2`` 965f77681d), and its ECO database equals that of ``sc5``
(``status_clear/6_final.odb`` f1cda5a29d), so the ECO repeats exactly at 8 threads. Its steps:

====================== ======== ====================================================================
Step                   Time (s) Result
====================== ======== ====================================================================
``signoff-gds``        5,349    release 1.1 rebuilt, both ECO rounds of release 1.1
``eco-build``          592      patched copy, its synthesis and the ECO (first session 296 s to the
                                end of the route, second 36 s, report and GDS 135 s)
``signoff-run``        1,802    SIGNOFF PASS, ``acs_core``, 29 checks, ``lock`` compared
``eco-signoff-run``    1,828    SIGNOFF PASS, ``acs_core_status_clear``, 30 checks with ``frozen``
release 1.1 steps      2,547    scan shift, reset check, cell list, hold buffers, clock report, placed
                                checks and the stricter antenna check (0 violations), all pass
ECO steps              1,074    the same on the ECO's database and patched RTL, and the slack
                                through the added cells (1.163 ns, floor 1.0 ns), all pass
====================== ======== ====================================================================

The ECO's lines in the log of ``eco-build``::

    acs status_clear: 34 LINK_DROPS adder inputs gated
    acs status_clear: 85 cells added
    [INFO DRT-0199]   Number of violations = 445.
    [INFO DRT-0199]   Number of violations = 167.
    [INFO DRT-0199]   Number of violations = 158.
    [INFO DRT-0199]   Number of violations = 0.
    acs status_clear: routed at 296 s, 115 net rules lifted and restored
    acs status_clear: 159 nets touched by the change
    eco_wires: 159 nets touched, 87 more routed again by the router, 114 to be restored from the start database
    acs status_clear: 114 wires restored from release 1.1
    acs status_clear: 0 nets without parasitics

``runs/status_clear_cells.txt`` lists the 85 cells with their places and the worst setup slack
through each, and ``runs/status_clear_nets.txt`` the 159 touched nets, the 87 that the router moved
and the 114 clock nets whose wires were restored. Sign-off counts 227 nets routed again.
``runs/status_clear_layout.png`` shows the cells in red on the die with a line from each touched
net's driver to its loads, and ``runs/status_clear_cells.png`` the same around the counters.

======================================== ======================= ======================= ============
Figure (sign-off, slow unless stated)    Release 1.1 (release11) Release 1.2 (release12) Target
======================================== ======================= ======================= ============
Setup, function mode                     +0.120 ns               +0.120 ns               no worse
                                                                                         than -10 ps
Hold, fast, function mode                +0.093 ns               +0.093 ns               no worse
                                                                                         than -10 ps
Hold, slow and typical                   +0.151, +0.124 ns       +0.149, +0.122 ns
Setup, typical and fast                  +1.986, +2.817 ns       +1.980, +2.816 ns
Cells added, moved, removed, resized     --                      85, 0, 0, 0             at most 300
                                                                                         added, none
                                                                                         moved
Nets routed again                        --                      227                     at most
                                                                                         2,000
Worst setup through an added cell        --                      1.163 ns (flow timing)  at least
                                                                                         1.0 ns
``core_clk`` mean insertion, spread      1.759, 0.340 ns         1.759, 0.339 ns
Port register spread                     0.146 ns                0.146 ns
Cell area                                962,151 um2             962,973 um2
Wire length                              2,741,553 um            2,754,289 um
Power, clock power (typical, workload)   79.0, 18.7 mW           79.0, 18.7 mW
Hold buffers                             1.59% (1,655)           1.58% (1,655)           under 8%
Mutants caught, all and control          28 of 30, 19 of 20      29 of 30, 19 of 20
DRC, LVS, antenna (kit and stricter)     pass, 0                 pass, 0
======================================== ======================= ======================= ============

Release 1.1's mutant figures are those of ``release11``'s own draw. The ECO's bench draws from the
patched RTL, and the survivors 12 and 91 are the same (``eco/status_clear/README.rst``).

What failed or went unchecked
-----------------------------

- The ECO's placement put the decode up to 730 um from the counters, by the fault described above.
  Timing and every check pass with it, and the fix (``sc6``) is not released.
- Five clock nets near the change were routed again, ``clknet_1_1_0_core_clk`` of the trunk among
  them, and keep the router's wires. Their segments carry the trunk's width but only the default
  spacing, and a rule ``acs_eco_trunk_width`` that the ECO made stays in the database for them.
  Sign-off's ``clocks`` check and the clock report (insertion and spread as in release 1.1) pass.
- The router moved 87 untouched nets. An ECO that only adds a branch to a net routes the whole net
  again (the detailed router has no way to keep a touched net's old wire), so ``Metal1`` to
  ``Metal5`` change and the ``[frozen]`` table holds ``TopMetal1`` and ``TopMetal2`` only.
- The slack through added cells comes from the flow's own extraction, which agrees with sign-off's
  within 2% of the period on the 20 worst endpoints (steps ``signoff-timing-agree`` and
  ``eco-timing-agree``).
- The equivalence proof of the change (``make eco-equiv``) covers function mode. Shift mode is
  checked by the scan shift simulation on the ECO's netlist.

CI (``bash .ci/run`` with an empty HOME) passed 24 of 24 steps in a fresh clone of commit c0bfffb and
again in one of commit bd5d364, whose changes after c0bfffb are documents and run records only.
