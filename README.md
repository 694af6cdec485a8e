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

The picture is drawn by `scripts/placement_picture.py` from run 16's final
database, with a key of the unit colours under it. The SRAM macros stand in
four face-to-face pairs on the south edge, the forward path runs in stage
order along the north edge with the ring node in the north-west corner, and
the estimation logic fills the core over and between the macros.

## Release 1.3

Release 1.3 is the RTL of commit ecaf6ff with the flow and constraints of
release 1.2.1, built and checked by run 16 (`runs/23_closing_run_1_3.rst`):
`make gds THREADS=12` in a clean clone of ecaf6ff, then `make signoff
THREADS=12` in the same clone at commit 1c11af3, which changes cases, the
model and documents but no stage input, so make rebuilt no stage. Every
flow and sign-off figure below comes from run 16. Later commits add the run
record and documents only.

The release repairs two faults of the estimation side at their cause
(`doc/specification.rst`, sections 7.7, 7.8 and 14):
- A `DELAY_INIT` write applied in cycle a, the last idle cycle before an
  iteration, waited for that iteration's commit, so one iteration ran on the
  old delay. The LMS unit now judges a write by the sequencer state of the
  cycle that applied it, and the first iteration captures at the written
  delay (bench `core_reset`).
- The delay tracker compared replica-basis correlations, which on a
  reference that does not repeat carry the leakage of the fundamental and
  the other harmonic. With one lag it stepped at random, and at every lag
  count it walked a converged loop away. It now tracks the fundamental: the
  lags off on-time correlate the weight basis, and one and two lags compare
  two consecutive captures at the same estimate (bench `tracker`, `make
  tracker-check`: 80 of 80 model runs of the two failing cases pass at
  `N_LAG` 1 to 5, where the tracker of release 1.2.1 misses 55).

The outline, the latency of 17 cycles, the iteration bound and every limit
are unchanged, and the synthesized netlist has 2,283 cells fewer. The
floorplan check now judges the macro keep-outs, the rows in CI and the cells
on the final database in `make signoff`. The layout is a new run, so the
release has no ECO script or patch of its own. The only earlier patch, of
release 1.2's run 14p, ran at commit 1c0e8e3 and left the tree in 1.2.1.

Run 16 ends `SIGNOFF PASS hrpd: 28 passed`, with setup +13.7 ps at SS, hold
+5.2 ps at FF and 53.960 mW at the workload against the goal of 55.0 mW,
and every project check of `make signoff` passes. `signoff run
signoff/hrpd.toml --release` on the same database gives
`SIGNOFF PASS hrpd: 29 passed`, with `record` passing 19 of 19 items.

Earlier releases:
- 1.2.1 (commit e2f4bb8, run 15) was signed off at 54.285 mW, with the two
  estimation faults above.
- 1.2 (commit 0dd041c, run 14) met the power goal at 54.330 mW but ended
  `SIGNOFF FAIL`; it was signed off only on a database patched outside make
  (run 14p, patch at commit 1c0e8e3).
- 1.1 (commit 23ffb13, run 12) was signed off at 61.3 mW.
- 1.0 (commit 570b5b4, run 10) was not signed off (setup -13.2 ps at SS).

## Status

Closed in run 16:
- `SIGNOFF PASS hrpd` in `func` and `shift`, with the power goal met.
- The `DELAY_INIT` write in cycle a, and delay tracking on a reference that
  does not repeat, at every `N_LAG` from 1 to 5 (in the model; the RTL
  agrees with it bit for bit on the bench at `N_LAG` 1 and in `make
  nlag-check` at 2 to 5).
- The macro keep-outs: 0 rows and 0 cells in a 1 um halo on the final
  database, and the check fails on a row and a cell moved into a halo.
- Every project check of `make signoff` passes: open check (84,249 nets)
  and its bad-input test, clock report, scan shift through 16 chains (8,437
  flops), reset X-check, stage slack, SLVT share, exception count,
  floorplan check and its test, views and views-check.

Open:
- The tracker settles up to two eighths off the loop delay, because the
  interpolator's gain changes with its phase, and a single tone gives it no
  information while the metric's dependence on the correlation's phase can
  move the estimate (`doc/design_review.rst`, D3 and D4). Neither was
  changed in this release.
- The tracker's statistics (`make tracker-check`) are of the model alone.
  The RTL agrees with the model on the bench cases only, which are short.
- Mutants 9, 22 and 28 survive over all modules (27 of 30 caught) and 90,
  104, 105 and 108 in control logic (16 of 20). 9, 22 and 28 look
  equivalent at the ports by reasoning; no proof was run on them, and
  `make mutant-proofs` was not run on this RTL.
- The 97 east pins lie 1.056 um further south than in run 15, so the
  abstract changed for the PA owners (`doc/integration.rst` 3.2); the
  cause was not traced.
- The placed setup WNS was -78.3 ps (run 15: -23.6 ps); the clock-tree
  stage repaired it to +0.8 ps. The paths were the interpolator's tap
  select and the weight rotator, which the change does not touch.
- The port registers' arrivals were not brought back about the mean
  (`clk` 40.6 ps against 50 ps, `ring_clk` 62.8 ps against 200 ps).
- The recovery stage (`flow/recover.tcl`) passed every judged sign-off group
  on run 14p's database and saved 0.874 mW there, but it is not in run 16
  and runs only with `RECOVER=1`.
- The hand-off SDC files are written with both corners loaded, so their
  reference registers can differ from sign-off's (run 16: shift SS input
  hold up to 12.9 ps optimistic, `doc/integration.rst` 6.4), and the views' shift timing leaves the registers
  behind the 18 clock gates without a clock. Sign-off itself clocks all
  8,445 clock pins in `shift` (`runs/09_views.rst`, section 9).
- The interpolator's select register still launches late from a separate
  branch of the tree (`runs/16_closure_margin.rst`).
- Coverage, mutants and gate-level runs are at `N_LAG` = 1 only. A gate held
  open (mutant 90) costs only power and survives the bench; the gate check
  catches it.
- Capture mode is timed only by the flow's 10 ns bound on `scan_en` and
  `test_mode`.
- Paths through the SRAM macros, power and IR drop rest on the typical-only
  macro model and the specification's 3 mW per macro, and are estimates.

## Targets and measured results

The flow and sign-off figures come from run 16 (RTL of commit ecaf6ff). The
bench figures come from run 16's `bench` group and `make ci` at this commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forward latency (cycles) | exactly 17 (frozen), at most 25 | 17 | bench, every streaming run |
| Forward latency spread (cycles) | 0 | 0 | bench |
| Forward throughput (samples per cycle) | at least 1.0 | 1.0 | bench `workload` |
| Iteration at offset 255 (cycles) | at most 4,450 | 4,416 | bench `offset255` |
| Delay tracking, non-repeating reference | within 4 eighths of the loop delay, `N_LAG` 1 to 5 | 80 of 80 runs, error -3 to +3 eighths with the loops closed | `make tracker-check` (model) |
| Outline (frozen) | die 30,449 to 30,450 um² | die 245.70 x 123.93 um (30,449.6 um²), core 243.54 x 121.77 um | `goals`, `check-floorplan` |
| Power at the workload (mW) | at most 55.0 | **53.960** (54.285 in release 1.2.1), estimate | `signoff` power, `goals` |
| Power in the idle case (mW) | none | not measured on run 16 (44.84 in run 15), estimate | `make power-profile POWER_CASE=idle` |
| Placed setup WNS at SS (ps) | no worse than -50 | **-78.3** (TNS -10.0 ns), +0.8 after the clock tree | detail place, clock tree |
| Setup after routing (ps) | 0 | +13.7 at SS | `signoff` slack |
| Hold after routing (ps) | 0 | +5.2 at FF | `signoff` slack |
| Routing and LVS | no open, no short | clean | `signoff` routing, lvs; `check-opens` |
| Slew and capacitance | the Liberty and SDC limits | 0 pins over | `signoff` electrical |
| Clock pin slew at TT (ps) | at most 60 | 56.0 | `signoff` clocks |
| Port register skew (ps) | `clk` 50, `ring_clk` 200 | 40.6 and 62.8 at SS | `signoff` clocks |
| Per-stage forward slack after routing (ps) | 0 to 500 each | 23.1 (stage 3) to 214.1 (stage 6) | `stage-slack` |
| SLVT share | at most 25% | 9.0% of 83,749 cells, no RVT | `vt-share` |
| Cells | about 80,000 synthesized and 86,000 placed (specification 13.1), 98,000 ceiling | 77,578 synthesized, 83,749 placed | `size` |
| Utilization | 54% at the outline's sizing | 53.6% for the frozen netlist, 52.8% synthesized, 59.0% of the core with taps | `check-floorplan`, `clock-report` |
| Macro keep-outs | no row or cell in a 1 um halo | none | `check-floorplan` on `6_final` |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 15 + 1, 8,437 flops shifted, captured and unloaded | `scan-shift` |
| Line and branch coverage | 90% | 99.8% lines, 98.9% branches | `coverage` |
| Mutants caught | 85% | 90% (27 of 30), control 80% (16 of 20, at least 14) | `mutants` |
| IR drop | at most 3% | 1.01% (worst rail), estimate | `signoff` ir |

The placed WNS of -78.3 ps misses the project's own -50 ps guide for the
placed database; it is not a limit of the specification, and the clock-tree
stage met timing.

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
`signoff run --early` on the placed database, checks the placed design
against the floorplan and scan targets, and shows that check failing on
broken inputs. `build/` may be a link to a folder
outside the checkout.

`make signoff` rebuilds every stage from the checkout to GDS
(`build/flow/6_final.gds`), runs `signoff run signoff/hrpd.toml` in full and
then the project's own checks, and builds and reads back the hand-off views.
Its last line is the sign-off command's own verdict, and it passes only on
`SIGNOFF PASS` with every project check passed (`make signoff-verdict`
prints the verdict of the last run). Its ECO stage (flow/eco.tcl) repairs the routed block on extracted
parasitics in up to `ECO_ROUNDS` (2) rounds, each in its own session,
times the nets it changes on their global routes, and after each routes
again only the nets that it changed (`runs/07_eco_incremental.rst`,
`runs/11_eco_view.rst`), keeping the wires of every clock net that it did
not change; after each round's routing it checks every signal net for an
open and stops on one. `ECO_REPAIR=0` leaves the routed database as it is. The block is flat, so there is no flat-timing script across a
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
| `make views`, `views-check` | hand-off views in `build/flow/views` (late and early Liberty models fitted to flat sign-off timing) and their read-back, which fails on any port more than 1 ps off flat timing | `signoff` |
| `make check-opens` | every signal net of the final database checked for an open (also after each ECO round) | `signoff` |
| `make check-opens-test` | the open check on a copy of the routed database with one segment of `clk` cut, where it must fail | `signoff` |
| `make port-agreement` | worst slack of each port endpoint, the ECO's last view against sign-off's `sta.tsv` | |
| `make recover` | threshold-voltage recovery after the ECO, used by the final stage only with `RECOVER=1` | |
| `make check-floorplan` | placed design against the floorplan, keep-out, pin track grid and scan targets; in CI on the stitched database, where only the rows are held to the macro halos, and on `6_final` in `make signoff`, where the cells are too (`STAGE=` any stage) | CI, `signoff` |
| `make signoff-early` | `signoff run --early` on the placed database | CI |
| `make model-test`, `elaborate`, `cases-check`, `signoff-function` | the model's unit tests, elaboration at `N_LAG` 1 to 5, the case files, and the function groups of sign-off | CI |
| `make nlag-check` | `workload` and `tracker` on the RTL at `N_LAG` 2 to 5, with cases from the model for each value | |
| `make tracker-check` | the model alone in closed loop on a non-repeating reference, 8 streams at each `N_LAG` 1 to 5: convergence from 10 to 14 eighths off, and hold while both replica loops converge (about 5 minutes at 4 processes) | |
| `make tracker-check-test` | the same check on the model of release 1.2.1 (6fb4501), where it must miss | |
| `make mutant-tests` | directed run from a forced capture count on the design and the mod-3 count mutants | |
| `make mutant-proofs` | equivalence proofs of the surviving mutants (SymbiYosys), each harness also shown failing | |
| `make check-floorplan-test`, `scan-shift-test`, `xcheck-test`, `exception-count-test`, `views-check-test` | each project check on a known bad input, where it must fail | CI and `signoff` (floorplan) |

