# Cowrie-ACS correlator core

Cowrie-ACS is the hybrid-filterbank autocorrelator core of a submillimetre limb-sounding
spectrometer. It takes eight 3-bit IF samples per cycle of a 133 MHz core clock (1.064 GS/s),
splits them into four overlapping complex subbands with fixed 24-tap decimating filters, requantizes
each band to three levels, correlates 24 complex lags per band and integrates the lag sums in eight
RM_IHPSG13_1P_64x64_c2_bm_bist SRAMs used ping-pong. Spectra leave on a 32-bit valid/ready stream on
a 100 MHz link clock, and each band's beyond-threshold count leaves once per count window on the core
clock. The block is hardened flat in IHP SG13G2 on the yield-approved cell list.

![Layout of release 1.0: cells coloured by unit, SRAMs outlined, fences dashed](runs/layout_units.png)

**Status: signed off and released as 1.0.** One `make signoff` from a fresh clone of commit
2cf0f98, with an empty `build/`, ran synthesis to GDS, the ECO and the full sign-off: SIGNOFF PASS,
and every one of the project's own scripts passed in the same run. `signoff run
signoff/acs_core.toml --release` then passed, and `make views` built the hand-off views (run
`release`, `runs/release_1_0.rst`).

## Targets and results

All figures are from the run `release`: the clean `make signoff` of commit 2cf0f98 and its sign-off
`build/signoff_full`, recorded in `runs/release_1_0.rst` and `runs/signoff.csv`, unless the row says
otherwise. Its stage databases equal those of the working run `fd` from placement to detailed
routing (SHA-1), and its final database gives the same figures as the earlier ECO `fd_ecoc`. Sign-off
times with the kit's own cell and SRAM Liberty (cell revision 0.1.4), as the flow does.

| Target (specification) | Result | Status |
|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 0.23/0.3 ns uncertainty | +0.067 ns (function mode) | met |
| Setup, typical and fast corners | +1.829 ns typical, +2.685 ns fast | met |
| Setup, shift mode (25 MHz) | +3.973 ns slow | met |
| Hold, slow, typical and fast corners, 50 ps uncertainty | +0.135 ns slow, +0.088 ns typical, +0.017 ns fast, both modes | met |
| West input delay 3.0 ns, east count output 3.4 ns, spectra 4.5 ns out and 4.0 ns ready in | in the SDC at the mean clock arrival; every port path meets at every corner; port registers within 0.305 ns | met |
| Slew, capacitance, fanout (Liberty and SDC) | no pin over | met |
| Clock-pin slew at most 150 ps (typical) | 147.4 ps worst, no pin over | met |
| Count latency at most 8 core cycles, identical in every band | 7 in every band (bench, `FIGURE count_latency_cycles`) | met |
| Eight samples per cycle, no stalls | 8.000 (bench workload, `FIGURE samples_per_cycle`) | met |
| About 4 MHz channels, lags 24 to 40 | 24 lags, 5.5 MHz channels (see below) | met within the accepted range |
| About 31,500 cells | 37,345 logic cells (39,036 in synthesis with ABC's buffers) | over the estimate, within the limit |
| Outline 1.6:1 east-west, 52% starting utilization | die 1949.76 x 1218.42 um (frozen), aspect 1.6002, 52.4% at the floorplan | met |
| Edges: samples and core clock west, outputs and link clock east, test and reset north | `scripts/check_placed.py` on the final database, with both fences | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | sign-off `routing` passes with top layer Metal5 | met |
| Static IR drop 3% per rail | 0.152% (1.83 mV) with feed points at the assumed TopMetal2 crossings | met |
| Hold buffers under 8% of cell area | 3.44% (3,849 buffers) | met |
| Off-list instances zero in every netlist and the layout | 0 in the synthesized and final netlists, the final database and the GDS | met |
| DRC and LVS | kit DRC (862 rules, no density) and LVS pass | met |
| Function on RTL and netlists, coverage, mutants, equivalence, crossings | bench 12 runs (16 of 16 items), gate-level simulation, coverage, mutants 28 of 30 and 19 of 20 caught, equiv, rtl and crossings pass | met |

Power is 98.0 mW at the typical corner with the activity of the workload run (sign-off `power`,
SRAMs by their Liberty). It is an estimate: the activity comes from a simulation without cell
delays, so glitch power is left out.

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

## Release 1.0

Release 1.0 is commit 2cf0f98. The release run (`runs/release_1_0.rst`) was, in a fresh clone with an
empty `build/`:

1. `make signoff NUM_CORES=8`: synthesis to GDS, the ECO (variant `base_eco`), `signoff run` with
   `--record`, and the project's scripts. SIGNOFF PASS (28 checks passed; `lock` was not applicable,
   since the clone had no locked limits beside it), and all nine steps passed: scan shift through the
   8 chains (8,388 flops), the four-state reset check, no off-list instance in the netlists, database
   or GDS, hold buffers 3.44% of cell area, the clock report, the floorplan and scan target check, and
   the flow's timing against sign-off's (0.026 ns slow, 0.029 ns fast on the 20 worst endpoints,
   against 0.150 ns).
2. `signoff run signoff/acs_core.toml --release`: SIGNOFF PASS, 29 checks passed (`lock` not
   applicable, as above); its `record` check found the figures equal to those that step 1 recorded.
3. `make views`: the 12 views in `build/views/` in seven steps, all passed; `check_views` finds the
   nine files that name ports in agreement on 131 signal ports and the LEF equal to the die.

CI (`bash .ci/run`, the test command `make ci`) passed 16 of 16 steps in a fresh clone of commit
543fd06 with an empty HOME.

What is closed: every check of sign-off, at every corner and in both modes; the pending list
(`signoff/pending`) is empty. The commits after 2cf0f98 change documents, records and a trial switch
of the flow that is off (`ACS_GATE_BUFFERS`), and no result.

## Open items

These are open, but none is a sign-off miss:

- Hold at the fast corner has +0.017 ns left with the kit's Liberty (+0.035 ns with the flow
  platform's older copy, which sign-off read before commit 2cf0f98).
- The core clock's insertion delay is 3.35 ns at the slow corner, 45% of the period. The cause is
  the clock gate's weak output and the depth of the gated trees, which the tree builder balances with
  94 delay buffers, not the trunk (`runs/clock_insertion.rst`). A buffer beside each clock gate (trial
  `gb`) did not lower it; a tree of fewer levels under each band gate was not tried.
- Mutants 12, 21 and 91 survive the last draw. Each is answered in `tb/README.rst` with the reason
  that no input that the specification allows shows it at a port; 21 from the RTL, since sign-off's
  proof of it did not end within its limit.
- Chip-level timing on the Liberty views is not measured (`doc/integration.rst`).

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

The figures in this file come from the run `release`, the clean `make signoff` of commit 2cf0f98
(RTL of commit 607cbb9), and its sign-off `build/signoff_full`, unless a row names another run. The
earlier sign-offs (`freeze`, `readout`, `clean2`, `f2_eco`, `fd_ecob`, `fd_ecoc`) are recorded in
`runs/`.
