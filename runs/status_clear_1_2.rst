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
counted at the die's origin. Trial ``sc6`` (branch commit bc89a68) leaves such cells out: every added
cell then lies within 190 um of the counters, 78 untouched nets are routed again and the worst path
through an added cell has 1.520 ns (flow timing). Its partial sign-off failed ``routing``, with 10
Metal5 spacing faults between the clock trunk net ``clknet_1_1_0_core_clk``, which the router had
routed again and the ECO kept, and the new route of ``u_config/net13359`` (a copy of
``dropped_event``) beside it. Release 1.2 therefore keeps the placement of ``sc5``, and the fix waits
for a way to keep a routed-again trunk net to its own rule.
