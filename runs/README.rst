Runs
====

The first run was made with ``make place FLOW_VARIANT=NAME`` and its figures with ``make
report-place`` and ``make route-estimate``. The runs at 24 lags were continued stage by stage to
GDS, and their figures come from ``make clock-report`` and ``make mode-timing`` (one corner and one
sign-off mode a session, with ``ACS_STAGE`` and, once routed, ``ACS_SPEF``). Setup is the slow
corner. Up to placement the clocks are ideal and the constraints are the flow's, and from the tree
on the mode is func. Hold is the worse of the two corners. The table is also kept as ``runs.csv``.

============= ============================= ======== ======== ========= ======== ===== ========== ======
Run           Stage reached                 WNS (ns) TNS (ns) Hold (ns) Overflow DRC   Cells um2  Util %
============= ============================= ======== ======== ========= ======== ===== ========== ======
base_place    placement, global route est.  0.023    0.0      -0.526    0        --    870,462    48.9
lags24_place  placement with scan chains    0.081    0.0      -0.490    0        --    886,480    54.9
lags24_cts    clock tree and repair         -0.003   -0.003   0.045     --       --    1,010,361  60.2
lags24_grt    global route and repair       -0.157   -0.260   0.011     0        --    1,029,640  61.0
route base    GDS                           -1.692   -5.066   -0.055    0        0     1,029,647  61.0
route slew    GDS                           -1.377   -2.409   -0.067    0        0     1,033,061  61.2
freeze        GDS and full sign-off         -1.639   -10.05   +0.014    0        0     1,008,634  61.3
freeze_eco    ECO round 1 on freeze         -0.513   -0.984   +0.040    0        0     --         --
readout       clean make signoff, F1        -1.492   -13.01   -0.142    0        0     1,014,373  61.5
east250       clock tree, 250 um east strip --       --       --        --       --    --         --
clean2        clean make signoff, F1 and F2 -0.887   -3.399   -0.176    0        0     1,024,111  62.0
f2_eco        ECO in function mode          -0.974   -3.533   +0.011    0        0     1,023,853  61.9
east          stopped in global route        --       --       --        21,326   --    874,757    55.5
fa            global route, stopped         --       --       --        26,562   --    --         --
fd            global route and repair       +0.258   0.0      -0.036    0        --    1,025,530  62.0
final         GDS; ECO stopped (GRT-0232)   --       --       --        0        --    --         --
final2        stopped in global route       --       --       --        --       --    --         --
fd_ecob       ECO of fd, full sign-off      +0.144   0.0      +0.057    0        0     1,029,576  62.2
fd_ecoc       ECO with clock step, PASS     +0.235   0.0      +0.035    0        0     1,029,683  62.2
fd_ecoc kit   sign-off timing, kit Liberty  +0.067   0.0      +0.017    --       --    1,029,683  62.2
gb            clock tree trial on fd        --       --       --        --       --    --         --
release       clean make signoff, PASS      +0.067   0.0      +0.017    0        0     1,029,683  62.2
cg4           clock trial, global route     +0.14    0.0      +0.093    0        --    --         --
cg9           clock trial, global route     +0.13    0.0      +0.226    0        --    --         --
r11a          clean make signoff, FAIL      +0.037   0.0      -0.107    0        0     944,090    --
r11c          clean make signoff, FAIL      +0.208   0.0      +0.077    0        0     961,690    59.2
r11c2         2nd ECO round on r11c, PASS   +0.120   0.0      +0.093    0        0     962,151    59.3
release11     clean make signoff 1.1, PASS  +0.120   0.0      +0.093    0        0     962,151    59.3
release11b    clean make signoff, PASS      +0.120   0.0      +0.093    0        0     962,151    59.3
sc5           ECO status_clear, partial     +0.120   0.0      +0.093    --       --    --         --
release12     clean make signoff 1.2, PASS  +0.120   0.0      +0.093    --       0     962,973    59.3
============= ============================= ======== ======== ========= ======== ===== ========== ======

The hold figures before the clock tree are unrepaired. Up to ``freeze_eco`` DRC is the detailed
router's count and the kit's decks were not run, except for ``freeze``. Records:

- ``base_place.rst``: first synthesis and placement of the full RTL at 32 lags.
- ``lags24_place.rst``: synthesis at 24 lags, scan replacement and stitching, and placement.
- ``lags24_cts.rst``: clock tree, early SRAM branch and repair.
- ``lags24_route.rst``: global and detailed routing, fill and GDS.
- ``freeze_signoff.rst``: the frozen RTL through the flow to GDS and the first full sign-off. Its
  figures are sign-off's own (extracted parasitics, one corner a session); the rows above it are the
  flow's. The ``lags24`` and ``slew`` rows come from the RTL before the freeze.
- ``freeze_eco.rst``: the first ECO round on the routed freeze database, and why it did not close.
- ``readout_change.rst``: the two RTL changes after the freeze (F1, F2), their reasons and checks.
- ``readout_signoff.rst``: the first single ``make signoff`` from a clean checkout (commit 11579fc).
- ``eco_signoff.rst``: the widened east strip, the clock leaf fix, the ECO trials and their tool
  traps, the second clean ``make signoff`` (commit f3b8687) and the sign-off of ``f2_eco``.
- ``f2_eco_views.rst``: the hand-off views of ``f2_eco``, their times and checks, and how they
  compare with sign-off.
- ``east_fence.rst``: the fences for the east units and the configuration, the placement and
  legalization traps they met, and the flow's and the ECO's timing made to read sign-off's
  parasitics (runs ``east``, ``fa``, ``fd``).
- ``release_1_0.rst``: release 1.0, the clean ``make signoff`` of commit 2cf0f98, ``--release`` and
  ``make views``.
- ``clock_insertion.rst``: where the core clock's insertion delay of about 3.5 ns comes from, read
  from the sign-off report and the tree log of ``fd_ecoc``, and the trial ``gb``.
- ``clock_tree_1_1.rst``: the gated core clock tree of release 1.1, its trials ``cg`` to ``cg9`` on
  the placement of ``fd``, the clean runs ``r11a`` and ``r11c``, the second ECO round ``r11c2``, and
  the release run ``release11`` (clean ``make signoff`` of commit 1ea8946, ``--release``, views),
  with its check summaries, worst paths and congestion in ``release11_*.txt``.
- ``readout_fifo_restructure.rst``: the read-out's write-data source and the FIFO's read side
  decided from registers (F3, F4), prepared on the RTL with equivalence proofs and module timing,
  not yet through the flow.
- ``status_clear_1_2.rst``: release 1.2, the status-counter clear as an ECO on release 1.1's routed
  database: the change in gates, the ECO scripts, the trials ``sc1`` to ``sc5`` with their sign-off
  trials ``t1`` to ``t3``, and the release run ``release12``.
- ``mutants_2_0.rst``: the mutant draws (default, seeds 3 and 7) on the mainline RTL with the
  status-counter clear, the three cases added to ``test=config`` and the reasons why the other
  survivors cannot be seen at a port.
- ``views_1_2.rst``: the Liberty views with sign-off's derates, early and late, compared with flat
  timing of the same wrapper (run ``views12`` on release 1.1's database).
- ``fold_2_0.rst``: the status-counter clear folded into the mainline, file by file against release
  1.2's patched sources (``scripts/fold_diff.sh``).
- ``spares_2_0.rst``: the spare placement trials ``s1a`` to ``s1c`` on flow variant ``s1``, with the
  picture ``spares_place_s1.png``.
- ``timing_eco_2_0.rst``: the one-round timing ECO that routes only what it touches, its trials
  ``ecotest`` and ``rel20c``, the hold margin after the route, and the diode trial ``rel20e_ecod``
  for the stricter antenna deck.
- ``release_2_0.rst``: release 2.0, the clean run ``rel20g`` with release 1.2 built beside it, the
  earlier run ``rel20e``, the clock
  tree with spares, the worst path from ``drain_step[1]`` before and after, with its check summaries
  and worst paths in ``release20_*.txt``.
- ``readout_faults_2_1.rst``: the bench cases for two read-out faults of release 2.0 (replies that
  held a pair, ``LINK_DROPS`` counting delivered records), failing on ff11dc0 and passing on the
  mended RTL, the bench's exact ``LINK_DROPS`` rule and the mutant draw on the mended RTL.
- ``reset_capture_2_1.rst``: the reset capture check and the FIFO reset-edge bench for the third
  fault, the link reset's clear reaching the read pointer, on release 2.0's FIFO and the mended one.
- ``release_2_1.rst``: release 2.1, the first layout run ``rel21a`` with one ECO round and its
  misses, the flow's port budgets read before the parasitics, the second ECO round and its sign-off
  (variant ``base_eco2t``), with the check summaries and worst paths in ``release21_*.txt``.
- ``mutants_2_1.rst``: the draws of seeds 3 and 7 on the mended read-out, the survivors against the
  earlier arguments, the proof ``read-word-reset`` for seed 3 mutant 29, and seed 3 mutant 108,
  which changes the count and spectra ports after a start tag on the last word of a frame.
- ``release_2_2.rst``: release 2.2, the layout run ``rel22a`` of the sequencer mend, the stricter
  antenna deck's miss at a clock buffer, the second ECO round again with its own diode (variant
  ``base_eco2d``), and the clean run ``rel23a`` of commit 8d7f81c that signs the release off, with
  its check summaries in ``rel23a_checks.txt``.
- ``mutants_2_2.rst``: the default draw and the draws of seeds 3 and 7 on the mended sequencer, and
  the proof ``read-high-stuck`` for default survivor 107.
- ``pair_order_2_2.rst``: the bench cases for the order of full pairs, failing on 2692e6d and
  passing on 8fdc371, with the model's pair release at the fall of a long link reset.

The rows from ``readout`` to ``f2_eco`` are sign-off's figures: setup is the slow corner in function
mode, TNS the sum over missing endpoints, hold the worst corner, DRC the kit's decks. The rows
``east`` to ``fd`` are the flow's own, on placement parasitics in function mode, and their overflow
is global routing's after the clock tree. ``fd_ecob`` is sign-off's again. So are ``fd_ecoc``, ``fd_ecoc kit`` and ``release``.
The trial rows ``cg4`` and ``cg9`` are the flow's after global route, and ``r11a``, ``r11c``,
``r11c2``, ``release11``, ``sc5``, ``release12``, ``rel20c``, ``rel20e``, ``rel20g``, ``rel21a``, ``rel21a_eco2t``, ``rel21a_bench21``, ``rel21b``, ``rel22a``, ``rel22a_eco2d`` and ``rel23a`` are sign-off's, ``rel20e_ecod`` sign-off's timing alone, ``sc5`` and ``release12`` on the status-clear ECO's database. Up to ``fd_ecoc`` sign-off read the flow platform's copy of the cell Liberty (revision 0.1.3), and
from ``fd_ecoc kit`` (commit 2cf0f98) on it reads the kit's own (0.1.4), as the flow does.
