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

`make signoff` has run in full at size twice: run 04 (`runs/04_full_pass.rst`)
and run 06 (`runs/05_eco_rounds.rst`), both `SIGNOFF FAIL`. In run 06, 23
groups pass and the only misses are one setup endpoint at -3.8 ps and four
pins up to 19 ps over the slew limit, both at SS. They stand with their cause
in `signoff/pending`. Run 06's `rtl` and `crossings` groups failed only on
run 04's pending rows, which are now removed.

Closed:
- RTL of every unit at full size, bit-exact reference model and
  self-checking testbench (12 runs): bench 16 of 16, coverage 99.8% of lines
  and 99.7% of branches, mutants 26 of 30 (86.7%).
- In run 06: design, bench, coverage, mutants, gatesim, equiv, rtl
  registers, size, structure, crossings, placement, macros, grid, power, IR
  drop (1.28%), routing, DRC, LVS, parasitics, corners, clocks, constraints,
  exceptions and goals pass; hold is met in both modes at every corner.
- The project's own checks on run 06's final database: clock report (skew,
  insertion delay, port registers, utilization) passes, scan shift through
  all 16 chains (8,257 flops) passes, the four-state reset simulation passes,
  SLVT share 6.2%.

Open:
- Timing: setup -3.8 ps at SS on one endpoint in the forward trim multiplier
  (`st14_amplitude[1]` to `st15_product_slice0[7][17]`), after the second
  and last ECO round. Each ECO round routes the whole block again, which
  moved the worst path by 20 to 27 ps against its repair view; a third round
  was not run.
- Electrical: four pins at SS at up to 0.339 ns against 0.32 ns, left by the
  last ECO routing.
- The per-stage table has stage 15 at -3.8 ps (the endpoint above), below its
  range of 0 to 500 ps.
- Placed setup after repair was -67.7 ps in run 06, beyond the -50 ps aim
  (run 04: -42.5 ps); the clock tree and ECO stages recovered it.
- In the `rtl` group, 338 of 25,607 compare points rest on 20,000 random
  cycles, not a proof (the tool's own note).
- Run 06's make was started four times, each later start at the stage that
  a fix changed (runs/05_eco_rounds.rst gives the commits); `make final` at
  949632f then ran no stage.
- The synthesized netlist has 79,639 cells against the planned 49,000
  (runs/01_sizing.rst); the locked ceiling is 98,000.
- `N_LAG` = 2 to 5 run on the RTL only in `make nlag-check` (the `workload`
  and `tracker` cases at each value, all passing), outside CI. Coverage,
  mutants and gate-level runs are at `N_LAG` = 1 only.
- Four mutants survive in sign-off's count (26 of 30). Mutant 27, in the
  mod-3 count of captures, fails a directed run from a capture count forced
  to 32,764 (`make mutant-tests`), which the sign-off bench cannot hold
  because it forces a register. Mutants 21 and 10 are proved equivalent by
  SymbiYosys (`make mutant-proofs`), and mutant 29 with one step read from
  the RTL, that its interpolator and product pipeline follows its window
  (runs/10_nlag_and_mutants.rst).

## Targets and measured results

Figures come from run 06 (`runs/05_eco_rounds.rst`; its stages, commits
78892b5 to 949632f, have the inputs of 949632f) and from `make ci`, whose
`signoff run --only lock,design,bench,coverage,mutants` gives the bench
figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forward latency (cycles) | at most 25 | 17 | bench, every streaming run |
| Forward latency spread (cycles) | 0 | 0 | bench |
| Forward throughput (samples per cycle) | at least 1.0 | 1.0 | bench `workload` |
| Iteration at offset 255 (cycles) | at most 4,450 | 4,416 | bench `offset255` |
| Placed setup WNS at SS (ps) | no worse than -50 | -67.7 (TNS -4.8 ns), missed | run 06, detail place |
| Setup and hold after the clock tree (ps) | 0 | setup -2.8 at SS, hold +5.1 at FF | run 06, clock tree |
| Setup and hold after routing (ps) | 0 | setup -3.8 at SS (1 endpoint), hold +8.0 at FF | run 06, `signoff` slack |
| Per-stage forward slack after routing (ps) | 0 to 500 each | stage 15 at -3.8, the other 17 within | run 06, `stage-slack` |
| SLVT share | at most 25% | 6.2% of the final cells | run 06, `vt-share` |
| Cells | about 49,000 planned, 98,000 ceiling | 79,639 synthesized, 86,215 after routing with taps | run 06 |
| Outline | 2:1 at 54% utilization | die 245.70 x 123.93 um (30,450 um²), core 243.54 x 121.77 um, 59.4% after routing | run 06 |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 15 + 1, shift through all 8,257 flops passes | run 06, `scan-shift` |
| Line and branch coverage | 90% | 99.8% lines, 99.7% branches | `coverage` group |
| Mutants caught | 85% | 86.7% (26 of 30) | `mutants` group |
| IR drop | at most 3% | 1.28% (VDD), 1.14% (VSS) | run 06, `signoff` ir |
| Power (mW) | — | 61.1 at the workload | run 06, `signoff` power |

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
| `doc/` | specification, interface, design review, integration notes |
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

`make signoff` rebuilds every stage from the checkout to GDS
(`build/flow/6_final.gds`), runs `signoff run signoff/hrpd.toml` in full and
then the project's own checks, and builds and reads back the hand-off views.
Its ECO stage (flow/eco.tcl) repairs the routed block on extracted
parasitics in up to `ECO_ROUNDS` (2) rounds, each in its own session, and
after each routes again only the nets that it changed
(`runs/07_eco_incremental.rst`); `ECO_REPAIR=0` leaves the routed database
as it is. The block is flat, so there is no flat-timing script across a
hierarchy. The make targets are listed in the following table.

| Target | What it does | In |
|---|---|---|
| `make ci` | the test command above | CI |
| `make synth`, `floorplan`, `place` | the flow through synthesis, floorplan and detailed placement | |
| `make cts`, `global-route`, `route`, `eco`, `final`, `gds` | the later stages, each from the one before | |
| `make signoff` | every stage to GDS, `signoff-full` and the checks below, then `views` and `views-check` | |
| `make signoff-full` | `signoff run signoff/hrpd.toml --record` on the final database | `signoff` |
| `make clock-report` | skew, insertion delay, port registers and utilization | `signoff` |
| `make scan-shift` | shift, load, capture and unload through all 16 chains of the final netlist (Icarus), with the test-port timing assertion | `signoff` |
| `make xcheck` | four-state reset simulation of the RTL (Icarus) | `signoff` |
| `make stage-slack` | worst setup slack of each forward stage | `signoff` |
| `make vt-share` | SLVT share of the cells | `signoff` |
| `make exception-count` | endpoints of each timing exception by mode | `signoff` |
| `make views`, `views-check` | hand-off views in `build/flow/views` and their read-back against flat timing | `signoff` |
| `make check-floorplan` | placed design against the floorplan and scan targets | CI |
| `make signoff-early` | `signoff run --early` on the placed database | CI |
| `make model-test`, `elaborate`, `cases-check`, `signoff-function` | the model's unit tests, elaboration at `N_LAG` 1 to 5, the case files, and the function groups of sign-off | CI |
| `make nlag-check` | `workload` and `tracker` on the RTL at `N_LAG` 2 to 5, with cases from the model for each value | |
| `make mutant-tests` | directed run from a forced capture count on the design and the mod-3 count mutants | |
| `make mutant-proofs` | equivalence proofs of the surviving mutants (SymbiYosys), each harness also shown failing | |
| `make check-floorplan-test`, `scan-shift-test`, `xcheck-test`, `exception-count-test`, `views-check-test` | each project check on a known bad input, where it must fail | CI (floorplan) |

