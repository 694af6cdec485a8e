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

![Placement of hrpd, coloured by unit](doc/placement.png)

The picture shows the globally placed, scan-stitched database
(`build/flow/3_3_scan_stitch.odb`, drawn by `scripts/placement_picture.py`):
the eight SRAM macros in four face-to-face pairs on the south edge, the forward
band along the north edge with the ring corner at its west end, the control
strip between them and the estimation logic over and between the macros.

## Status

The design is **not signed off**; no `signoff run` in full has been made.

Closed:
- RTL of every unit at full size (`N_LAG` = 1 built; 1 to 5 elaborate), the
  bit-exact reference model and the self-checking testbench (12 runs).
- `signoff run signoff/hrpd.toml --only lock,design,bench,coverage,mutants`:
  lock, design, bench (16 of 16) and coverage pass; mutants catch 25 of 30,
  which is open in `signoff/pending`.
- Flow through synthesis, floorplan, scan swap, power grid, global placement,
  register cloning and scan stitching (15 chains on `clk`, one on
  `ring_clk`), with `signoff run --early` passing on the stitched database.

Open:
- Legal detailed placement: the repair stage's buffers do not legalize
  (DPL-0036), so placed timing, the per-stage slack table and the SLVT share
  are not measured yet.
- Clock tree, routing, ECO, GDS and the full sign-off run in both modes.
- The synthesized netlist has 79,647 cells against the planned 49,000
  (runs/01_sizing.rst); the locked ceiling is 98,000.

## Targets and measured results

Figures come from the runs listed in `runs/runs.rst`, on the commit each row
there names; bench figures are from the `bench` group of
`signoff run --only lock,design,bench,coverage,mutants`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forward latency (cycles) | at most 25 | 17 | bench, every streaming run |
| Forward latency spread (cycles) | 0 | 0 | bench |
| Forward throughput (samples per cycle) | at least 1.0 | 1.0 | bench `workload` |
| Iteration at offset 255 (cycles) | at most 4,450 | 4,415 | bench `iteration` |
| Core clock | 1.0 GHz at SS | not measured (placement not legal) | — |
| Per-stage forward slack (ps) | 0 to 500 each | not measured | — |
| SLVT share | at most 25% | 0% at synthesis (LVT only) | run 01b |
| Cells | about 49,000 planned, 98,000 ceiling | 79,647 synthesized | run 01b |
| Outline | 2:1 at 54% utilization | core 243.54 x 121.77 um, die 245.70 x 123.93 um | run 02 |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 15 + 1 stitched | run 02 |
| Line and branch coverage | 90% | 99.8% lines, 99.4% branches | `coverage` group |
| Mutants caught | 85% | 83% (25 of 30) | `mutants` group, pending |
| IR drop | at most 3% | not measured | — |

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

`make place` runs the flow through detailed placement. `make stage-slack` and
`make vt-share` print the per-stage slack table and the SLVT share of the
placed design.
