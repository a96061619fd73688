# Cowrie-ACS correlator core

Cowrie-ACS is the hybrid-filterbank autocorrelator core of a submillimetre limb-sounding
spectrometer. It takes eight 3-bit IF samples per cycle of a 133 MHz core clock (1.064 GS/s),
splits them into four overlapping complex subbands with fixed 24-tap decimating filters, requantizes
each band to three levels, correlates 24 complex lags per band and integrates the lag sums in eight
RM_IHPSG13_1P_64x64_c2_bm_bist SRAMs used ping-pong. Spectra leave on a 32-bit valid/ready stream on
a 100 MHz link clock, and each band's beyond-threshold count leaves once per count window on the core
clock. The block is hardened flat in IHP SG13G2 on the yield-approved cell list.

![Layout of release 1.2, run release12: cells coloured by unit, SRAMs outlined, fences dashed](runs/layout_units.png)

## Status

**Release 1.2 is signed off.** Run `release12`, a `make signoff NUM_CORES=8` from a fresh clone of
commit c0bfffb beside the locked limits, rebuilt release 1.1 with the databases of run `release11`
(SHA-1) and gave SIGNOFF PASS for it (29 checks, `lock` compared) and for the ECO's configuration
(30 checks, `frozen` among them). All 21 of its steps passed. `signoff run --release` of the ECO's
configuration gave SIGNOFF PASS with 31 checks. `make views` passed its seven steps on the ECO's
database, and `make view-timing` found no view more than 20 ps optimistic or 100 ps pessimistic
against flat timing (508 checks at the slow and fast corners).
CI (`bash .ci/run`) passed 24 of 24 steps in a fresh clone of the same commit with an empty HOME.

Release 1.2 lets a write packet clear each status counter and reads version 2 in `ID` (interface
document, section Registers). It is an ECO on the routed database of release 1.1, which `make`
still rebuilds unchanged. The RTL and test changes are patches in `eco/status_clear/` that the build
applies to a copy, and `flow/status_clear.tcl` adds 85 cells to release 1.1's final database without
moving any cell (`runs/status_clear_1_2.rst`). The history of releases 1.0 and 1.1 is in
`doc/release_notes.rst`.

## Targets and results

Figures of run `release12` (commit c0bfffb) from its sign-off of the ECO's database and its steps,
at the slow corner in function mode unless the row says otherwise. Later commits change documents
only.

| Target (specification, or the change's own) | Release 1.2 (run `release12`) | Status |
|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, 0.23 ns uncertainty (0.3 ns link) | +0.120 ns | met |
| Setup at the typical and fast corners, and in shift mode (25 MHz) | +1.980 ns, +2.816 ns; shift +3.966 ns | met |
| Hold at every corner, 50 ps uncertainty, both modes | +0.149 ns slow, +0.122 ns typical, +0.093 ns fast | met |
| Port budgets (west 3.0 ns in, count 3.4 ns out, spectra 4.5 ns out, 4.0 ns ready in) | all met at every corner; port registers within 0.146 ns | met |
| Slew, capacitance and fanout (Liberty and SDC) | no pin over | met |
| Clock-pin slew at most 150 ps (typical) | 75.7 ps | met |
| `core_clk` insertion at most 2.2 ns, register spread at most 0.5 ns | 1.759 ns, 0.339 ns | met |
| Clock power at most 30 mW (typical, workload activity, estimate) | 18.7 mW of 79.0 mW | met |
| Count latency at most 8 core cycles, identical in every band | 7 in every band (bench) | met |
| Eight samples per cycle, no stalls | 8.000 (bench workload) | met |
| About 4 MHz channels, 24 to 40 lags | 24 lags, 5.5 MHz channels | met within the accepted range |
| About 31,500 cells | 37,433 logic cells, 39,118 in synthesis | over the estimate, within the limit |
| Outline 1.6:1, 52% starting utilization, edges as planned | die 1949.76 x 1218.42 um, pins and fences checked | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check with top layer Metal5 passes | met |
| Static IR drop at most 3% per rail | 0.128% (1.54 mV) | met |
| Hold buffers under 8% of cell area | 1.58% (1,655 buffers) | met |
| No off-list cell in any netlist or the layout | 0 in the synthesized and final netlists, the database and the GDS | met |
| DRC, LVS and antennas | kit DRC and LVS pass; antennas 0, also with the stricter deck | met |
| Function, coverage, mutants, equivalence, crossings | bench and gate-level runs pass, lines 100%, branches 98.2%, mutants 29 of 30 and 19 of 20 | met |
| Change: cells added at most 300, no cell moved or removed | 85 added; 0 moved, removed or resized | met |
| Change: ports, pins, pin order, outline, placement, clock tree cells unchanged | `frozen` passes | met |
| Change: nets routed again at most 2,000 | 227 | met |
| Change: setup and hold no worse than release 1.1 by 10 ps | +0.120 and +0.093 ns, as release 1.1 | met |
| Change: setup through every added cell at least 1.0 ns | 1.163 ns (flow timing on its own extraction) | met |
| Change: every other request as in release 1.1 | `make eco-equiv` (k-induction, function mode) | met |

## Building and testing

The project needs the machine's `signoff` command (version 1.6d), which it does not contain, and
the image's OpenROAD-flow-scripts, Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout and IHP
SG13G2 kit. Results go to `build/`.

| Command | Does |
|---|---|
| `bash .ci/run` | the test command, `make ci`: sign-off's function checks of both releases, each project check's failing case, the proofs of the change, and the flow through placement with its checks |
| `make signoff NUM_CORES=8` | release 1.1 rebuilt from RTL and signed off, the ECO on its database (`make eco-build`) signed off with `signoff/acs_core_status_clear.toml`, and the project's steps on both |
| `make views`, then `make view-timing` | the hand-off views of the ECO's database in `build/views/`, and each Liberty view against flat timing |
| `make eco-patch` | the patched copy of the sources in `build/eco/status_clear/` |
| `make eco-equiv` | the proof that the change leaves every other request as release 1.1 had it |
| `make signoff ACS_RELEASE=1.1` | release 1.1 alone (`ACS_RELEASE=1.0` builds release 1.0) |

## Open items

- The ECO placed its decode up to 730 um from the counters (a cell without a place counted at the
  origin). Every check passes. The fix (trial `sc6`) left 10 Metal5 spacing faults beside a moved
  clock trunk net and is not released (`runs/status_clear_1_2.rst`).
- The router moved 87 untouched nets, five clock nets among them. The moved segments of the trunk
  net `clknet_1_1_0_core_clk` keep its width but only the default spacing.
- Sign-off's `[frozen]` table names the layers that must not change, so it holds TopMetal1 and
  TopMetal2. The ECO routes whole nets again on Metal1 to Metal5.
- The proof that nothing else changed covers `acs_config` in function mode, with a written argument
  for the rest of the core.
- Mutants 12 and 91 survive (`tb/README.rst`). A draw with `--seed 3` catches 25 of 30 on both
  releases, under the bar, and its survivors are not analysed.
- The typical Liberty views, shift mode and crosstalk are not compared with flat timing.
- Release 1.1's timing ECO reads its extraction with `/` as divider (440 nets without wires). It
  stays, because it makes release 1.1's database.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification: pipeline, filters, integration rules, memories, clocks, resets, test, floorplan, budgets |
| `doc/interface.rst` | ports, packets, registers, records, and the outcome where requests meet |
| `doc/integration.rst` | what the chip needs around the block, and the hand-off views |
| `doc/design_review.rst` | review findings of the plan and of each change, with the tests and runs that cover them |
| `doc/release_notes.rst` | releases 1.0 and 1.1, their runs and figures |
| `tb/README.rst`, `eco/status_clear/README.rst` | the testbench, and the change's patches and bench cases |
| `runs/README.rst` | the run table and one record for each run that decided something |
