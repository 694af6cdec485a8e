# Lodwar-HRPD

Lodwar-HRPD is the harmonic-rejection predistorter of one transmit chain of a
multiphase digital polar transmitter, implemented as one flat ASAP7 block at a
1.0 GHz core clock. Each cycle its forward path turns one polar sample into
eight 10-bit phase-cell codes, adding adapted third- and fifth-harmonic
replicas to the amplitude times each phase's weight and trim. Its estimation
side captures reference and feedback samples in eight 256x64 SRAM macros,
correlates them and updates the coefficients, trims and loop-delay estimate
through shadow registers. A daisy-chained register ring on its own 250 MHz
clock configures the block.

![Layout of hrpd, coloured by unit](doc/placement.png)

The picture is drawn by `scripts/placement_picture.py` from the database named
under it in `runs/runs.rst`. The eight SRAM macros stand in four face-to-face
pairs on the south edge, the forward path runs in stage order along the north
edge with the ring node in the north-west corner, and the estimation logic
fills the core over and between the macros.

## Status

The design is **not signed off**. The RTL is frozen (doc/specification.rst,
section 14): `N_LAG` = 1, forward latency L = 17, die 245.70 x 123.93 um
(30,449.6 um²), core 243.54 x 121.77 um.

`make signoff` has run once in full at size (run 04, `runs/04_full_pass.rst`)
and gave `SIGNOFF FAIL`. Every miss is listed with its figure and cause in
`signoff/pending`.

Closed:
- RTL of every unit at full size, bit-exact reference model and
  self-checking testbench (12 runs): bench 16 of 16, coverage 99.8% of lines
  and 99.7% of branches, mutants 26 of 30 (86.7%).
- In the full run: design, bench, coverage, mutants, gatesim, equiv, size,
  structure, placement, macros, grid, power, IR drop, routing, DRC, LVS,
  parasitics, corners, clocks, constraints, exceptions and goals pass.
- The project's own checks on the final database: scan shift through all 16
  chains (8,251 flops), four-state reset simulation, SLVT share 4.9%.

Open:
- Timing: setup -37.2 ps at SS and hold -28.4 ps at SS after routing,
  because the ECO stage's repair fails on routed nets (RSZ-0074). Placed
  timing met the -50 ps aim (-42.5 ps), and the clock tree stage reached
  -0.2 ps setup with hold met.
- Electrical: one tie cell drives every constant 0 (4.3 ns slew); 32 output
  ports have no buffer. The tie fix is committed but not yet in a full run.
- Crossings: cloning copied a synchronizer stage (fix committed, not yet in a
  full run), and one crossing entry for `ring_rst_n` matches nothing.
- Two forward stages lie below zero slack after routing (stage 5 -15.9 ps,
  stage 15 -28.1 ps).
- `scripts/clock_report.tcl` holds ring port registers to 30 ps of the mean,
  stricter than the 5% of the ring period that sign-off allows, and fails on
  five cloned ring registers at up to +41 ps.
- The synthesized netlist has 79,639 cells against the planned 49,000
  (runs/01_sizing.rst); the locked ceiling is 98,000.
- `N_LAG` = 2 and 4, whose outer-lag rule was changed in the specification,
  are checked by the model's unit tests and by elaboration only.
- Four mutants survive. Mutants 10, 21 and 29 (a cleared valid and load
  after a cancel, and a capture index bit held while idle) are argued to
  change no port, without a proof by the tool. Mutant 27 sits in the mod-3
  count of captures and shows only after about 389 iterations, beyond the
  bench's run length.

## Targets and measured results

Figures come from run 04 (`runs/04_full_pass.rst`, commits 7bb1e4f to
ff6d36e and the ECO stage of 2236610) and from `make ci` at commit 033b8bc,
whose `signoff run --only lock,design,bench,coverage,mutants` gives the bench
figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forward latency (cycles) | at most 25 | 17 | bench, every streaming run |
| Forward latency spread (cycles) | 0 | 0 | bench |
| Forward throughput (samples per cycle) | at least 1.0 | 1.0 | bench `workload` |
| Iteration at offset 255 (cycles) | at most 4,450 | 4,415 | bench `offset255` |
| Placed setup WNS at SS (ps) | no worse than -50 | -42.5 (TNS -2.2 ns) | run 04, detail place |
| Setup and hold after the clock tree (ps) | 0 | setup -0.2 at SS, hold +4.8 at FF | run 04, clock tree |
| Setup and hold after routing (ps) | 0 | setup -37.2 at SS, hold -28.4 at SS | run 04, `signoff` slack |
| Per-stage forward slack after routing (ps) | 0 to 500 each | -28.1 to +213.9, 2 of 18 stages below 0 | run 04, `stage-slack` |
| SLVT share | at most 25% | 4.9% of the final cells | run 04, `vt-share` |
| Cells | about 49,000 planned, 98,000 ceiling | 79,639 synthesized | run 04 |
| Outline | 2:1 at 54% utilization | die 245.70 x 123.93 um (30,450 um²), core 243.54 x 121.77 um, 59.3% after routing | run 04 |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 15 + 1, shift through all 8,251 flops passes | run 04, `scan-shift` |
| Line and branch coverage | 90% | 99.8% lines, 99.7% branches | `coverage` group |
| Mutants caught | 85% | 86.7% (26 of 30) | `mutants` group |
| IR drop | at most 3% | within the limit (`ir` passes) | run 04, `signoff` |
| Power (mW) | — | 60.9 at the workload | run 04, `signoff` power |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `hrpd` |
| `tb/` | self-checking top-level testbench and the project's SRAM model |
| `model/` | bit-exact Python reference model and the closed-loop environment |
| `tests/` | case generator (`gen_cases.py`) and the generated case files |
| `constraints/` | SDC by clock and interface, one set per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off; only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy and pytest, GNU make, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (used in place).

## Test command

    make ci

It runs the model's unit tests, elaborates the RTL at every `N_LAG` from 1 to
5, regenerates the case files and compares them with the committed ones, runs
`signoff run signoff/hrpd.toml --only lock,design,bench,coverage,mutants`, runs
the flow through global placement and scan stitching with its checks, runs
`signoff run --early` on the placed database and checks the placed design
against the floorplan and scan targets. `build/` may be a link to a folder
outside the checkout.

`make place` runs the flow through detailed placement. `make signoff` rebuilds
every stage from the checkout to GDS (`build/flow/6_final.gds`), runs
`signoff run signoff/hrpd.toml` in full and then the project's own checks:
`clock-report` (skew, insertion delay and utilization), `scan-shift` (a shift
through all 16 chains of the final netlist in Icarus), `xcheck` (a four-state
reset simulation of the RTL in Icarus), `stage-slack` (worst setup slack of
each forward stage) and `vt-share` (SLVT share). `scan-shift-test`,
`xcheck-test` and `check-floorplan-test` show each check failing on a bad
input. The block is flat, so there is no flat-timing script across a
hierarchy.
