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

The picture is drawn by `scripts/placement_picture.py` from run 10's final
database (`runs/runs.rst`), with a key of the unit colours under it. The
eight SRAM macros stand in four face-to-face pairs on the south edge, the
forward path runs in stage order along the north edge with the ring node in
the north-west corner, and the estimation logic fills the core over and
between the macros.

## Release 1.0

Release 1.0 is the RTL, constraints and flow of commit 570b5b4, built and
checked by run 10: one `make signoff THREADS=8` in a clean clone of that
commit beside this checkout, started once (`runs/08_closure.rst`). Every
flow and sign-off figure in this README comes from run 10. The commits after
570b5b4 change only documents, run records, two measurement scripts and two
bench cases (`gated_reset`, `switch_ownership`), which `make ci` runs on the
RTL. The hand-off views (`make views`) and the integration notes
(`doc/integration.rst`) are of run 10's database.

`hrpd` is **not signed off**. Run 10 ends at `SIGNOFF FAIL hrpd (not signed
off): 27 passed; failed: slack`. The one failing item is setup in `func` at
SS, -13.2 ps on 12 of 17,467 endpoints, from the core reset synchronizer to
`u_est.u_lms.iteration_count[15]`. It stands in `signoff/pending` with its
cause. `signoff run signoff/hrpd.toml --release` on the same database gave
`SIGNOFF FAIL hrpd (not signed off): 28 passed; failed: slack`, the same
miss, with its `record` group comparing 19 figures and passing.

## Status

The RTL is frozen at `N_LAG` = 1 and a forward latency of 17 cycles, in the
frozen outline of die 245.70 x 123.93 um (30,449.6 um²) and core 243.54 x
121.77 um, which flow/floorplan.tcl now takes as fixed values. After run 06
two changes at the cause of timing paths were made within the freeze
(doc/specification.rst, section 14): the LMS write to the shadows has a
register of its own, and each pair of phases has its own copy of the
stage-14 amplitude register.

Closed in run 10:
- Sign-off groups design, bench, coverage, mutants, gatesim, equiv, rtl,
  size, structure, placement, crossings, grid, macros, lvs, parasitics,
  electrical, corners, power, constrained, clocks, exceptions, sdc,
  routing, ir, drc, goals and lock pass. Hold is met in both modes at every
  corner (worst +5.2 ps at FF), setup in `shift` at every corner and in
  `func` at TT and FF. No pin is over the slew or capacitance limit (no
  fanout limit is set by Liberty or the SDC).
- The project's checks on the final database all pass: clock report (skew,
  insertion delay, port registers, utilization), scan shift, load, capture
  and unload through all 16 chains (8,482 flops) with the test-port
  assertion, the four-state reset simulation, the per-stage slack (every
  forward stage between 21.7 and 209.7 ps), the SLVT share (8.3%) and the
  exception count.
- Placed setup -37.5 ps, within the 50 ps aim. Global routing with repair
  ends at -0.3 ps setup and +8.8 ps hold with no overflow, and detailed
  routing at +5.9 ps setup extracted, with no DRC.
- RTL, bit-exact model and self-checking bench: 16 of 16 bench runs,
  coverage 99.8% of lines and 99.7% of branches, mutants 26 of 30 in
  sign-off's count. Of the four survivors, mutant 27 fails a directed run
  (`make mutant-tests`) and mutants 10, 21 and 29 are proved equivalent
  (`make mutant-proofs`, mutant 29 with one step read from the RTL),
  `runs/10_nlag_and_mutants.rst`.
- `N_LAG` 2 to 5: `workload` and `tracker` pass on the RTL at each value
  (`make nlag-check`, outside CI).
- Timing exceptions: 10, covering 1,036 endpoints in `func` and 3,818
  in `shift` in run 10's count, none inside one clock at sign-off
  (doc/specification.rst, section 3.4). The flow SDC's 10 ns bound on
  `scan_en` and `test_mode` rests on the scan bench's assertion.

Open:
- Setup -13.2 ps at SS in `func` (12 endpoints), after the second and last
  ECO round. The ECO now routes only the nets it changes, but its repair
  view read each round 32 to 48 ps better than extraction, on new buffers
  in the core reset tree. This is the third miss of setup at sign-off
  (run 04: -37.2 ps, run 06: -3.8 ps, the best figure).
- The ECO's aim that each round's extracted slack agrees with its repair
  view within a few ps is missed (`runs/08_closure.rst`, 4.4).
- In the `rtl` group, 337 of 26,363 compare points rest on 20,000 random
  cycles, not a proof (the tool's own note).
- The synthesized netlist has 79,610 cells against the planned 49,000
  (`runs/01_sizing.rst`); the locked ceiling is 98,000.
- Coverage, mutants and gate-level runs are at `N_LAG` = 1 only. The mutant
  proofs hold `scan_en` at 0 and stop at `hrpd_est`'s outputs.
- Capture mode (a switch of `scan_en` between shift and capture) is timed
  only by the flow's 10 ns bound, in no sign-off mode.
- Figures of paths through the SRAM macros, power and IR drop rest on the
  typical-only macro model and are estimates.

## Targets and measured results

The flow and sign-off figures come from run 10 (`runs/08_closure.rst`, commit
570b5b4). The bench figures come from `make ci` at this commit, whose
`signoff run --only lock,design,bench,coverage,mutants` gives them, and run
10's bench group gave the same.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forward latency (cycles) | exactly 17 (frozen), at most 25 | 17 | bench, every streaming run |
| Forward latency spread (cycles) | 0 | 0 | bench |
| Forward throughput (samples per cycle) | at least 1.0 | 1.0 | bench `workload` |
| Iteration at offset 255 (cycles) | at most 4,450 | 4,416 | bench `offset255` |
| Outline (frozen) | die 30,449 to 30,450 um² | die 245.70 x 123.93 um (30,449.6 um²), core 243.54 x 121.77 um | run 10, `goals` and `check-floorplan` |
| Placed setup WNS at SS (ps) | no worse than -50 | -37.5 (TNS -1.6 ns) | run 10, detail place |
| Setup and hold after the clock tree (ps) | 0 | setup +0.9 at SS, hold +4.7 at FF | run 10, clock tree |
| Setup and hold on global routes (ps) | 0 | setup -0.3 at SS, hold +8.8 at FF, overflow 0 | run 10, global route |
| Setup and hold after routing (ps) | 0 | setup -13.2 at SS (12 endpoints), missed; hold +5.2 at FF | run 10, `signoff` slack |
| Slew and capacitance | the Liberty and SDC limits | 0 pins over (worst slew 0.310 ns of 0.32) | run 10, `signoff` electrical |
| Per-stage forward slack after routing (ps) | 0 to 500 each | 21.7 (stage 15) to 209.7 (stage 8), every stage within | run 10, `stage-slack` |
| SLVT share | at most 25% | 8.3% of 86,240 cells | run 10, `vt-share` |
| Cells | about 49,000 planned, 98,000 ceiling | 79,610 synthesized, 86,248 instances after routing with taps | run 10 |
| Utilization | 54% at the outline's sizing | 59.7% of the core after routing | run 10, finish |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 15 + 1, shift, capture and unload through all 8,482 flops pass | run 10, `scan-shift` |
| Line and branch coverage | 90% | 99.8% lines, 99.7% branches | `coverage` group |
| Mutants caught | 85% | 86.7% (26 of 30) | `mutants` group |
| IR drop | at most 3% | 1.37% (VDD), 1.12% (VSS), estimate | run 10, `signoff` ir |
| Power (mW) | — | 61.2 at the workload, estimate | run 10, `signoff` power |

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

