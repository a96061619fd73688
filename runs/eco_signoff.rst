Second change after the freeze, clock leaves, the ECO stage and their sign-off runs
==================================================================================

These runs follow ``readout_signoff.rst``. All use the frozen outline (die 1949.76 x 1218.42 um).

Runs
----

``east250`` (stopped after the clock tree)
  The RTL of ``readout`` with the east strip widened from 80 to 250 um (``ACS_EAST_STRIP=250``),
  to give the FIFO and read-out room outside the SRAM channels. The placement still crowded the
  FIFO into the east end of the channels of bands 1 and 2 (52 to 78% per 50 um bin), and after
  the tree 50 of 1,005 leaf buffers lay more than 60 um from their registers (worst 153 um),
  against 89 of 1,019 (worst 456 um) in ``readout``. It was stopped at global routing in favour of
  moving the leaf buffers themselves, and the plan's 80 um strip stays.

``base_eco`` (ECO trials on the ``readout`` database, stopped)
  ``make eco`` on the routed ``readout`` database with sign-off's parasitics. The trials found the
  tool behaviour that the committed ``flow/eco.tcl`` works around: the resizer stopped with
  RSZ-0074 (a two-pin net in ``u_sequencer`` whose global route it could not follow) until the
  session's global-route estimates were set up before the extracted parasitics were read over
  them; moving clock leaf buffers on the routed database left their pins without access
  (DRT-1231); and rerouting only the changed nets, or also every net within 3 um of a change,
  still stopped with DRT-1231 on unchanged cells beside new ones, so the ECO now destroys every
  signal wire and routes again from the global routes. The setup repair of these trials reached
  -0.603 ns at the slow corner, its worst path from ``west_tag[0]`` to ``u_band0.u_integrator/first``,
  which led to the second RTL change (F2, ``readout_change.rst``).

``f2`` and ``clean2`` (RTL of commit e7e68c2, flow of commit db652bf)
  ``make gds FLOW_VARIANT=f2 NUM_CORES=8`` in the working checkout, and ``make signoff
  NUM_CORES=8`` in a fresh clone of commit f3b8687 (``clean2``), built the same databases: the
  SHA-1 of every stage's database agrees between the two (placement f7fa9e25, tree 68a731a2,
  route 93481422). After the tree, ``flow/clock_leaves.tcl`` moved 81 of 1,013 leaf buffers back
  to their registers (``acs clock leaves`` in the tree log).

``clean2`` sign-off (ECO timed in the flow's mode)
  The ECO of commit f3b8687 timed the flow's own constraint mode, where ``test_mode`` and
  ``scan_en`` are free; paths from them into the FIFO entry gates (-1.0 ns) held the setup repair,
  and hold repair inserted no buffer. Sign-off of ``base_eco`` (``build/signoff_full`` in the
  clone, 1,360 s): SIGNOFF FAIL, 25 checks passed (DRC and LVS among them); setup -0.887 ns at
  the slow corner (19 endpoints, ``u_readout/in_flight[3]`` to ``write_data``), hold -0.176 ns at
  the fast corner (25 endpoints, scan paths between FIFO entries), 14 clock pins over 150 ps
  (worst 582 ps), 22 slew pins and 1 capacitance pin. The project's scripts: scan shift passes on
  all eight chains, reset X check passes, off-list 0, hold buffers 3.89%, clock report written,
  check placed fails its utilization test only (53.08% on the routed database against 52 +- 1).

``f2_eco`` (ECO of commit 0633079)
  ``make eco ECO_SOURCE=f2 NUM_CORES=8`` with the ECO timing the function mode that sign-off
  judges, and with buffers put before each endpoint that still missed hold after
  ``repair_timing -hold`` (five rounds, 93 buffers). On the ECO's own extraction setup went from
  -1.409 to +0.055 ns and hold from -0.280 to 0.000 ns; every signal wire was then routed again
  (50,378 wires), with no antenna violation left. Its sign-off is below.

  A second ECO round on ``f2_eco`` (``f2_eco2``, commit 0633079) was started to test the script on
  its own output: its extraction read -0.458 ns and 2 setup endpoints where sign-off reads
  -0.974 ns and 17 on the same database, and it was stopped during detailed routing to free the
  machine for the last runs. That disagreement between the ECO's timing and sign-off's is not
  explained; the same rules, cut resistances and SDC (with its 5% derates) are read in both.

Sign-off of ``f2_eco``
----------------------

``signoff run signoff/acs_core.toml -D variant=f2_eco --out build/signoff_f2_eco``, then the
project's scripts (``FLOW_VARIANT=f2 scripts/run_steps.sh build/signoff_steps_f2 signoff-scan-shift
reset-xcheck signoff-off-list signoff-hold-buffers signoff-clock signoff-check-placed``).

::

  SIGNOFF OPEN acs_core (not signed off): 26 passed; open: slack, clocks, electrical, record;
  not applicable: frozen, rebuilt, levels, faults

Lock, design, size, bench, placement, structure, grid, antenna, macros, crossings, parasitics,
equiv, corners, coverage, constrained, exceptions, sdc, gatesim, power, mutants, rtl, routing, IR,
LVS, DRC (862 KLayout rules, no marker) and goals passed. Everything that fails is on the pending
list (``signoff/pending``).

The setup misses, all 17 of them, are in ``f2_eco_setup_misses.txt``, and the worst path is in
``f2_eco_worst_setup.txt``. Nine run from the read-out's ``in_flight`` and ``bands_left`` registers
through the record decisions and the band-word AND-OR to ``u_readout/write_data`` (a ``nand2_1``
drives 226 fF there, 2.33 ns); eight run from ``east_spec_ready`` to the FIFO output word on the
link clock (-0.266 ns worst). The 14 clock pins over 150 ps are FIFO entry registers, the 20 slew
pins are in ``u_band3.u_integrator``'s drain logic and the read-out, and the capacitance pin is
``u_readout/write_data[13]`` driving the write-data bus to FIFO entries spread over the channels.
``f2_eco_density.txt`` shows those channel ends at 90 to 102% per 50 um bin after the ECO.

================================== ============================== ====================
Figure                             Value                          Limit
================================== ============================== ====================
setup slack, func, slow            -0.974 ns, 17 endpoints        0
setup slack, func, typical / fast  +1.904 / +2.766 ns             0
setup slack, shift, slow           +3.928 ns                      0
hold slack, func, slow/typ/fast    +0.142 / +0.100 / +0.011 ns    0
clock-pin slew, typical            587.6 ps, 14 pins over         150 ps
clock latency / skew, slow         3.308 / 1.034 ns
port skew                          0.337 ns                       0.5 ns
IR drop                            0.173% (2.08 mV)               3%
power, workload                    95.7 mW
logic cells (synthesis)            37,259                         planned 31,500
cell area, utilisation             1,023,853 um2, 61.9%
router violations, DRC markers     0, 0
mutants                            28 of 30, 17 of 20             85%, 70%
coverage, lines / branches         100% / 98.0%                   90%
================================== ============================== ====================

Project scripts: scan shift passes on all eight chains (8,382 flops, 12 patterns), reset X check
passes, off-list 0 in the synthesized and final netlists, the database and the GDS (136,196 kit
cell placements), hold buffers 4,327 (3.89% of cell area against 8%), clock report written
(``clock_f2_eco_6_final_*.txt``: core clock mean insertion 3.47 ns slow, 1.56 ns fast), and the
placed-design check passes everything but its utilization test (53.08% on the routed database
against 52 +- 1%).

That test read the database, where the sizing of placement and repair counts (0.64 points already on
the first placement after the freeze, run in CI), while the target is the starting utilization. It
now judges the figure that the floorplan step reports (``--floorplan-log``; 52.4% on the frozen
outline for this netlist) and prints the database's figure as a note, and a case with a 58.0%
floorplan log must fail (``make check-placed-case``). Run again that way on ``f2_eco``, the check
passes in full, all eight chains traced.

The layout picture ``layout.png`` is this database (``make picture FLOW_VARIANT=f2_eco``): cell
outlines, fill included, with Metal5 and TopMetal1.
