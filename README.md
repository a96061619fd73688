# Cowrie-ACS correlator core

Cowrie-ACS is the hybrid-filterbank autocorrelator core of a submillimetre limb-sounding
spectrometer. It takes eight 3-bit IF samples per cycle of a 133 MHz core clock (1.064 GS/s),
splits them into four overlapping complex subbands with fixed 24-tap decimating filters, requantizes
each band to three levels, correlates 24 complex lags per band and integrates the lag sums in eight
RM_IHPSG13_1P_64x64_c2_bm_bist SRAMs used ping-pong. Spectra leave on a 32-bit valid/ready stream on
a 100 MHz link clock, and each band's beyond-threshold count leaves once per count window on the core
clock. The block is hardened flat in IHP SG13G2 on the yield-approved cell list.

![Layout](runs/layout.png)

**Status: not signed off.** The last full `signoff run` ends SIGNOFF OPEN: every check that fails
is listed in `signoff/pending` with its figure, and the table below shows where each target stands.

## Targets and results

All figures are from the run `f2_eco` and its sign-off `build/signoff_f2_eco`, recorded in
`runs/eco_signoff.rst`, unless the row says otherwise. `f2_eco` is the routed database of commit
e7e68c2's RTL through the flow of commit db652bf (`make gds FLOW_VARIANT=f2 NUM_CORES=8`) and the
ECO of commit 0633079 (`make eco ECO_SOURCE=f2 NUM_CORES=8`). The same flow in a clean checkout
(`make signoff` of commit f3b8687, run `clean2`) built stage databases with the same SHA-1.

| Target (specification) | Result | Status |
|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 0.23/0.3 ns uncertainty | -0.974 ns, 17 endpoints: read-out record decisions to `write_data` (core clock), and `east_spec_ready` to the FIFO output word (link clock, -0.266 ns worst) | missed |
| Setup, typical and fast corners | +1.904 ns typical, +2.766 ns fast | met |
| Setup, shift mode (25 MHz) | +3.928 ns | met |
| Hold, slow, typical and fast corners, 50 ps uncertainty | +0.142 ns slow, +0.100 ns typical, +0.011 ns fast, both modes | met |
| West input delay 3.0 ns, east count output 3.4 ns, spectra 4.5 ns out and 4.0 ns ready in | in the SDC at the mean clock arrival; sign-off `sdc` and `constrained` pass; `east_spec_ready` to the FIFO output word misses by up to 0.266 ns at the slow corner, the other port paths meet | missed (ready input) |
| Slew, capacitance, fanout (Liberty and SDC) | 20 pins over the slew limit, 1 over 300 fF (`u_readout/write_data[13]`) | missed |
| Clock-pin slew at most 150 ps (typical) | 587.6 ps worst, 14 of 8,382 pins over, all FIFO entry registers | missed |
| Count latency at most 8 core cycles, identical in every band | 7 in every band (bench, `FIGURE count_latency_cycles`) | met |
| Eight samples per cycle, no stalls | 8.000 (bench workload, `FIGURE samples_per_cycle`) | met |
| About 4 MHz channels, lags 24 to 40 | 24 lags, 5.5 MHz channels (see below) | met within the accepted range |
| About 31,500 cells | 37,259 logic cells in synthesis | over the estimate, within the limit |
| Outline 1.6:1 east-west, 52% starting utilization | die 1949.76 x 1218.42 um (frozen), aspect 1.6002, 52.4% at the floorplan | met |
| Edges: samples and core clock west, outputs and link clock east, test and reset north | `scripts/check_placed.py` on the final database | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | sign-off `routing` passes with top layer Metal5 | met |
| Static IR drop 3% per rail | 0.173% (2.08 mV) with feed points at the assumed TopMetal2 crossings | met |
| Hold buffers under 8% of cell area | 3.89% (4,327 buffers) | met |
| Off-list instances zero in every netlist and the layout | 0 in the synthesized and final netlists, the final database and the GDS | met |
| DRC and LVS | kit DRC (862 rules, main and extra, no density) and LVS pass | met |
| Function on RTL and netlists, coverage, mutants, equivalence, crossings | bench 11 of 11 runs, gatesim, lines 100% and branches 98.0%, mutants 28 of 30 and 17 of 20, equiv and rtl pass, crossings pass | met |

The lag count follows the rule of the plan: the first synthesis at 32 lags gave about 46,000 cells,
and 24, the smallest accepted count, came nearest the estimate of 31,500. The channels are then
133/24 = 5.5 MHz apart, against the requirement's "about 4 MHz", which the accepted range of 24 to
40 lags already allows.

## RTL freeze

The RTL is frozen at commit 5a2ebae. The outline that it fixes, from the floorplan of the run
`freeze` at 52% starting utilization and 1.6:1, is a die of 1949.76 x 1218.42 um with a core of
1929.60 x 1198.26 um, and the floorplan keeps it (`ACS_DIE_SIZE` in `flow/config.mk`). From here on
an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

Four changes came after the freeze, each from a sign-off or ECO report, with its review row (F1 to
F4) in `doc/design_review.rst`:

- F1 (commit 11579fc): each integrator registers the read-out word beside its banks, and the
  read-out selects it with a one-hot band select, so that only registered data crosses to the east
  strip (setup -1.639 ns on 13 read-out endpoints in the run `freeze`, `runs/readout_change.rst`).
- F2 (commit e7e68c2): the sequencer gives the integrators its held drain pair and first-drain
  flag, which removes the west-port paths to them (-0.603 ns after an ECO round on the run
  `readout`, `runs/readout_change.rst`).
- F3 and F4 (merged in commit 607cbb9): the read-out's write data loads from registers through one
  AND-OR, and the FIFO's output word is prepared from registers so that `east_spec_ready` reaches
  only load enables (-0.974 ns from `in_flight[3]` and -0.266 ns from `east_spec_ready` in the
  sign-off of `f2_eco`, `runs/readout_fifo_restructure.rst`). Both keep every port's cycle
  behaviour, shown by k-induction proofs against the previous modules, and a reviewer who did not
  write them worked nine cases through cycle by cycle and ran both versions side by side.

## Open items

- Setup at the slow corner misses by 0.974 ns on 17 endpoints (`runs/f2_eco_setup_misses.txt`,
  worst path in `runs/f2_eco_worst_setup.txt`): nine from the read-out's record decisions through
  the band-word AND-OR to `write_data`, with weak gates on long nets, and eight from
  `east_spec_ready` to the FIFO output word. The read-out sits in the channel of band 1 and the FIFO
  entries in the channels of bands 1 and 2, away from each other and from the east strip. The ECO's
  timing does not agree with sign-off's: after its repair it read +0.055 ns, and its extraction of
  the finished `f2_eco` reads -0.458 ns where sign-off reads -0.974 ns. The cause is not found.
- 14 clock pins of FIFO entry registers exceed 150 ps at the typical corner (587.6 ps worst), and
  20 slew pins and one capacitance pin (`u_readout/write_data[13]`, 365.7 fF) exceed their limits,
  from the same spread of the FIFO and read-out over the SRAM channels.
- The placement has no region guides, so the FIFO and read-out are not held to the east strip
  (design review R7). Widening the strip to 250 um (run `east250`) did not keep them out of the
  channels.
- The project's placed-design check judged utilization on the routed database, where gate sizing
  counts (53.08% against 52 +- 1%, runs `clean2` and `f2_eco`). It now judges the starting
  utilization that the floorplan step reports (52.4% on the frozen outline) and prints the
  database's figure as a note (commit f8a9732, `runs/eco_signoff.rst`).
- Two mutants survive (29 of 30 and 19 of 20 caught, `build/so_mut1`), and neither changes an
  output port; `tb/README.rst` gives the reasons. `test=saturation` (a twelfth run) and a second
  part of `test=backpressure` catch the former survivors 22 and 101, and `test=tags` catches
  mutant 111. The twelfth run has not been through gatesim yet.
- `runs/signoff.csv` is not recorded, since no run has passed.
- The single `make signoff` from a clean checkout ran twice (runs `readout` and `clean2`); the ECO
  settings of the last figures (commit 0633079) came after `clean2` and have run only in the
  working checkout, on the flow database that `clean2` also built.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification: pipeline, filters, integration rules, memories, clocks, resets, test, floorplan, budgets |
| `doc/interface.rst` | ports, packets, registers, records, and the outcome where requests meet |
| `doc/design_review.rst` | review findings of the plan, their fixes and the runs that cover them |
| `doc/integration.rst` | what the chip needs around the block: outline, pins, clocks and insertion delays, budgets, resets, scan, power feed, the cell list and the hand-off views |
| `tb/README.rst` | testbench runs and what each covers |
| `runs/README.rst` | the run table and one record for each run that decided something |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`acs_core` is the top) |
| `model/` | bit-exact Python reference model and the coefficient generator |
| `tb/` | self-checking top-level testbench and its generated vectors |
| `constraints/` | SDC by clock and interface, for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts (floorplan, macros, pins, grid, scan, clock tree) |
| `scripts/` | cell-list builder and the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `tests/cases/` | bad inputs that each project check must reject |

## Tools

The sign-off is the machine's `signoff` command (version 1.6d), which this project needs and does
not contain. The rest comes with the image: OpenROAD and OpenROAD-flow-scripts, Yosys with
read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the one Debian package it may need (make).

## Commands

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the checks' failing cases, the four-state reset check, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make gds` | synthesis to GDS through the flow (`FLOW_VARIANT`, `NUM_CORES` as wanted) |
| `make signoff` | a clean rebuild to GDS, the ECO on the routed database (variant `base_eco`), the full `signoff run` on it with its figures recorded in `runs/signoff.csv`, the project's own scripts, and the flow's timing against sign-off's on the 20 worst endpoints |
| `make eco ECO_SOURCE=V` | the ECO on the routed variant V, written as `V_eco` (its own extraction, or `ECO_SPEF_SLOW` and `ECO_SPEF_FAST`) |
| `make views` | the hand-off views of the signed-off database in `build/views/` (`VIEWS_VARIANT=V` for another variant), checked against each other by `make check-views` |
| `make picture FLOW_VARIANT=V` | the layout picture of a variant's final database |
| `make unit-picture ACS_ODB=X.odb` | a picture of any database with the cells coloured by unit, the SRAMs and the fences outlined (1600 and 800 px) |
| `make extract-corners ACS_STAGE=6_final` then `make mode-timing ACS_SPEF_PREFIX=...` | the flow's timing of a routed stage on sign-off's corner parasitics, one mode and corner a session; `scripts/timing_agree.py` compares it with a sign-off run |
| `make cells` | the restricted library views in `build/cells/` |
| `python3 model/test_model.py` | the model's self checks |
| `python3 tb/gen_vectors.py --check` | the committed vectors against a fresh generation |

The figures in this file come from the run `f2_eco` (RTL of commit e7e68c2, flow of commit
db652bf, ECO of commit 0633079) and its sign-off `build/signoff_f2_eco`, unless a row names another
run. The earlier sign-offs (`freeze`, `readout`, `clean2`) are recorded in `runs/`.
