# Cowrie-ACS correlator core

Cowrie-ACS is the hybrid-filterbank autocorrelator core of a submillimetre limb-sounding
spectrometer. It takes eight 3-bit IF samples per cycle of a 133 MHz core clock (1.064 GS/s),
splits them into four overlapping complex subbands with fixed 24-tap decimating filters, requantizes
each band to three levels, correlates 24 complex lags per band and integrates the lag sums in eight
RM_IHPSG13_1P_64x64_c2_bm_bist SRAMs used ping-pong. Spectra leave on a 32-bit valid/ready stream on
a 100 MHz link clock, and each band's beyond-threshold count leaves once per count window on the core
clock. The block is hardened flat in IHP SG13G2 on the yield-approved cell list.

![Layout of release 1.1, run release11: cells coloured by unit, SRAMs outlined, fences dashed](runs/layout_units.png)

**Status: release 1.1 is signed off.** Release 1.1 is commit 1ea8946. It redesigns the core clock
tree below the clock gates (specification, section Clock tree) and changes nothing else. A `make
signoff NUM_CORES=8` from a fresh clone of that commit beside the locked limits (run `release11`)
gave SIGNOFF PASS with 29 checks, `lock` among them, and all nine steps passed. `signoff run
--release` then gave SIGNOFF PASS with 30 checks, `make views` passed its seven steps and `make
view-timing` passed. The views were made again with commit d52d746, which reads the flow's own
parasitics with sign-off's path divider, and passed again. `runs/signoff.csv` is that run's
(`runs/clock_tree_1_1.rst`). Its databases are equal to those of the earlier runs `r11c` and `r11c2`, so the figures of those runs below are
its figures too. The stricter antenna check, a step of `make signoff` from commit 41d072a on, found
no violation in its GDS. A clean `make signoff` of commit 95e6c81 (run `release11b`) gave the same
databases and passed all ten steps. Release 1.0 (commit 2cf0f98) is still built by `make signoff
ACS_RELEASE=1.0`. CI (`bash .ci/run`) passed 18 of 18 steps in a fresh clone of commit 95e6c81 with
an empty HOME.

## Release 1.1: the core clock tree

Release 1.0 let the tree step build a binary tree below each clock gate, ten levels deep under each
band gate, and balance the rest with 94 delay buffers. Release 1.1 clones each clock gate among its
registers, puts a sized driver and leaf buffers below each clone, and lets the tree step build one
tree above the gate cells (`flow/clock_gates.tcl`, `flow/clock_balance.tcl`). Sign-off's figures at
the slow corner unless stated:

| Figure | Release 1.0 (run `release`, commit 2cf0f98) | Release 1.1 (run `release11`, commit 1ea8946) | Target of 1.1 |
|---|---|---|---|
| `core_clk` mean insertion | 3.346 ns | 1.759 ns | at most 2.2 ns |
| `core_clk` register spread (`clock_skew_ns`) | 0.955 ns | 0.340 ns | at most 0.5 ns |
| Insertion at the fast corner | 1.413 ns | 0.817 ns | |
| Delay buffers added by the tree step | 94 | 0 (279 balance buffers of our own, listed by gate cell in the clock report) | reported with reasons |
| Clock network power (typical, workload activity, estimate) | 37.1 mW | 18.7 mW | at most 30 mW |
| Total power (same) | 98.0 mW | 79.0 mW | lower |
| Setup slow, function mode | +0.067 ns | +0.120 ns | no worse |
| Hold fast, function mode | +0.017 ns | +0.093 ns | no worse |
| Clock-pin slew, worst (typical) | 147.4 ps | 75.7 ps | at most 150 ps |
| Port register spread | 0.305 ns | 0.146 ns | at most 0.5 ns |
| Hold buffers, share of cell area | 3.44% (3,849) | 1.59% (1,655) | under 8% |
| Cell area | 1,029,683 um2 | 962,151 um2 | |
| Every sign-off check | SIGNOFF PASS | SIGNOFF PASS (29 checks, locked limits compared) | SIGNOFF PASS from a clean clone |

The clean run `r11c` of commit 7161d70 failed one item of `electrical`: the load on one SRAM
output, 64.36 fF against the macro's 64 fF, after the ECO had routed every net again. Commit 0c78d40
therefore runs the ECO a second time on the first round's result (`base_eco2`), whose extraction sees
the new routes, and that round on the database of `r11c` (run `r11c2`) passed. The trials on the
placement of release 1.0 (`make clock-trial`), the review of the plan, the clean runs `r11a` and
`r11c`, `r11c2` and the release run are in `runs/clock_tree_1_1.rst`, and the review rows C1 to C17 in
`doc/design_review.rst`.

## Targets and results of release 1.0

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
  behaviour, shown by k-induction proofs against the previous modules, and a review made apart from
  their writing worked nine cases through cycle by cycle and ran both versions side by side.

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

## Rebuilding release 1.0

`make signoff ACS_RELEASE=1.0` builds release 1.0 from this checkout: the variable selects its tree
step, SRAM lead of 1.0 ns, hold margin of 0.05 ns and ECO. From the placed database of run `fd` the
tree step with `ACS_RELEASE=1.0` gave the database of release 1.0 again (SHA-1 `ed43a2a9`, trial
`r10b` with the flow of commit d8405a1, `make clock-trial FLOW_VARIANT=r10b ACS_RELEASE=1.0`). The
steps after the tree were not rerun for 1.0.

## Open items

- The shadow registers of the correlators sit behind two gates in series, so the other gate cells are
  delayed by 279 balance buffers to meet them. A single gate for them would be an RTL change after
  the freeze and was not made.
- The SRAM lead is 0.85 ns at the slow corner in release 1.1, against 1.0 ns in release 1.0, and A_DIN
  hold is met with hold repair to 0.1 ns (specification, section Clock tree).
- The slow Liberty view's hold on the west inputs is 0.255 to 0.289 ns more optimistic than sign-off's
  flat figure once the mean arrival is taken out (`make view-timing` on the views of release 1.1;
  0.69 to 0.74 ns on those of release 1.0). A chip that times those inputs with the view needs about
  0.3 ns of hold margin on them, or flat timing (`doc/integration.rst`). Only the slow view in
  function mode is compared.
- The ECO reads its own extraction with `/` as the path divider, so its repairs of release 1.1 timed
  the 440 nets of the balance buffers without wires (`runs/clock_tree_1_1.rst`, section Parasitics
  read by the flow's own timing). Sign-off reads every net and passed. Reading them whole in the ECO
  changes the release database and is left to the next release.
- The clean `make signoff` of commit 95e6c81 (run `release11b`), which has the antenna step and the
  parasitics fix, gave the databases of `release11` again (SHA-1), SIGNOFF PASS with 29 checks and
  `lock` compared, and passed all ten steps, the stricter antenna check (0 violations) among them. `signoff run --release` and
  `make views` were not run on it.
- Mutants 12, 21 and 91 survive; each is answered in `tb/README.rst`.
- The stricter antenna check (`scripts/antenna_strict.py`, the kit's antenna deck with a diffusion
  counted as a diode only from the metal that joins it) is a step of `make signoff` from commit
  41d072a on. The clean run of release 1.1 predates it, and the script was run alone on that run's
  GDS (0 violations in 31 rule categories, 9 minutes). It was not run on release 1.0.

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
| `make signoff` | a clean rebuild to GDS, two ECO rounds on the routed database (variant `base_eco2`; one round, `base_eco`, for release 1.0), the full `signoff run` on it with its figures recorded in `runs/signoff.csv`, the project's own scripts, the flow's timing against sign-off's on the 20 worst endpoints, and the stricter antenna check |
| `make signoff-antenna-strict` | the kit's antenna deck in its stricter form on the signed-off GDS (`scripts/antenna_strict.py`); `antenna-strict-case` is its failing case in CI |
| `make eco ECO_SOURCE=V` | the ECO on the routed variant V, written as `V_eco` (its own extraction, or `ECO_SPEF_SLOW` and `ECO_SPEF_FAST`) |
| `make views` | the hand-off views of the signed-off database in `build/views/` (`VIEWS_VARIANT=V` for another variant), checked against each other by `make check-views` |
| `make picture FLOW_VARIANT=V` | the layout picture of a variant's final database |
| `make unit-picture ACS_ODB=X.odb` | a picture of any database with the cells coloured by unit, the SRAMs and the fences outlined (1600 and 800 px) |
| `make extract-corners ACS_STAGE=6_final` then `make mode-timing ACS_SPEF_PREFIX=...` | the flow's timing of a routed stage on sign-off's corner parasitics, one mode and corner a session; `scripts/timing_agree.py` compares it with a sign-off run |
| `make signoff ACS_RELEASE=1.0` | the same for release 1.0 (tree step below the gates, 1.0 ns SRAM lead, one ECO round); its `--release` run needs `-D variant=base_eco` |
| `make clock-trial FLOW_VARIANT=V TRIAL_FROM=fd` | the tree stage alone on another variant's placed database, then the clock report |
| `make clock-report ACS_STAGE=S` | insertion and spread by gate cell, SRAM leads and A_DIN hold, balance buffers by gate cell, hold buffers, at both corners |
| `make clock-plan FLOW_VARIANT=V` | the gate groups of a placed database with the cells that the fanout limits give |
| `make clock-picture ACS_ODB=X.odb` | the core clock nets coloured by gate group (stars before routing, wires after it) |
| `make view-timing VIEWS=D SIGNOFF_FULL=D` | the slow Liberty view in a wrapper against sign-off's flat port slack |
| `make cells` | the restricted library views in `build/cells/` |
| `python3 model/test_model.py` | the model's self checks |
| `python3 tb/gen_vectors.py --check` | the committed vectors against a fresh generation |

The release 1.1 figures in this file come from run `release11`, the clean `make signoff` of commit
1ea8946, and its sign-off `build/signoff_full`. Its databases equal those of `r11c` (commit 7161d70)
and of `r11c2` (the second ECO round of commit 0c78d40 on them), so the figures that name those
runs are its own. The release 1.0 figures come from the run `release`, the clean `make signoff` of
commit 2cf0f98 (RTL of commit 607cbb9). The earlier sign-offs (`freeze`, `readout`, `clean2`,
`f2_eco`, `fd_ecob`, `fd_ecoc`, `r11a`, `r11c`, `r11c2`) are recorded in `runs/`.
