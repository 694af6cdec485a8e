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

The picture is drawn by `scripts/placement_picture.py` from run 15's final
database, with a key of the unit colours under it. The SRAM macros stand in
four face-to-face pairs on the south edge, the forward path runs in stage
order along the north edge with the ring node in the north-west corner, and
the estimation logic fills the core over and between the macros.

## Release 1.2.1

Release 1.2.1 is commit e2f4bb8, built and checked by run 15: one
`make signoff THREADS=12` in a clean clone of that commit beside this
checkout, started once and not resumed (`runs/22_closing_run_1_2_1.rst`).
Every flow and sign-off figure below comes from run 15. It is a flow
release: the RTL, outline, latency, clock, constraints and limits are those
of release 1.2, and `make` alone now rebuilds the signed-off database.

Run 15 ends `SIGNOFF PASS hrpd: 28 passed`, with setup +13.2 ps at SS,
hold +0.1 ps at FF and 54.285 mW at the workload against the goal of
55.0 mW, and every project check of `make signoff` passes.
`signoff run signoff/hrpd.toml --release` on the same database gives
`SIGNOFF PASS hrpd: 29 passed`. Run 14's two
faults are fixed in the flow at their cause: every port pin now lies on its
layer's track grid, the ECO keeps the wires of the clock nets that it does
not change and checks every signal net for an open after each round, and
every repair reads the SDC after the stage's parasitics, so that the port
budgets count from the register nearest the mean on that tree, as in
sign-off. The patch script of release 1.2 is gone, and nothing in the
database comes from a step that make does not run. Later commits add run
records, documents and the `port-agreement` report target; none changes a
stage.

Earlier releases:
- 1.2 (commit 0dd041c, run 14) met the power goal at 54.330 mW but ended
  `SIGNOFF FAIL`; it was signed off only on a database patched outside make
  (run 14p).
- 1.1 (commit 23ffb13, run 12) was signed off at 61.3 mW.
- 1.0 (commit 570b5b4, run 10) was not signed off (setup -13.2 ps at SS).

## Status

Closed in run 15:
- `SIGNOFF PASS hrpd` in `func` and `shift`, with the power goal met.
- The `clk` port open of run 14: the pin is on the M5 track grid
  (`make check-floorplan` fails off the grid), the ECO routed no clock net
  again, and its open check found none (`make check-opens`).
- The input hold misses of run 14: the three endpoints end at +33 to +40 ps
  at FF, and the ECO's last view agrees with sign-off within 0.5 ps on 618
  of 622 port endpoints. The other four are the reset synchronizers' first
  stages, which the flow bounds to 10 ns on purpose.
- Every project check of `make signoff` passes: open check (86,442 nets)
  and its bad-input test, clock report, scan shift through 16 chains (8,631
  flops), reset X-check, stage slack, SLVT share, exception count, views and
  views-check (every view within 1 ps of flat timing).

Open:
- Hold at FF ends at +0.1 ps, and clock pin slew at 57.6 ps against the
  60 ps limit (50.2 ps in run 14).
- The port registers' arrivals were not brought back about the mean: two
  tree changes tried on run 14's placement spread them further, and
  `ring_clk`'s port skew rose to 66.1 ps (limit 200 ps).
- The recovery stage (`flow/recover.tcl`) passed every judged sign-off group
  on run 14p's database and saved 0.874 mW there, but it is not in run 15 and
  runs only with `RECOVER=1`.
- The hand-off SDC files are written with both corners loaded, so their
  reference registers can differ from sign-off's (run 14p: shift SS outputs
  6.1 ps optimistic), and the views' shift timing leaves the registers
  behind the 18 clock gates without a clock. Sign-off itself clocks all
  8,639 clock pins in `shift` (`runs/09_views.rst`, section 9).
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

The flow and sign-off figures come from run 15 (commit e2f4bb8). The bench
figures come from run 15's `bench` group and `make ci` at this commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forward latency (cycles) | exactly 17 (frozen), at most 25 | 17 | bench, every streaming run |
| Forward latency spread (cycles) | 0 | 0 | bench |
| Forward throughput (samples per cycle) | at least 1.0 | 1.0 | bench `workload` |
| Iteration at offset 255 (cycles) | at most 4,450 | 4,416 | bench `offset255` |
| Outline (frozen) | die 30,449 to 30,450 um² | die 245.70 x 123.93 um (30,449.6 um²), core 243.54 x 121.77 um | `goals`, `check-floorplan` |
| Power at the workload (mW) | at most 55.0 | **54.285** (54.330 in release 1.2, 61.348 in 1.1), estimate | `signoff` power, `goals` |
| Power in the idle case (mW) | none | 44.84 (44.90 in release 1.2), estimate | `make power-profile POWER_CASE=idle` |
| Placed setup WNS at SS (ps) | no worse than -50 | -23.6 (TNS -0.73 ns) | detail place |
| Setup after routing (ps) | 0 | +13.2 at SS | `signoff` slack |
| Hold after routing (ps) | 0 | +0.1 at FF | `signoff` slack |
| Routing and LVS | no open, no short | clean | `signoff` routing, lvs; `check-opens` |
| Slew and capacitance | the Liberty and SDC limits | 0 pins over | `signoff` electrical |
| Clock pin slew at TT (ps) | at most 60 | 57.6 | `signoff` clocks |
| Port register skew (ps) | `clk` 50, `ring_clk` 200 | 24.2 and 66.1 at SS | `signoff` clocks |
| Per-stage forward slack after routing (ps) | 0 to 500 each | 13.2 (stage 5) to 200.4 (stage 17) | `stage-slack` |
| SLVT share | at most 25% | 5.2% of 85,942 cells, no RVT | `vt-share` |
| Cells | about 80,000 synthesized and 86,000 placed (specification 13.1), 98,000 ceiling | 79,861 synthesized, 85,942 placed | `size` |
| Utilization | 54% at the outline's sizing | 60.0% of the core with taps | `clock-report` |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 15 + 1, 8,631 flops shifted, captured and unloaded | `scan-shift` |
| Line and branch coverage | 90% | 99.8% lines, 99.4% branches | `coverage` |
| Mutants caught | 85% | 90% (27 of 30), control 85% (17 of 20) | `mutants` |
| IR drop | at most 3% | 1.20% (worst rail), estimate | `signoff` ir |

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
| `make check-floorplan` | placed design against the floorplan, pin track grid and scan targets | CI |
| `make signoff-early` | `signoff run --early` on the placed database | CI |
| `make model-test`, `elaborate`, `cases-check`, `signoff-function` | the model's unit tests, elaboration at `N_LAG` 1 to 5, the case files, and the function groups of sign-off | CI |
| `make nlag-check` | `workload` and `tracker` on the RTL at `N_LAG` 2 to 5, with cases from the model for each value | |
| `make mutant-tests` | directed run from a forced capture count on the design and the mod-3 count mutants | |
| `make mutant-proofs` | equivalence proofs of the surviving mutants (SymbiYosys), each harness also shown failing | |
| `make check-floorplan-test`, `scan-shift-test`, `xcheck-test`, `exception-count-test`, `views-check-test` | each project check on a known bad input, where it must fail | CI (floorplan) |

