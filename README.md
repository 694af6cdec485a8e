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

Closed:
- RTL of every unit at full size, bit-exact reference model and
  self-checking testbench (12 runs). `signoff run --only
  lock,design,bench,coverage,mutants` passes: bench 16 of 16, coverage 99.8%
  of lines and 99.7% of branches, mutants 26 of 30 (86.7%).
- Placed timing at SS with scan flops, clock gates, 5% OCV and 30 ps of
  uncertainty: WNS -42.5 ps (run 04), within the 50 ps aim. After the clock
  tree and repair: setup WNS -0.2 ps at SS, hold met at SS and FF.
- Global routing with no overflow on M2 to M7.

Open:
- Detailed routing, ECO, GDS and the full `signoff run` of run 04 (see
  `runs/04_full_pass.rst` for how far it has come).
- Ten forward stages lie up to 42.5 ps below zero slack in the per-stage table
  at placement (R2 asks for 0 to 500 ps each).
- The synthesized netlist has 79,639 cells against the planned 49,000
  (runs/01_sizing.rst); the locked ceiling is 98,000.
- `N_LAG` = 2 and 4, whose outer-lag rule was changed in the specification,
  are checked by the model's unit tests and by elaboration only.

## Targets and measured results

Figures come from the runs listed in `runs/runs.rst`, on the commit each row
there names. Bench figures are from the `function` group of `signoff run`
(`make ci`, commit 948cc77).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forward latency (cycles) | at most 25 | 17 | bench, every streaming run |
| Forward latency spread (cycles) | 0 | 0 | bench |
| Forward throughput (samples per cycle) | at least 1.0 | 1.0 | bench `workload` |
| Iteration at offset 255 (cycles) | at most 4,450 | 4,415 | bench `offset255` |
| Placed setup WNS at SS (ps) | no worse than -50 | -42.5 (TNS -2.2 ns) | run 04, detail place |
| Setup and hold after the clock tree (ps) | 0 | setup -0.2 at SS, hold +4.8 at FF | run 04, clock tree |
| Per-stage forward slack at placement (ps) | 0 to 500 each | -42.5 to +231.5, 10 of 18 stages below 0 | run 04, `stage-slack` |
| SLVT share | at most 25% | 4.3% at placement | run 04, `vt-share` |
| Cells | about 49,000 planned, 98,000 ceiling | 79,639 synthesized | run 04 |
| Outline | 2:1 at 54% utilization | core 243.54 x 121.77 um, 53.6% synthesized | run 04 |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 15 + 1 stitched; shift simulation passed on the stitched netlist of run 02 | `scan-shift` |
| Line and branch coverage | 90% | 99.8% lines, 99.7% branches | `coverage` group |
| Mutants caught | 85% | 86.7% (26 of 30) | `mutants` group |
| IR drop | at most 3% | not measured yet | — |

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
