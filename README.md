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

The picture is drawn by `scripts/placement_picture.py` from run 12's final
database, with a key of the unit colours under it. The SRAM macros stand in
four face-to-face pairs on the south edge, the forward path runs in stage
order along the north edge with the ring node in the north-west corner, and
the estimation logic fills the core over and between the macros.

## Release 1.1

Release 1.1 is the RTL, constraints and flow of commit 23ffb13, built and
checked by run 12: one `make signoff THREADS=12` in a clean clone of that
commit beside this checkout, started once (`runs/13_closing_run.rst`). Every
flow and sign-off figure in this README comes from run 12. `hrpd` is
**signed off**: run 12's sign-off ends `SIGNOFF PASS hrpd: 28 passed`, and
`make signoff` ends on that line with every project check passed.
`signoff run signoff/hrpd.toml --release` on the same database gave
`SIGNOFF PASS hrpd: 29 passed`, with its `record` group comparing 19
figures and passing. The hand-off views and
`doc/integration.rst` are of run 12's database. The commits after 23ffb13
change only documents and run records.

Release 1.0 (commit 570b5b4, run 10) is the earlier release, not signed off
(setup -13.2 ps at SS, launched by the core reset synchronizer).

## Status

Closed in run 12:
- Every sign-off group passes: setup +5.0 ps at SS and hold +8.2 ps at FF
  in `func`, `shift` met at every corner, no pin over the slew or
  capacitance limit, no DRC.
- Every project check passes: clock report, scan shift through 16 chains
  (8,486 flops), reset X-check, stage slack, SLVT share, exception count,
  views and views-check.
- The core reset reaches its loads through registered copies, and no
  reset-launched path is among the 100 worst (run 10: 62).
- The second ECO round's repair view agrees with extraction within 3.3 ps.
- The timing models read every port within 1 ps of flat sign-off timing.

Open:
- Setup closes at +5.0 ps, the ECO's margin. Global routing with repair
  left -35.5 ps on one select net of the interpolator that its repair
  estimate reads too fast, and the first ECO round's view read 8.6 ps worse
  than extraction (`runs/13_closing_run.rst`, section 8).
- In the `rtl` group, some compare points rest on random cycles, not a
  proof (the tool's own note).
- Coverage, mutants and gate-level runs are at `N_LAG` = 1 only, and the
  kept snapshot request after a core reset is exercised in one clock phase
  (doc/design_review.rst, section 5).
- Capture mode is timed only by the flow's 10 ns bound on `scan_en` and
  `test_mode`, in no sign-off mode.
- Paths through the SRAM macros, power and IR drop rest on the typical-only
  macro model and are estimates. The models are fitted at the hand-off SDC's
  drivers and loads only (doc/integration.rst, section 6.4). Flat timing
  with the hand-off SDC reads two SS output ports up to 2.8 ps better than
  sign-off (`pa_code[79]` setup, `scan_out[7]` hold), so the models, which
  are fitted to it, carry that difference (runs/09_views.rst, section 8).

## Targets and measured results

The flow and sign-off figures come from run 12 (commit 23ffb13). The bench
figures come from run 12's `bench` group and `make ci` at this commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forward latency (cycles) | exactly 17 (frozen), at most 25 | 17 | bench, every streaming run |
| Forward latency spread (cycles) | 0 | 0 | bench |
| Forward throughput (samples per cycle) | at least 1.0 | 1.0 | bench `workload` |
| Iteration at offset 255 (cycles) | at most 4,450 | 4,416 | bench `offset255` |
| Outline (frozen) | die 30,449 to 30,450 um² | die 245.70 x 123.93 um (30,449.6 um²), core 243.54 x 121.77 um | `goals`, `check-floorplan` |
| Placed setup WNS at SS (ps) | no worse than -50 | -30.6 (TNS -1.1 ns) | detail place |
| Setup and hold after routing (ps) | 0 | setup +5.0 at SS, hold +8.2 at FF | `signoff` slack |
| Slew and capacitance | the Liberty and SDC limits | 0 pins over | `signoff` electrical |
| Per-stage forward slack after routing (ps) | 0 to 500 each | 24.2 (stage 13) to 225.2 (stage 8) | `stage-slack` |
| SLVT share | at most 25% | 5.8% of 86,513 cells | `vt-share` |
| Cells | about 80,000 synthesized and 86,000 placed (specification 13.1), 98,000 ceiling | 79,748 synthesized, 86,513 placed | `size` |
| Utilization | 54% at the outline's sizing | 60.4% of the core with taps | `signoff` |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 15 + 1, 8,486 flops shifted, captured and unloaded | `scan-shift` |
| Line and branch coverage | 90% | 99.8% lines, 99.7% branches | `coverage` |
| Mutants caught | 85% | 90% (27 of 30), control 90% (18 of 20) | `mutants` |
| Timing models against flat sign-off | within 1 ps, never optimistic | within 1 ps at every port | `views-check` |
| IR drop | at most 3% | 1.37% (VDD), 1.15% (VSS), estimate | `signoff` ir |
| Power (mW) | — | 61.3 at the workload, estimate | `signoff` power |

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
`runs/11_eco_view.rst`); `ECO_REPAIR=0` leaves the routed database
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
| `make views`, `views-check` | hand-off views in `build/flow/views` (late and early Liberty models fitted to flat sign-off timing) and their read-back, which fails on any port more than 1 ps off flat timing | `signoff` |
| `make check-floorplan` | placed design against the floorplan and scan targets | CI |
| `make signoff-early` | `signoff run --early` on the placed database | CI |
| `make model-test`, `elaborate`, `cases-check`, `signoff-function` | the model's unit tests, elaboration at `N_LAG` 1 to 5, the case files, and the function groups of sign-off | CI |
| `make nlag-check` | `workload` and `tracker` on the RTL at `N_LAG` 2 to 5, with cases from the model for each value | |
| `make mutant-tests` | directed run from a forced capture count on the design and the mod-3 count mutants | |
| `make mutant-proofs` | equivalence proofs of the surviving mutants (SymbiYosys), each harness also shown failing | |
| `make check-floorplan-test`, `scan-shift-test`, `xcheck-test`, `exception-count-test`, `views-check-test` | each project check on a known bad input, where it must fail | CI (floorplan) |

