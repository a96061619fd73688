# Cowrie-ACS correlator core

Cowrie-ACS is the hybrid-filterbank autocorrelator core of a submillimetre limb-sounding
spectrometer. It takes eight 3-bit IF samples per cycle of a 133 MHz core clock (1.064 GS/s),
splits them into four overlapping complex subbands with fixed 24-tap decimating filters, requantizes
each band to three levels, correlates 24 complex lags per band and integrates the lag sums in eight
RM_IHPSG13_1P_64x64_c2_bm_bist SRAMs used ping-pong. Spectra leave on a 32-bit valid/ready stream on
a 100 MHz link clock, and each band's beyond-threshold count leaves once per count window on the core
clock. The block is hardened flat in IHP SG13G2 on the yield-approved cell list.

![Layout of release 2.2, run rel23a: cells coloured by unit, SRAMs outlined, fences dashed, spare groups as diamonds](runs/layout_units.png)

## Status

**Release 2.2 is signed off.** It mends a fault of release 2.1: full pairs could be read out of the
order in which they became full once a pair had been freed and taken again while the other waited
(design review, row I1). The RTL changed after sign-off, so the block was laid out again with
release 2.1's flow (`runs/release_2_2.rst`). Pins, pin order and outline are release 1.2's. Earlier
releases are in `doc/release_notes.rst`.

Run `rel23a`, `make signoff NUM_CORES=8` of commit 8d7f81c in a fresh clone with an empty `build/`,
gave SIGNOFF PASS (30 checks, `lock` compared, `frozen` against release 1.2 built beside it) and
passed all eleven project steps and the timing agreement. On its database, `--release` gave SIGNOFF
PASS (31 checks, `record` compared), `make views` 7 of 7 and `make view-timing` 508 checks. Later
commits change documents and records only. CI (`bash .ci/run`) passed 53 of 53 steps on ef31c61 in a
fresh clone with an empty HOME.

## Targets and results

Figures of run `rel23a` (commit 8d7f81c, variant `base_eco2`), at the slow corner in function mode
unless the row says otherwise.

| Target (specification, or this release's own) | Release 2.2 (run `rel23a`) | Status |
|---|---|---|
| Every sign-off check, both modes, every corner, `lock` compared | SIGNOFF PASS (30 checks) | met |
| Abstract equal to release 1.2's (ports, pins, pin order, outline) | `frozen` 4 of 4 | met |
| Setup, slow, and hold, fast, no worse than release 1.2 by 10 ps | +0.343 ns and +0.131 ns (1.2: +0.120, +0.093) | met |
| Port budgets, slew, capacitance and fanout | all met at every corner | met |
| `core_clk` insertion at most 2.2 ns, register spread at most 0.5 ns | 1.763 ns, 0.481 ns (sign-off); flow report 1.651 to 2.164 ns | met |
| Clock-pin slew at most 150 ps (typical), clock power at most 30 mW | 73.6 ps; 19.1 mW of 80.7 mW | met |
| Count latency at most 8 cycles, eight samples per cycle | 7 in every band; 8.000 (bench) | met |
| About 31,500 cells | 37,428 logic cells, 39,106 in synthesis; spares apart | within the limit |
| Spares: at least 600, at most 2.5% of the cell area; reach 150 um | 948 (and 312 tie cells), 1.62%; 123.7 um, 74 groups | met |
| Reserve within 200 um of the configuration fence | 282 spares, 107 AND2 or NAND2, 24 flip-flops | met |
| Spares tied, fixed, in netlist, database and GDS | `signoff-check-spares` 17 of 17 | met |
| Hold buffers under 8% of cell area, with and without the spares | 5.71% and 5.80% (6,412 buffers) | met |
| Static IR drop at most 3% per rail | 0.151% (1.81 mV) | met |
| DRC, LVS, antennas | kit DRC and LVS pass; antennas 0, and 0 in the stricter deck | met |
| Function, coverage, mutants | bench and gate-level pass; lines 100%, branches 98.9%; mutants 30 of 30, 18 of 20 | met |
| Mutant draws with seeds 3 and 7 (bar 26 of 30, 14 of 20) | 27 and 26 of 30; 19 and 19 of 20 (commit 07d24a6) | met |
| Flow timing against sign-off, 20 worst endpoints, within 2% of the period | 0.000 ns at both corners | met |
| Views: at most 20 ps optimistic, 100 ps pessimistic, slow and fast | `make views` 7 of 7; 508 checks, none beyond | met |

## Building and testing

The project needs the machine's `signoff` command (version 1.6d), which it does not contain, and
the image's OpenROAD-flow-scripts, Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout and IHP
SG13G2 kit. Results go to `build/`.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command, `make ci`: sign-off's function checks, each project check's failing case, the property proofs in `formal/` with their failing cases, and the flow through placement with its checks, the spare check among them |
| `make signoff NUM_CORES=8` | release 2.2 from RTL to GDS with two timing ECO rounds, signed off with `signoff/acs_core.toml`, and the project's steps; beside it, release 1.2 built from its commit in `build/release_1_2/` for the `[frozen]` abstract items |
| `make views`, then `make view-timing` | the hand-off views in `build/views/`, and each Liberty view against flat timing |
| `make check-spares-case`, `make signoff-check-spares` | the spare check on its failing case, and on the final database, netlist and GDS |

Earlier releases build from their own commits with `git worktree add DIR COMMIT` and, in `DIR`,
`make signoff NUM_CORES=8`: release 2.1 from 86cd685, release 2.0 from ff11dc0, release 1.2 from
c0bfffb (it also signs off release 1.1), release 1.1 from 1ea8946, release 1.0 from 2cf0f98.

## Open items

- Seed 7 mutant 13 is argued to change no port, not proved (`runs/mutants_2_1.rst`).
- The reference model keeps the setting in force for a write in the word of an integration start,
  and makes a pair full earlier after a discarded last frame. The RTL and the specification differ
  from it in both, and no bench run shows either (design review H4).
- The ECO session reads the constraints before its parasitics, so it times the ports against
  another reference register than sign-off, off by up to 0.27 ns. The second round's port margin
  is set against that (`runs/release_2_1.rst`).
- The timing ECO routes all clock nets again in each round (`runs/timing_eco_2_0.rst`). In release 2.2
  that left a clock input over the stricter antenna deck's limit until the second round's diode.
  Hold buffers are 5.7% of the cell area (1.6% in release 1.2). The flow's clock report reads a
  register spread of 0.513 ns on late arrivals, against sign-off's 0.481 ns.
- A spare flip-flop used by a fix has no scan access until it is stitched into a chain; only 23 of
  74 groups have a free ungated clock leaf within 150 um (`runs/spare_pins_2_2.txt`, review G5).
  Groups hold no tie-high cell (G7).
- The typical Liberty views, shift mode and crosstalk are not compared with flat timing. The port
  and reset tables of `doc/integration.rst` are read on releases 1.1 and 1.2.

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
