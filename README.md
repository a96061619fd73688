# Cowrie-ACS correlator core

Cowrie-ACS is the hybrid-filterbank autocorrelator core of a submillimetre limb-sounding
spectrometer. It takes eight 3-bit IF samples per cycle of a 133 MHz core clock (1.064 GS/s),
splits them into four overlapping complex subbands with fixed 24-tap decimating filters, requantizes
each band to three levels, correlates 24 complex lags per band and integrates the lag sums in eight
RM_IHPSG13_1P_64x64_c2_bm_bist SRAMs used ping-pong. Spectra leave on a 32-bit valid/ready stream on
a 100 MHz link clock, and each band's beyond-threshold count leaves once per count window on the core
clock. The block is hardened flat in IHP SG13G2 on the yield-approved cell list.

![Layout](runs/layout.png)

**Status: not signed off.** The last full `signoff run` ends SIGNOFF FAIL. Every miss is listed
in `signoff/pending` with its figure, and the table below shows where each target stands.

## Targets and results

All figures are from the run ``freeze`` (RTL of commit 5a2ebae) and its sign-off
`build/signoff_freeze`, recorded in `runs/freeze_signoff.rst`, unless the row says otherwise.

| Target (specification) | Result | Status |
|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 0.23/0.3 ns uncertainty | -1.639 ns, 13 endpoints on the read-out nets | missed |
| Setup, shift mode (25 MHz) | +3.512 ns | met |
| Hold, slow and fast corners, 50 ps uncertainty | +0.211 ns slow, +0.014 ns fast | met |
| West input delay 3.0 ns, east count output 3.4 ns, spectra 4.5 ns out and 4.0 ns ready in | in the SDC at the mean clock arrival; sign-off `sdc` and `constrained` pass, and every port path meets except the misses above | met |
| Slew, capacitance, fanout (Liberty and SDC) | 187 pins over the slew limit and 3 SRAM outputs over 64 fF, all on the read-out nets | missed |
| Clock-pin slew at most 150 ps (typical) | 313.6 ps at one pin, all other 8,242 pins within | missed |
| Count latency at most 8 core cycles, identical in every band | 7 in every band (bench, `FIGURE count_latency_cycles`) | met |
| Eight samples per cycle, no stalls | 8.000 (bench workload, `FIGURE samples_per_cycle`) | met |
| About 4 MHz channels, lags 24 to 40 | 24 lags, 5.5 MHz channels (see below) | met within the accepted range |
| About 31,500 cells | 37,060 logic cells in synthesis (38,721 with buffers and ties) | over the estimate, within the limit |
| Outline 1.6:1 east-west, 52% starting utilization | die 1949.76 x 1218.42 um, aspect 1.6002, 52% at the floorplan | met |
| Edges: samples and core clock west, outputs and link clock east, test and reset north | `scripts/check_placed.py` on the final database | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | sign-off `routing` passes with top layer Metal5 | met |
| Static IR drop 3% per rail | 0.18% (2.16 mV) with feed points at the assumed TopMetal2 crossings | met |
| Hold buffers under 8% of cell area | 3.35% (3,667 buffers) | met |
| Off-list instances zero in every netlist and the layout | 0 in the synthesized and final netlists, the final database and the GDS | met |
| DRC and LVS | kit DRC (main and extra rules, no density) and LVS pass | met |
| Function on RTL and netlists, coverage, mutants, equivalence, crossings | bench 11 of 11 runs, gatesim 22 of 22, lines 100% and branches 98.1%, mutants 27 of 30 and 18 of 20, equiv and rtl pass, crossings pass | met |

The lag count follows the rule of the plan: the first synthesis at 32 lags gave about 46,000 cells,
and 24, the smallest accepted count, came nearest the estimate of 31,500. The channels are then
133/24 = 5.5 MHz apart, against the requirement's "about 4 MHz", which the accepted range of 24 to
40 lags already allows.

## RTL freeze

The RTL is frozen at commit 5a2ebae. The outline that it fixes, from the floorplan of the run
`freeze` at 52% starting utilization and 1.6:1, is a die of 1949.76 x 1218.42 um with a core of
1929.60 x 1198.26 um, and the floorplan keeps it (`ACS_DIE_SIZE` in `flow/config.mk`). From here on
an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

Two changes came after the freeze, each from a sign-off or ECO report, with its review rows F1 and
F2 in `doc/design_review.rst` and its record in `runs/readout_change.rst`:

- F1 (commit 11579fc): each integrator registers the read-out word beside its banks, and the
  read-out selects it with a one-hot band select, so that only registered data crosses to the east
  strip (setup -1.639 ns on 13 read-out endpoints in the run `freeze`).
- F2 (commit e7e68c2): the sequencer gives the integrators its held drain pair and first-drain
  flag, which removes the west-port paths to them (-0.603 ns after an ECO round on the run
  `readout`).

## Open items

- Setup at the slow corner misses by 1.64 ns on 13 read-out endpoints, and 187 pins break the slew
  limit on the same nets (`runs/freeze_signoff.rst`). The read data of the eight banks crosses the
  SRAM column to a 4:1 mux in the east strip. The fix we expect to close it selects the band at each
  channel and registers the word there, which is an RTL change after the freeze and needs its review.
- One clock pin (`u_readout/read_address[4]`) has 313.6 ps of slew at the typical corner.
- The placement has no region guides yet, so the filter region is only 32% dense and logic spreads
  into the SRAM column (design review R7).
- `runs/signoff.csv` is not recorded, since no run has passed.
- Four mutants survive, listed in `tb/README.rst`.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification: pipeline, filters, integration rules, memories, clocks, resets, test, floorplan, budgets |
| `doc/interface.rst` | ports, packets, registers, records, and the outcome where requests meet |
| `doc/design_review.rst` | review findings of the plan, their fixes and the runs that cover them |
| `doc/integration.rst` | what the chip needs around the block: pins, clocks, budgets, power feed |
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
| `make signoff` | a clean rebuild to GDS, the ECO on the routed database (variant `base_eco`), the full `signoff run` on it and the project's own scripts |
| `make eco ECO_SOURCE=V` | the ECO on the routed variant V, written as `V_eco` (its own extraction, or `ECO_SPEF_SLOW` and `ECO_SPEF_FAST`) |
| `make picture FLOW_VARIANT=V` | the layout picture of a variant's final database |
| `make cells` | the restricted library views in `build/cells/` |
| `python3 model/test_model.py` | the model's self checks |
| `python3 tb/gen_vectors.py --check` | the committed vectors against a fresh generation |

The figures in this file come from the run `freeze`, built from the RTL of commit 5a2ebae with the
flow settings of that time (before the routing margins of commit bec8410), and from its sign-off
`build/signoff_freeze`. The ECO round in `runs/freeze_eco.rst` improved setup to -0.513 ns but did
not close, and is not in the table.
