Cowrie-ACS release notes
========================

Release 2.2
-----------

Release 2.2 mends one fault of release 2.1 and is a new layout of the mended RTL with release 2.1's
flow. The figures come from run ``rel23a``, a clean ``make signoff`` of commit 8d7f81c.

- Full pairs are read out in the order in which they became full. In release 2.1, once a pair had
  been read, freed and taken again while the other pair stayed full, the sequencer still named the
  reused pair as the older one, so its later record went out first. This could follow a stall with
  readbacks waiting or a link reset during a record.

The bench gains a case for each of the two ways (``test=backpressure`` and ``test=reset_link``), and
the interface description's rule for a write in the start word now reads as the specification's
(design review, rows I1 and I2). The second timing ECO round now takes a diode list of its own, for
a clock buffer input that the stricter antenna deck flagged after the round had routed the clock
nets again.

Run ``rel23a``, ``make signoff NUM_CORES=8`` of commit 8d7f81c in a fresh clone with release 1.2
built beside it, gave SIGNOFF PASS (30 checks, ``lock`` compared, ``frozen`` 4 of 4, ``goals`` 8 of 8)
with setup +0.343 ns at the slow corner and hold +0.131 ns at the fast corner. All eleven project
steps and the timing agreement passed. ``--release`` gave SIGNOFF PASS (31 checks), ``make views``
passed 7 of 7 and ``make view-timing`` 508 checks (``runs/release_2_2.rst``).

Release 2.1
-----------

Release 2.1 mends three faults of release 2.0 and is a new layout of the mended RTL with release
2.0's flow and a second timing ECO round. The figures come from commit 86cd685.

- A pair is free again once its last word is in the crossing FIFO, even with replies waiting behind
  it. In release 2.0 the read-out kept the pair until every queued reply was written, so a stall of
  about 1 us with a few readbacks could drop the next integration.
- A link reset adds to ``LINK_DROPS`` the records of the pair in read-out that were not yet begun and
  every record or reply begun and not fully accepted. Release 2.0 also counted the records of that
  pair that had already been delivered.
- The FIFO takes the accept into one flop, which the link reset does not clear, and the read pointer
  adds it at the next edge. In release 2.0 the link reset's immediate clear of the east output
  register reached the read pointer's D pins, so a reset falling at a link edge could leave a mixed
  pointer and false record counts. The returned read pointer is one link cycle later, which every
  figure of the specification's Resets section still covers.

The specification and the interface description state seven rules that a reader had to guess
(design review, row H4). The bench gains cases for the first two faults, and two checks with their
failing cases cover the third (``make reset-capture`` and ``make fifo-reset-edge``). The bench's
``LINK_DROPS`` check is now exact, apart from one case that the ports cannot tell apart.

The flow changes are these:

- A second timing ECO round runs on the first round's routed database. It repairs setup on the
  extraction, hold to 0.13 ns, and the input ports' hold to 0.25 ns with a buffer in front of their
  loads. After one round, sign-off read setup -0.095 ns on two paths from ``west_valid`` and hold
  0.054 ns on the scan inputs.
- The flow's timing reports read the constraints after the parasitics, so the port budgets take the
  same reference register as sign-off's. The ECO session still reads them first.

Run ``rel21a`` built the new layout with one ECO round from commit 95e3de2 and release 1.2 beside
it. The second round ran in the same clone, which was then brought forward to commit 86cd685, and
its sign-off gave SIGNOFF PASS (30 checks, ``lock`` compared, ``frozen`` 4 of 4, ``goals`` 8 of 8)
with setup +0.149 ns at the slow corner and hold +0.111 ns at the fast corner. All eleven project
steps and the timing agreement passed. ``--release`` gave SIGNOFF PASS (31 checks), ``make views``
passed 7 of 7 and ``make view-timing`` 508 checks (``runs/release_2_1.rst``). The bench then gained
a case for a start tag on a frame's last word (commit 88e37c6), which catches seed 3 mutant 108 and
changes no file that the layout is built from (``runs/mutants_2_1.rst``). Run ``rel21b``, one
``make signoff NUM_CORES=8`` in a fresh clone of commit 86cd685, rebuilt the same databases and
passed all three steps with the same figures.

Release 2.0
-----------

Release 2.0 is a new base layout with release 1.2's function, figures from commit ec6c815. The
status-counter clear is now part of the RTL, model and testbench, which equal release 1.2's patched
sources but for the paths that pointed at the patched copy (``runs/fold_2_0.rst``). Tests were added
after the fold for mutant draws with seeds 3 and 7 (``runs/mutants_2_0.rst``). The layout holds 948
spare cells in 74 groups for later fixes in the metal layers alone (Cowrie-ACS correlator core
specification, section Spare cells; integration notes, section Spare cells). The pins, their order
and the outline are release 1.2's, which sign-off's ``frozen`` items confirm against release 1.2's
database built from its own commit in the same run.

The flow changes are these:

- The spares are placed by ``flow/spares.tcl`` after global placement and fixed after legalization,
  and ``scripts/check_spares.py`` checks them on the placement in CI and on the final views.
- One timing ECO round reads its own extraction, made in a session of its own, with every net found,
  and routes only the nets it touches and the clock nets (``runs/timing_eco_2_0.rst``). It repairs
  hold to 0.16 ns, keeping 0.25 ns of setup slack. Release 1.1's second round is gone. It also puts
  a diode beside each gate pin named in ``flow/eco_diodes.txt``, one clock gate input where the
  stricter antenna deck read 200.7 in run ``rel20e``.
- A data slew limit of 0.75 ns in the flow's constraints makes repair size the fanout trees. The
  path from ``drain_step[1]`` that was release 1.2's worst now has 2.039 ns of slack.
- The pins are placed from ``flow/pin_places.tcl``, release 1.2's places.

Run ``rel20g``, one ``make signoff NUM_CORES=8`` in a fresh clone of commit ec6c815, gave SIGNOFF
PASS (30 checks, ``lock`` compared) and passed all nine project steps, the stricter antenna deck
among them. ``--release`` gave SIGNOFF PASS (31 checks), and ``make views`` and ``make view-timing``
passed (``runs/release_2_0.rst``). The earlier run ``rel20e`` was brought forward by hand during the
run and failed the stricter antenna step on one gate.

Property proofs in ``formal/`` now cover the mutant survivors of the three draws but one. One proof
showed that the reason given for mutant 12 (default draw) was wrong. The specification's Resets
section now gives the fourth ``core_clk`` edge for the link as the core side sees it, and the
seventh for the first FIFO write after a core reset, as the RTL has them. The bench checks that
bound (commit 9054641), which catches mutant 12 and raises the draws to 30, 27 and 27 of 30
(``runs/mutants_2_0.rst``). No file that the layout is built from changed after commit ec6c815.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, slow corner unless stated)
     - Release 1.2 (``release12``)
     - Release 2.0 (``rel20g``)
   * - Setup, function mode
     - +0.120 ns
     - +0.157 ns
   * - Hold, fast corner
     - +0.093 ns
     - +0.095 ns
   * - ``core_clk`` insertion, skew
     - 1.759 ns, 0.339 ns
     - 1.767 ns, 0.374 ns
   * - Power, clock power (typical)
     - 79.0 mW, 18.7 mW
     - 80.3 mW, 18.7 mW
   * - Cell area
     - 962,973 um2
     - 1,030,951 um2
   * - Logic cells, synthesis
     - 37,433, 39,118
     - 37,433, 39,118
   * - Spare and tie cells
     - --
     - 948 and 312 (16,467 um2, 1.62%)
   * - Hold buffers
     - 1,655 (1.58%)
     - 6,204 (5.54%)
   * - Nets routed again by the timing ECO
     - all, in two rounds
     - 9,312 touched and 1,612 more
   * - Stricter antenna deck
     - 0 violations
     - 0 violations

Release 1.2
-----------

Release 1.2 is commit c0bfffb. A write packet to ``DROPPED``, ``LINK_DROPS``, ``RB_REJECTED`` or
``DISCARDED`` clears that counter, and ``ID`` reads version 2 (Cowrie-ACS interface, section
Registers). Nothing else changes at the ports.

The change was made as an ECO on the routed database of release 1.1, which ``make`` still rebuilds
unchanged. The RTL, model and testbench changes are patches in ``eco/status_clear/`` that the build
applies to a copy of the frozen sources, and ``flow/status_clear.tcl`` adds 85 cells to release
1.1's final database without moving, removing or resizing any cell. The design review gives the
cases E1 to E13 of the change, and ``runs/status_clear_1_2.rst`` the ECO's trials and its release
run.

Run ``release12`` was ``make signoff NUM_CORES=8`` in a fresh clone of commit c0bfffb beside the
locked limits. It rebuilt release 1.1 with the databases of ``release11`` (SHA-1) and gave SIGNOFF
PASS for both configurations, 29 checks for ``acs_core`` and 30 for ``acs_core_status_clear`` with
``frozen``, and all 21 steps passed. ``signoff run --release`` of the ECO's configuration gave SIGNOFF PASS with 31 checks, although without the kit's extra DRC rules, which it leaves out on designs of over 10,000 cells. ``make views`` and ``make view-timing`` passed on the
ECO's database. CI passed 24 of 24 steps in a fresh clone of the same commit with an empty HOME.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, slow corner unless stated)
     - Release 1.1 (``release11``)
     - Release 1.2 (``release12``)
   * - Setup, function mode
     - +0.120 ns
     - +0.120 ns
   * - Hold, fast corner
     - +0.093 ns
     - +0.093 ns
   * - Cells added, moved or removed
     - --
     - 85, 0, 0
   * - Nets routed again
     - --
     - 227
   * - Worst setup through an added cell (flow timing)
     - --
     - 1.163 ns
   * - Cell area
     - 962,151 um2
     - 962,973 um2
   * - Power (typical, workload)
     - 79.0 mW
     - 79.0 mW

The hand-off views of release 1.2 carry sign-off's 5% derates and come in an early and a late file
for each corner. Against flat timing of the same wrapper, no port check of the slow or fast view is
more than 20 ps optimistic or 100 ps pessimistic (run ``release12``, 508 checks, residuals -0.019 to
0.000 ns). The views of release 1.1 were nominal, and their west-input hold was 0.106 to 0.149 ns
optimistic in the same comparison (``runs/views_1_2.rst``).

Release 1.1
-----------

Release 1.1 is commit 1ea8946. It redesigns the core clock tree below the clock gates
(Cowrie-ACS correlator core specification, section Clock tree) and changes nothing else.

The core clock tree
~~~~~~~~~~~~~~~~~~~

In release 1.0 the tree step built a binary tree below each clock gate, ten levels deep under each
band gate, and balanced the rest with 94 delay buffers. In release 1.1 we clone each clock gate
among its registers, put a sized driver and leaf buffers below each clone, and let the tree step
build one tree above the gate cells (``flow/clock_gates.tcl``, ``flow/clock_balance.tcl``).

The table gives sign-off's figures at the slow corner unless the row says otherwise. The figures of
release 1.1 are those of run ``release11``.

.. list-table::
   :header-rows: 1
   :widths: 28 22 30 20

   * - Figure
     - Release 1.0 (run ``release``, commit 2cf0f98)
     - Release 1.1 (run ``release11``, commit 1ea8946)
     - Target of 1.1
   * - ``core_clk`` mean insertion
     - 3.346 ns
     - 1.759 ns
     - at most 2.2 ns
   * - ``core_clk`` register spread (``clock_skew_ns``)
     - 0.955 ns
     - 0.340 ns
     - at most 0.5 ns
   * - Insertion at the fast corner
     - 1.413 ns
     - 0.817 ns
     -
   * - Delay buffers added by the tree step
     - 94
     - 0 (279 balance buffers of our own, listed by gate cell in the clock report)
     - reported with reasons
   * - Clock network power (typical, workload activity, estimate)
     - 37.1 mW
     - 18.7 mW
     - at most 30 mW
   * - Total power (same)
     - 98.0 mW
     - 79.0 mW
     - lower
   * - Setup slow, function mode
     - +0.067 ns
     - +0.120 ns
     - no worse
   * - Hold fast, function mode
     - +0.017 ns
     - +0.093 ns
     - no worse
   * - Clock-pin slew, worst (typical)
     - 147.4 ps
     - 75.7 ps
     - at most 150 ps
   * - Port register spread
     - 0.305 ns
     - 0.146 ns
     - at most 0.5 ns
   * - Hold buffers, share of cell area
     - 3.44% (3,849)
     - 1.59% (1,655)
     - under 8%
   * - Cell area
     - 1,029,683 um2
     - 962,151 um2
     -
   * - Every sign-off check
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks, locked limits compared)
     - SIGNOFF PASS from a clean clone

The trials on the placement of release 1.0 (``make clock-trial``), the review of the plan, the
clean runs ``r11a`` and ``r11c``, ``r11c2`` and the release run are recorded in
``runs/clock_tree_1_1.rst``. The review rows C1 to C17 are in the Design review, section Clock tree
review.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Run
     - Commit
     - Result
   * - ``r11c``
     - 7161d70
     - failed one item of ``electrical``, the load on one SRAM output (64.36 fF against the
       macro's 64 fF)
   * - ``r11c2``
     - 0c78d40, second ECO round on the database of ``r11c``
     - passed
   * - ``release11``
     - 1ea8946
     - ``make signoff NUM_CORES=8`` SIGNOFF PASS with 29 checks (``lock`` among them) and all nine
       steps passed, ``signoff run --release`` SIGNOFF PASS with 30 checks, ``make views`` passed
       its seven steps, ``make view-timing`` passed
   * - ``release11b``
     - 95e6c81
     - the databases of ``release11`` again (SHA-1), SIGNOFF PASS with 29 checks and ``lock``
       compared, all ten steps passed, the stricter antenna check (0 violations) among them
   * - CI (``bash .ci/run``)
     - 95e6c81
     - 18 of 18 steps passed in a fresh clone with an empty HOME

The clean run ``r11c`` failed on that SRAM output load after the ECO had routed every net again.
Commit 0c78d40 therefore runs the ECO a second time on the result of the first round
(``base_eco2``), whose extraction sees the new routes. That round on the database of ``r11c`` is
run ``r11c2``.

Release 1.1 was signed off by run ``release11``, a ``make signoff NUM_CORES=8`` from a fresh clone
of commit 1ea8946 beside the locked limits. ``runs/signoff.csv`` holds the figures of that run, and
its record is ``runs/clock_tree_1_1.rst``. Its databases equal those of ``r11c`` (commit 7161d70)
and of ``r11c2`` (the second ECO round of commit 0c78d40 on them), so the figures that name those
runs are its own. The views were made again with commit d52d746, which reads the flow's own
parasitics with sign-off's path divider, and they passed again.

The stricter antenna check (``scripts/antenna_strict.py``, the kit's antenna deck with a diffusion
counted as a diode only from the metal that joins it) is a step of ``make signoff`` from commit
41d072a on. Run ``release11`` predates it, so the script was run alone on the GDS of that run and
found no violation (0 violations in 31 rule categories, 9 minutes). It was not run on release 1.0.

Run ``release11b`` is a clean ``make signoff`` of commit 95e6c81, which has the antenna step and
the parasitics fix. ``signoff run --release`` and ``make views`` were not run on it.

Release 1.0
-----------

Release 1.0 is commit 2cf0f98, with the RTL of commit 607cbb9.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure is from the run ``release`` unless the row says otherwise. That run is the clean
``make signoff`` of commit 2cf0f98 with its sign-off ``build/signoff_full``, recorded in
``runs/release_1_0.rst`` and ``runs/signoff.csv``. Its stage databases equal those of the working
run ``fd`` from placement to detailed routing (SHA-1), and its final database gives the same figures
as the earlier ECO ``fd_ecoc``. Sign-off times with the kit's own cell and SRAM Liberty (cell
revision 0.1.4), as the flow does.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Target (specification)
     - Result
     - Status
   * - Setup, slow corner 1.08 V 125 C, 5% OCV, 0.23/0.3 ns uncertainty
     - +0.067 ns (function mode)
     - met
   * - Setup, typical and fast corners
     - +1.829 ns typical, +2.685 ns fast
     - met
   * - Setup, shift mode (25 MHz)
     - +3.973 ns slow
     - met
   * - Hold, slow, typical and fast corners, 50 ps uncertainty
     - +0.135 ns slow, +0.088 ns typical, +0.017 ns fast, both modes
     - met
   * - West input delay 3.0 ns, east count output 3.4 ns, spectra 4.5 ns out and 4.0 ns ready in
     - in the SDC at the mean clock arrival, every port path meets at every corner, port registers
       within 0.305 ns
     - met
   * - Slew, capacitance, fanout (Liberty and SDC)
     - no pin over
     - met
   * - Clock-pin slew at most 150 ps (typical)
     - 147.4 ps worst, no pin over
     - met
   * - Count latency at most 8 core cycles, identical in every band
     - 7 in every band (bench, ``FIGURE count_latency_cycles``)
     - met
   * - Eight samples per cycle, no stalls
     - 8.000 (bench workload, ``FIGURE samples_per_cycle``)
     - met
   * - About 4 MHz channels, lags 24 to 40
     - 24 lags, 5.5 MHz channels (see below)
     - met within the accepted range
   * - About 31,500 cells
     - 37,345 logic cells (39,036 in synthesis with ABC's buffers)
     - over the estimate, within the limit
   * - Outline 1.6:1 east-west, 52% starting utilization
     - die 1949.76 x 1218.42 um (frozen), aspect 1.6002, 52.4% at the floorplan
     - met
   * - Edges: samples and core clock west, outputs and link clock east, test and reset north
     - ``scripts/check_placed.py`` on the final database, with both fences
     - met
   * - Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
     - sign-off ``routing`` passes with top layer Metal5
     - met
   * - Static IR drop 3% per rail
     - 0.152% (1.83 mV) with feed points at the assumed TopMetal2 crossings
     - met
   * - Hold buffers under 8% of cell area
     - 3.44% (3,849 buffers)
     - met
   * - Off-list instances zero in every netlist and the layout
     - 0 in the synthesized and final netlists, the final database and the GDS
     - met
   * - DRC and LVS
     - kit DRC (862 rules, no density) and LVS pass
     - met
   * - Function on RTL and netlists, coverage, mutants, equivalence, crossings
     - bench 12 runs (16 of 16 items), gate-level simulation, coverage, mutants 28 of 30 and 19 of
       20 caught, equiv, rtl and crossings pass
     - met

Power is 98.0 mW at the typical corner with the activity of the workload run (sign-off ``power``,
SRAMs by their Liberty). It is an estimate, because the activity comes from a simulation without
cell delays and so leaves out glitch power.

The lag count follows the rule of the plan. The first synthesis at 32 lags gave about 46,000
cells, and 24, the smallest accepted count, came nearest the estimate of 31,500. The channels are
then 133/24 = 5.5 MHz apart, against the requirement's "about 4 MHz", which the accepted range of
24 to 40 lags already allows.

The sign-offs before the release run (``freeze``, ``readout``, ``clean2``, ``f2_eco``, ``fd_ecob``,
``fd_ecoc``) are recorded in ``runs/``.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 5a2ebae. The outline that it fixes comes from the floorplan of the run
``freeze`` at 52% starting utilization and 1.6:1. It is a die of 1949.76 x 1218.42 um with a core
of 1929.60 x 1198.26 um, and the floorplan keeps it (``ACS_DIE_SIZE`` in ``flow/config.mk``). After
the freeze an RTL change needs a reason from a report, a review or a failing test, recorded in
``runs/``.

Four changes came after the freeze, each from a sign-off or ECO report. Their review rows F1 to F4
are in the Design review, section Changes after the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 10 12 44 34

   * - Change
     - Commit
     - What changed
     - Report that called for it
   * - F1
     - 11579fc
     - Each integrator registers the read-out word beside its banks, and the read-out selects it
       with a one-hot band select, so that only registered data crosses to the east strip.
     - setup -1.639 ns on 13 read-out endpoints in the run ``freeze``
       (``runs/readout_change.rst``)
   * - F2
     - e7e68c2
     - The sequencer gives the integrators its held drain pair and first-drain flag, which removes
       the west-port paths to them.
     - -0.603 ns after an ECO round on the run ``readout`` (``runs/readout_change.rst``)
   * - F3
     - merged in 607cbb9
     - The read-out's write data loads from registers through one AND-OR.
     - -0.974 ns from ``in_flight[3]`` in the sign-off of ``f2_eco``
       (``runs/readout_fifo_restructure.rst``)
   * - F4
     - merged in 607cbb9
     - The FIFO's output word is prepared from registers, so that ``east_spec_ready`` reaches only
       load enables.
     - -0.266 ns from ``east_spec_ready`` in the sign-off of ``f2_eco``
       (``runs/readout_fifo_restructure.rst``)

F3 and F4 keep the cycle behaviour of every port, which k-induction proofs against the previous
modules show. A review made apart from their writing worked nine cases through cycle by cycle and
ran both versions side by side.

Release run
~~~~~~~~~~~

The release run (``runs/release_1_0.rst``) was made in a fresh clone of commit 2cf0f98 with an
empty ``build/``:

1. ``make signoff NUM_CORES=8`` ran synthesis to GDS, the ECO (variant ``base_eco``), ``signoff
   run`` with ``--record``, and the project's scripts. It gave SIGNOFF PASS with 28 checks passed.
   ``lock`` was not applicable, since the clone had no locked limits beside it. All nine steps
   passed, among them scan shift through the 8 chains (8,388 flops), the four-state reset check, no
   off-list instance in the netlists, database or GDS, hold buffers 3.44% of cell area, the clock
   report, the floorplan and scan target check, and the flow's timing against sign-off's (0.026 ns
   slow, 0.029 ns fast on the 20 worst endpoints, against 0.150 ns).
2. ``signoff run signoff/acs_core.toml --release`` gave SIGNOFF PASS with 29 checks passed
   (``lock`` not applicable, as above). Its ``record`` check found the figures equal to those that
   step 1 recorded.
3. ``make views`` wrote the 12 views in ``build/views/`` in seven steps, and all passed.
   ``check_views`` finds the nine files that name ports in agreement on 131 signal ports and the
   LEF equal to the die.

CI (``bash .ci/run``, the test command ``make ci``) passed 16 of 16 steps in a fresh clone of
commit 543fd06 with an empty HOME.

Every check of sign-off is closed at every corner and in both modes, and the pending list
(``signoff/pending``) is empty. The commits after 2cf0f98 change documents, records and a trial
switch of the flow that is off (``ACS_GATE_BUFFERS``), and no result.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

``make signoff ACS_RELEASE=1.0`` builds release 1.0 (commit 2cf0f98) from the current checkout. The
variable selects its tree step, its SRAM lead of 1.0 ns, its hold margin of 0.05 ns and its ECO.
From the placed database of run ``fd`` the tree step with ``ACS_RELEASE=1.0`` gave the database of
release 1.0 again (SHA-1 ``ed43a2a9``, trial ``r10b`` with the flow of commit d8405a1, ``make
clock-trial FLOW_VARIANT=r10b ACS_RELEASE=1.0``). The steps after the tree were not rerun for 1.0.
