Spare placement (release 2.0)
=============================

The spares are placed by ``flow/spares.tcl`` in the detailed placement step's first hook, after
global placement and repair, and fixed in its last hook (specification, section Spare cells). We
judged the plan on the placed database of flow variant ``s1`` in three trials, each a detailed
placement of the same global placement, and with ``scripts/check_spares.py`` once it existed.

Trial s1a (commit 13c97c6)
--------------------------

The first trial stopped at once: ``[ERROR ODB-0369] Attempt to connect iterm of dont_touch instance
spare_c0r0_tie0``. The script had set ``dont_touch`` on each cell as it made it. It now connects
every pin first.

Trial s1b (commit 9a514d8)
--------------------------

Nine columns of 214.4 um and nine rows gave 60 groups, 756 spares and 251 tie cells (13,267 um2),
with the reserve in group c3r4. The design review (findings G1 to G11) worked its cases on this
database and found three faults:

- ``global_connect`` ran after ``dont_touch`` was set and skipped every spare and tie cell
  (``ODB-0383``), so none had a supply pin on a net (G1). ``check_power_grid`` passed, since the
  spares were on neither net.
- The 20 grid points on the SRAM stacks were dropped, and a logic cell beside the SRAM column lay
  152.4 um from the nearest buffer of a complete group (G6).
- The reserve left a change of release 1.2's size 8 AND2 short within 200 um of the fence (G4).

The flow's placed checks also failed on the 64 tied-off spare flip-flops, as unclocked pins and as
flops outside the chains (G2).

Trial s1c (commit 7050e92)
--------------------------

The script now connects the supplies before ``dont_touch``. A grid point on an SRAM moves along its
row beside the keep-out, there are ten columns of 193.0 um, and the reserve is spread over the two
groups nearest the middle of the configuration fence with 24 AND2, 4 NAND2 and 2 flip-flops each.

::

   acs spares: 10 columns at 193.0 um, rows at 43.5 160.7 310.0 459.3 608.6 757.9 907.2 1056.5 1173.6 um
   acs spares: 74 groups, 948 spare cells and 312 tie cells, 16467 um2, the reserve in c3r4 and c3r3
   acs spares: 1260 cells fixed in place

The check's first version picked the reserve groups as the two nearest the fence's middle by their
centres, and c3r3 and c3r5 lie at the same distance from it, so it named c3r5 and failed. It now
takes the groups that hold more than a plain group. With that, ``scripts/check_spares.py`` passed on
``s1c`` and on the CI placement of commit 18f7db5 (run ``ci10``):

::

   check_spares: PASS spare count: 948 spare cells, tie cells not counted, target at least 600
   check_spares: PASS spare area: 16467 um2 (spares 14203, tie cells 2264) is 1.86% of the core's cell area 885803 um2 (spares 1.60%), target at most 2.5%; with the macros' 403913 um2 counted 1.28%
   check_spares: PASS group contents: 74 groups, 74 hold every kind of the plan, 0 differ from the plan
   check_spares: PASS group reach: 44007 logic cells, 0 farther than 150 um from a complete group's centre; worst u_config/g_queue[4].stored[1]$_DFF_PN0_ at 123.1 um from c4r3
   check_spares: PASS reserve: 284 spare cells within 200 um of fence config (u_config), in 20 groups, 107 two-input AND or NAND, 24 flip-flops; target at least 100, 70 and 4
   check_spares: PASS supplies: 0 supply pins of spare and tie cells not on a supply net

The supplies item was added after ``ci10`` and ran on ``s1c`` only.

============================ ============ ============ ================
Figure                       s1b          s1c          Target
============================ ============ ============ ================
Groups                       60           74
Spare cells                  756          948          at least 600
Area with tie cells          13,267 um2   16,467 um2   at most 2.5%
Share of the cell area       1.50%        1.86%
Worst reach (group centre)   142.9 um     123.1 um     at most 150 um
AND2 or NAND2 near u_config  77           107          at least 70
Flip-flops near u_config     19           24           at least 4
Supply pins on no net        2,014        0            0
============================ ============ ============ ================

The picture ``spares_place_s1.png`` shows ``s1c`` by unit, with a diamond on each group. The
legalizer moved the cells of ``s1b`` by 5.2 um on average and at most 21.5 um (G9). Neither the
survival of the spares to the final views nor their routed antenna ratios can be seen here. The
release run covers both.
