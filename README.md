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

The picture is drawn by `scripts/placement_picture.py` from run 17's final
database, with a key of the unit colours under it. The SRAM macros stand in
four face-to-face pairs on the south edge, the forward path runs in stage
order along the north edge with the ring node in the north-west corner, and
the estimation logic fills the core over and between the macros.

## Release 1.4

Release 1.4 is the RTL of commit 97a5356 with the flow and constraints of
release 1.2.1. It was signed off by run 18 (`runs/24_closing_run_1_4.rst`),
one `make signoff THREADS=12` in a clean clone of commit a98e083, which
built every stage from the checkout to GDS, ran the sign-off and every
project check and built and read back the views. Run 17 had built the same
RTL in two commands (`make gds` at 1ccc540, then `make signoff` at af4d92c)
and gave the same figures at every stage. Every flow and sign-off figure
below is run 18's. The integration notes and the picture use run 17's
views and database. Later commits add documents and records only.

The release repairs the delay tracker at its cause (`doc/specification.rst`,
sections 7.6, 7.7 and 14). The tracker compared the metric
abs(Re C) + abs(Im C), which depends on the phase of the correlation C. With
the reference's spectrum moved off zero frequency by a carrier offset, that
phase turns with the lag, so the metric had peaks away from the loop delay
and the estimate stopped up to two samples off it, at every lag count. The
metric is now the magnitude of C, by four vectoring rotations, one a cycle,
within 0.2% at any phase. The bench run `ratio_edges` gains a segment on a
reference 1/16 of the sample rate off zero, which fails on the RTL of
f1eeda8 and passes now, and `make tracker-check` covers carrier offsets of
0, ±1/32 and ±1/16 at random PA phases (120 of 120 model runs pass; the
model of release 1.3 misses there).

The outline, the latency of 17 cycles, the iteration of 4,416 cycles at
offset 255 (bound 4,450) and every limit are unchanged. The tracker starts four cycles
earlier in the iteration and takes twelve, and the synthesized netlist has
1,894 cells more (79,472). The layout is a new run, so the release has no
ECO script or patch of its own. The only earlier patch, of release 1.2's run
14p, ran at commit 1c0e8e3 and left the tree in 1.2.1.

Run 18 ends `SIGNOFF PASS hrpd: 28 passed`, with setup +11.4 ps at SS, hold
+6.9 ps at FF and 53.880 mW at the workload against the goal of 55.0 mW,
and every project check of `make signoff` passes. `signoff run
signoff/hrpd.toml --release` on the same database gives
`SIGNOFF PASS hrpd: 29 passed`, with `record` passing 19 of 19 items.

Earlier releases:
- 1.3 (commit ecaf6ff, run 16) was signed off at 53.960 mW, with the
  phase-dependent tracker metric above.
- 1.2.1 (commit e2f4bb8, run 15) was signed off at 54.285 mW, with two
  estimation faults that release 1.3 repaired.
- 1.2 (commit 0dd041c, run 14) met the power goal at 54.330 mW but ended
  `SIGNOFF FAIL`; it was signed off only on a database patched outside make
  (run 14p, patch at commit 1c0e8e3).
- 1.1 (commit 23ffb13, run 12) was signed off at 61.3 mW.
- 1.0 (commit 570b5b4, run 10) was not signed off (setup -13.2 ps at SS).

## Status

Closed in run 18:
- `SIGNOFF PASS hrpd` in `func` and `shift`, with the power goal met.
- Delay tracking on a reference whose spectrum is moved off zero frequency
  by up to 1/16 of the sample rate either way, at any PA phase and every
  `N_LAG` from 1 to 5 (in the model; the RTL agrees with it bit for bit on
  the bench at `N_LAG` 1 and in `make nlag-check` at 2 to 5, which runs the
  offset segment of `ratio_edges` too).
- The macro keep-outs: 0 rows and 0 cells in a 1 um halo on the final
  database, and the check fails on a row and a cell moved into a halo.
- Every project check of `make signoff` passes: open check (86,354 nets)
  and its bad-input test, clock report, scan shift through 16 chains (8,545
  flops), reset X-check, stage slack, SLVT share, exception count,
  floorplan check and its test, views and views-check.

Open:
- The tracker settles up to two eighths off the loop delay, three with a
  carrier offset, because the interpolator's gain changes with its phase
  (`doc/design_review.rst`, D3 and E4). That change grows with the
  distance of the spectrum from zero frequency: in model runs the tracker
  converged with offsets of ±1/8 and ±3/16 and not at ±1/4. A single tone
  gives it no information (D4, E3).
- The replica loops need the receiver's phase within about 90°: in model
  runs with the estimate held at the loop delay they diverged beyond it, so
  `make tracker-check` keeps the PA phase within 60° where the loops are
  closed. The specification states no bound.
- The tracker's statistics (`make tracker-check`) are of the model alone.
  The RTL agrees with the model on the bench cases only, which are short.
- Mutants 9, 22 and 28 survive over all modules (27 of 30 caught) and 90,
  104, 105 and 108 in control logic (16 of 20). 9, 22 and 28 look
  equivalent at the ports by reasoning; no proof was run on them, and
  `make mutant-proofs` was not run on this RTL.
- The 97 east pins lie 0.768 um further north than in run 16 (0.288 um
  south of run 15), so the abstract changed for the PA owners
  (`doc/integration.rst` 3.2). Their band starts at the forward band's
  south edge, which the floorplan sizes from the synthesized netlist, so
  they follow its area.
- The clock pin slew is 59.0 ps at TT against the limit of 60 ps.
- The port registers' arrivals were not brought back about the mean
  (`clk` 34.1 ps against 50 ps, `ring_clk` 50.1 ps against 200 ps).
- The recovery stage (`flow/recover.tcl`) passed every judged sign-off group
  on run 14p's database and saved 0.874 mW there, but it is not in run 18
  and runs only with `RECOVER=1`.
- The hand-off SDC files are written with both corners loaded, so their
  reference registers can differ from sign-off's (run 17: shift SS input
  hold up to 11.4 ps and output setup up to 14.7 ps optimistic,
  `doc/integration.rst` 6.4), and the views' shift timing leaves the registers
  behind the 18 clock gates without a clock. Sign-off itself clocks all
  8,553 clock pins in `shift` (`runs/09_views.rst`, section 9).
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

The flow and sign-off figures come from run 18 (RTL of commit 97a5356). The
bench figures come from run 18's `bench` group and `make ci` at this commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forward latency (cycles) | exactly 17 (frozen), at most 25 | 17 | bench, every streaming run |
| Forward latency spread (cycles) | 0 | 0 | bench |
| Forward throughput (samples per cycle) | at least 1.0 | 1.0 | bench `workload` |
| Iteration at offset 255 (cycles) | at most 4,450 | 4,416 | bench `offset255` |
| Delay tracking, non-repeating reference, carrier offsets 0, ±1/32, ±1/16 | within 4 eighths of the loop delay from 10 to 14 off, `N_LAG` 1 to 5 | 120 of 120 runs; within 4 eighths in 16 to 28 iterations (one lag) to 2 to 4 (five lags), error -3 to +3 eighths with the loops closed | `make tracker-check` (model) |
| Outline (frozen) | die 30,449 to 30,450 um² | die 245.70 x 123.93 um (30,449.6 um²), core 243.54 x 121.77 um | `goals`, `check-floorplan` |
| Power at the workload (mW) | at most 55.0 | **53.880** (53.960 in release 1.3), estimate | `signoff` power, `goals` |
| Power in the idle case (mW) | none | 44.99 on run 17's database, estimate | `make power-profile POWER_CASE=idle` |
| Placed setup WNS at SS (ps) | no worse than -50 | -28.0 (TNS -1.0 ns), +5.6 after the clock tree | detail place, clock tree |
| Setup after routing (ps) | 0 | +11.4 at SS | `signoff` slack |
| Hold after routing (ps) | 0 | +6.9 at FF | `signoff` slack |
| Routing and LVS | no open, no short | clean | `signoff` routing, lvs; `check-opens` |
| Slew and capacitance | the Liberty and SDC limits | 0 pins over | `signoff` electrical |
| Clock pin slew at TT (ps) | at most 60 | 59.0 | `signoff` clocks |
| Port register skew (ps) | `clk` 50, `ring_clk` 200 | 34.1 and 50.1 at SS | `signoff` clocks |
| Per-stage forward slack after routing (ps) | 0 to 500 each | 21.6 (stage 5) to 212.4 (stage 6) | `stage-slack` |
| SLVT share | at most 25% | 5.8% of 85,854 cells | `vt-share` |
| Cells | about 80,000 synthesized and 86,000 placed (specification 13.1), 98,000 ceiling | 79,472 synthesized, 85,854 placed | `size` |
| Utilization | 54% at the outline's sizing | 53.6% for the frozen netlist, 53.5% synthesized, 59.9% of the core with taps | `check-floorplan`, `clock-report` |
| Macro keep-outs | no row or cell in a 1 um halo | none | `check-floorplan` on `6_final` |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 15 + 1, 8,545 flops shifted, captured and unloaded | `scan-shift` |
| Line and branch coverage | 90% | 99.8% lines, 98.9% branches | `coverage` |
| Mutants caught | 85% | 90% (27 of 30), control 80% (16 of 20, at least 14) | `mutants` |
| IR drop | at most 3% | 0.98% (worst rail), estimate | `signoff` ir |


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
| `make nlag-check` | `workload`, `tracker` and `ratio_edges` on the RTL at `N_LAG` 2 to 5, with cases from the model for each value | |
| `make tracker-check` | the model alone in closed loop on a non-repeating reference, 12 streams at each `N_LAG` 1 to 5 with carrier offsets of 0, ±1/32 and ±1/16: convergence from 10 to 14 eighths off, and hold while both replica loops converge (about 9 minutes at 4 processes) | |
| `make tracker-check-test` | the same check on the models of releases 1.2.1 (6fb4501) and 1.3 (f1eeda8), where it must miss, the latter on a stream with a carrier offset | |
| `make mutant-tests` | directed run from a forced capture count on the design and the mod-3 count mutants | |
| `make mutant-proofs` | equivalence proofs of the surviving mutants (SymbiYosys), each harness also shown failing | |
| `make check-floorplan-test`, `scan-shift-test`, `xcheck-test`, `exception-count-test`, `views-check-test` | each project check on a known bad input, where it must fail | CI and `signoff` (floorplan) |

