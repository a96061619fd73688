# Cowrie-ACS correlator core

Cowrie-ACS is the hybrid-filterbank autocorrelator core of a submillimetre limb-sounding
spectrometer. It takes eight 3-bit IF samples per cycle of a 133 MHz core clock (1.064 GS/s),
splits them into four overlapping complex subbands with fixed 24-tap decimating filters, requantizes
each band to three levels, correlates 24 complex lags per band and integrates the lag sums in eight
RM_IHPSG13_1P_64x64_c2_bm_bist SRAMs used ping-pong. Spectra leave on a 32-bit valid/ready stream on
a 100 MHz link clock, and each band's beyond-threshold count leaves once per count window on the core
clock. The block is hardened flat in IHP SG13G2 on the yield-approved cell list.

![Layout of release 2.0, run rel20g: cells coloured by unit, SRAMs outlined, fences dashed, spare groups as diamonds](runs/layout_units.png)

## Status

**Release 2.0 is signed off.** It is a new base layout with release 1.2's function. The
status-counter clear that release 1.2 made as an ECO is now in the RTL (`runs/fold_2_0.rst`), and
948 spare cells in 74 groups allow later fixes in the metal layers alone (specification, section
Spare cells). Pins, pin order and outline are release 1.2's. Releases 1.0 to 1.2 are described in
`doc/release_notes.rst`.

Run `rel20g`, one `make signoff NUM_CORES=8` in a fresh clone of commit ec6c815, gave SIGNOFF PASS
(30 checks, `lock` compared, `frozen` against release 1.2's database built by the run from commit
c0bfffb, SHA-1 equal to run `release12`'s) and passed all nine project steps, the stricter antenna
deck among them. `signoff run --release` then gave SIGNOFF PASS with 31 checks, `make views` passed
7 of 7 and `make view-timing` 508 checks (`runs/release_2_0.rst`). The bench then gained a check of
the earliest FIFO write after a core reset (commit 9054641), which changes no file that the layout
is built from, and a full `signoff run` of that commit on `rel20g`'s database gave SIGNOFF PASS with mutants at 30 of 30. A clean `make signoff` of it (`rel20h`) passed every step with the same database. CI
(`bash .ci/run`) passed 45 of 45 steps on commit b87dcfb in a fresh clone with an empty HOME.

## Targets and results

Figures of run `rel20g` (commit ec6c815) from its sign-off and its steps, at the slow corner in
function mode unless the row says otherwise. Later commits add property proofs and change documents
and run records only.

| Target (specification, or this release's own) | Release 2.0 (run `rel20g`) | Status |
|---|---|---|
| Every sign-off check, both modes, every corner, `lock` compared; `--release` | SIGNOFF PASS (30 checks); `--release` 31 | met |
| Abstract equal to release 1.2's (ports, pins, pin order, outline) | `frozen` 4 of 4 against release 1.2's database | met |
| Setup, slow corner, function mode, no worse than release 1.2 by 10 ps | +0.157 ns (release 1.2 +0.120) | met |
| Hold, fast corner, function mode, no worse than release 1.2 by 10 ps | +0.095 ns (release 1.2 +0.093) | met |
| Setup typical and fast, shift mode | +1.761, +2.637 ns; shift +4.083 ns | met |
| Port budgets, slew, capacitance and fanout | all met at every corner | met |
| `core_clk` insertion at most 2.2 ns, register spread at most 0.5 ns | 1.767 ns, 0.374 ns (sign-off); flow report 1.712 to 2.110 ns | met |
| Clock-pin slew at most 150 ps (typical), clock power at most 30 mW | 76.2 ps; 18.7 mW of 80.3 mW | met |
| Count latency at most 8 cycles, eight samples per cycle | 7 in every band; 8.000 (bench) | met |
| About 31,500 cells | 37,433 logic cells, 39,118 in synthesis; spares apart | within the limit |
| Spare cells: at least 600, at most 2.5% of the cell area | 948 (and 312 tie cells), 1.62% of the standard-cell area | met |
| Every logic cell within 150 um of a complete group | 124.1 um at worst, 74 groups | met |
| Reserve within 200 um of the configuration fence | 284 spares, 107 AND2 or NAND2, 24 flip-flops | met |
| Spares: inputs tied in their group, outputs open, fixed, in netlist, database and GDS | `signoff-check-spares` 17 of 17 | met |
| Hold buffers under 8% of cell area, with and without the spares | 5.54% and 5.63% (6,204 buffers) | met |
| Static IR drop at most 3% per rail | 0.125% (1.50 mV) | met |
| DRC, LVS, antennas | kit DRC and LVS pass; antennas 0 in sign-off and 0 in the stricter deck | met |
| Function, coverage, mutants | bench and gate-level pass; lines 100%, branches 98.5%; mutants 30 of 30 and 19 of 20 (commit 9054641) | met |
| Mutant draws with seeds 3 and 7, at the bar of 26 of 30 | 27 of 30 each, 19 of 20 (commit 9054641) | met |
| Views: at most 20 ps optimistic, 100 ps pessimistic, slow and fast | 508 checks, none beyond | met |

## Building and testing

The project needs the machine's `signoff` command (version 1.6d), which it does not contain, and
the image's OpenROAD-flow-scripts, Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout and IHP
SG13G2 kit. Results go to `build/`.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command, `make ci`: sign-off's function checks, each project check's failing case, the property proofs in `formal/` with their failing cases, and the flow through placement with its checks, the spare check among them |
| `make signoff NUM_CORES=8` | release 2.0 from RTL to GDS with its timing ECO, signed off with `signoff/acs_core.toml`, and the project's steps; beside it, release 1.2 built from its commit in `build/release_1_2/` for the `[frozen]` abstract items |
| `make views`, then `make view-timing` | the hand-off views in `build/views/`, and each Liberty view against flat timing |
| `make check-spares-case`, `make signoff-check-spares` | the spare check on its failing case, and on the final database, netlist and GDS |

Earlier releases build from their own commits with `git worktree add DIR COMMIT` and, in `DIR`,
`make signoff NUM_CORES=8`: release 1.2 from c0bfffb (it also signs off release 1.1),
release 1.1 from 1ea8946, release 1.0 from 2cf0f98.

## Open items

- Seed 7 mutant 13 is argued to change no port, not proved. Property proofs in `formal/` cover the
  other survivors (`runs/mutants_2_0.rst`).
- The timing ECO also routes all 115 clock nets again, since the router's rewrite in place of the
  tapered clock routes left pins outside their RC networks (`runs/timing_eco_2_0.rst`).
- Hold is repaired to 0.16 ns, so the ECO adds 6,204 hold buffers (5.5% of the cell area, 1.6% in
  release 1.2). In the flow's own mode, with `scan_en` free, setup reads -0.112 ns; sign-off's
  modes hold it constant.
- The ECO's diode list (`flow/eco_diodes.txt`) names the one gate that the stricter antenna deck
  found in run `rel20e`. A new layout can need another entry, which only that step shows.
- A spare flip-flop used by a fix has no scan access until it is stitched into a chain. The list of
  free clock-leaf, reset and `scan_en` pins near each group (`make spare-pins`,
  `runs/spare_pins_2_0.txt`) finds a free leaf of some gate within 150 um for 64 of 74 groups, but
  an ungated one for only 20 (design review G5). Groups hold no tie-high cell (G7).
- The typical Liberty views, shift mode and crosstalk are not compared with flat timing. The clock,
  port and reset tables of `doc/integration.rst` are read on releases 1.1 and 1.2.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification: pipeline, filters, integration rules, memories, clocks, resets, test, floorplan and spare cells, budgets |
| `doc/interface.rst` | ports, packets, registers, records, and the outcome where requests meet |
| `doc/integration.rst` | what the chip needs around the block, spare cells for metal-only changes, and the hand-off views |
| `doc/design_review.rst` | review findings of the plan and of each change, with the tests and runs that cover them |
| `doc/release_notes.rst` | each release, its runs and figures |
| `tb/README.rst` | the testbench and its mutant draws |
| `runs/README.rst` | the run table and one record for each run that decided something |
