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

FIGURES_TABLE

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
| `make signoff` | a clean rebuild to GDS, the full `signoff run` and the project's own scripts |
| `make cells` | the restricted library views in `build/cells/` |
| `python3 model/test_model.py` | the model's self checks |
| `python3 tb/gen_vectors.py --check` | the committed vectors against a fresh generation |

The figures in this file come from commit FIGURES_COMMIT and the runs named in the table.
