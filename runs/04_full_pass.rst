.. ===========================================================================
.. 04_full_pass.rst  First full pass by make signoff
.. ===========================================================================

======================================
Run 04: first full pass (make signoff)
======================================

``make signoff THREADS=8`` was run in a clean clone with an empty ``build/``
and an empty ``HOME``. It was stopped and resumed at the stage that a fix
changed, so its stages come from these commits:

=============================== ========= ==================================
Stages                          Commit    Change that restarted the run
=============================== ========= ==================================
synthesis                       7bb1e4f   registered held-word decodes
floorplan to clock tree         fb94d31   scan enable bounded, not cut
global route                    91f7452   no repair inside global routing
detailed route                  7fc4b50   router layers from the settings
ECO, fill, GDS, sign-off        72fd01f   SLVT fillers
=============================== ========= ==================================

Every later stage reran because the digests of its inputs changed, so the
final database is what those commits build.

1 Placement and clock tree
==========================

========================== ============= ============ ============ ==========
Stage                      Setup WNS SS  Setup TNS    Hold WNS     Area (um²)
========================== ============= ============ ============ ==========
Placement, before repair   -1,175.3      -464.5 ns    ..           17,242
Placement, after repair    -42.5         -2.2 ns      ..           17,242
Clock tree, before repair  -102.0        -10.1 ns     -136.3 (SS)  ..
Clock tree, after repair   -0.2          -0.3 ps      +8.7 (SS),   17,719
                                                      +4.8 (FF)
Global route               -44.6         -8.1 ns      -9.6 (SS)    17,719
========================== ============= ============ ============ ==========

The placed per-stage table (``make stage-slack`` on 3_5_place) gives the
forward stages from -42.5 ps (stage 5) to +231.5 ps (stage 8). Stages 1, 3,
4, 5 and 10 to 15 lie below zero, none above 500 ps. The SLVT share at
placement is 4.3% (3,478 of 81,687 cells).

The ring clock's 100 ps hold uncertainty left the scan input of the ring
chain 92.6 ps short at FF after the first tree (``scan_in[15]`` to
``u_ring_node.ring_out_data[2]_reg/SI``), since hold repair had only BUFx2
steps of 10 ps. With the HB delay cells allowed, 134 hold buffers met hold at
both corners.

Global routing had no overflow (18.8% of the M2 to M7 resource used). Its
repair stopped once with GRT-0229 (an edge usage of 65535 against 3400) inside
the incremental router, so timing is now repaired by the ECO stage on the
extracted routes.

2 Detailed routing, ECO and fill
================================

Detailed routing on M2 to M7 took 25 minutes 42 seconds on 8 threads (peak
26.2 GB) and converged from 14,654 violations after the first pass to none.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14654.
   [INFO DRT-0199]   Number of violations = 1449.
   [INFO DRT-0199]   Number of violations = 689.
   ...
   detail_route: 0 DRC violations, 0 antenna nets

The ECO stage extracted the routes and measured setup WNS -37.2 ps at SS
(TNS -2.45 ns) and hold WNS -28.1 ps at SS and -9.8 ps at FF. Its repair
failed twice inside the resizer, which builds the parasitics of each net it
changes from global routes that a routed database no longer holds:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_est.u_seq.g19669/Y' and net 'u_est.commit' at grid (28215, 76665):
   found route to 1 pins, expected 2

The repair is therefore off unless ``ECO_REPAIR=1``, and the routed database
stands with these misses. Fill and the final database followed, with 85,176
instances on 59.3% of the core (logic and macros, taps and fill aside).

3 Sign-off, first run (04a)
===========================

``signoff run signoff/hrpd.toml`` read the final database of commit ff6d36e.

.. code-block:: text

   SIGNOFF FAIL hrpd (not signed off): 19 passed; failed: rtl, structure,
   crossings, routing, drc, lvs, slack, electrical, record; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults
   figures: bench_forward_latency_cycles=17 bench_forward_samples_per_cycle=1
   bench_iteration_cycles=4415 synth_cells=79631 die_area_um2=30450
   core_area_um2=29656 cell_area_um2=11961 wire_length_um=4.0311e+05
   power_mw=60.941 period_ns=1 setup_slack_ns=-0.037188
   hold_slack_ns=-0.028352

Passed: design, bench, coverage, size, placement, parasitics, corners, grid,
power, macros, clocks, constrained, exceptions, sdc, gatesim, ir, equiv,
mutants and goals. The failures and their causes:

- routing and drc: 22,471 M2 minimum-area misses, 20,063 V1 enclosure
  markers and some 5,000 corner-spacing misses on M2 to M6. The ECO stage
  wrote its database after extraction, which drops the router's patches
  ("no wire has a patch: extract_parasitics drops them"). The ECO stage now
  copies the routed database when it repairs nothing.
- lvs and drc, gds/wires: two M2 shapes of the database are missing from
  the GDS (122.556, 28.197 um and 9.114, 31.437 um). Not yet traced.
- electrical: 289 pins over the slew limit at SS, worst 4.30 ns, all on the
  one TIELO cell that synthesis leaves for every constant 0. The floorplan
  stage now gives each load its own tie cell (not yet in a full run). One
  pin is 0.58 fF over its capacitance limit at FF.
- slack: setup -37.2 ps at SS (188 endpoints, from the core reset
  synchronizer to the trim shadows) and hold -28.4 ps (``scan_in[0]`` to a
  snapshot register's scan input), left by the ECO stage.
- crossings: register cloning copied the second stage of the write request
  synchronizer, so its first stage feeds two registers. The clone stage now
  skips synchronizers (not yet in a full run). The ``other`` entry for
  ``ring_rst_n`` in shift mode matches no crossing.
- rtl: 118 of 8,333 registers (``u_est.u_lms.trim_new``) have next-state
  functions that differ from the RTL's, while equiv passes. Not yet traced.
- structure: ``s_axis_tdata[31:28]``, which the interface ignores, were not
  listed as unread inputs. They are now.
- record: the run was not made with ``--record``. ``make signoff`` now
  passes it.

The project's own checks on the same database:

.. code-block:: text

   scan_shift: PASS, 16 chains and 8251 flops of build/flow/6_final.v
   xcheck: PASS with N_LAG = 1
   stage_slack: 2 stages outside 0.0 to 500.0 ps   (stage 5 -15.9, stage 15 -28.1)
   vt_share: SLVT at 4.9% of 85168 cells, within 25%
   utilization: 59.3% of logic and macros, 59.7% with taps
   clk       ss   7832 flops, insertion 298.4 to 337.7 ps, mean 317.1, spread 39.2
   clk       ff   7832 flops, insertion 177.4 to 204.3 ps, mean 190.6, spread 26.9
   ring_clk  ss    419 flops, insertion 153.1 to 203.0 ps, mean 161.9, spread 50.0
   clock_report: FAIL, 10 findings

clock_report holds every port register to 30 ps of its clock's mean, and
fails on five cloned ``held_data`` registers of the ring port at up to
+41.2 ps at SS. Sign-off's clocks check, which allows 5% of the 4 ns ring
period there, passed. The script's limit is stricter than the specification
for ``ring_clk``, which is a fault of the script.

4 Sign-off, second run (04b)
============================

The ECO stage of commit 2236610 copied the routed database with its patches,
and fill, the GDS and the sign-off run were made again from it, with
``--record`` (runs/signoff.csv) and with the reserved stream bits listed as
unread inputs.

.. code-block:: text

   SIGNOFF FAIL hrpd (not signed off): 23 passed; failed: rtl, crossings,
   slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record
   PASS  structure    7 of 7 items passed, 44 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  routing      6 of 6 items passed, 767 s
   PASS  drc          3 of 3 items passed, 796 s
   FAIL  rtl          5 of 6 items passed, 1256 s

With the patches kept, routing, DRC and LVS pass, including the two M2
shapes that the first GDS lacked. The slack, electrical and crossings
failures are those of run 04a, since the layout is the same. The rtl check
again finds 118 registers of ``u_est.u_lms.trim_new`` whose next states
differ from the RTL, and 76 registers of that array in the netlist with no
RTL partner, while equiv passes. ``lock`` was not applicable because the run
was made in a clone outside the project's usual place, where the locked
limits cannot be compared. Each failure stands in signoff/pending.

5 Not run or not checked
========================

- The tie-cell split (75fe4f7) and the synchronizer exclusion in cloning
  (2236610) were checked by ``make ci`` through scan stitching only.
- The ECO repair (``ECO_REPAIR=1``) has no working form yet.
- Capture mode, in which ``scan_en`` toggles at speed, is not a sign-off mode
  of the specification and is not timed.
