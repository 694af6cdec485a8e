.. ===========================================================================
.. 05_eco_rounds.rst  Second full pass: port buffers, ECO rounds, register
..                    names
.. ===========================================================================

=====================================================
Runs 05 and 06: port buffers, ECO rounds and sign-off
=====================================================

Run 04 left four sign-off groups failing (runs/04_full_pass.rst). This
record gives the fixes that its report called for, the ECO experiments on
run 04's routed database, run 05 (stopped after the clock tree) and run 06,
the full ``make signoff`` from a clean clone.

1 Causes read from run 04b and their fixes
==========================================

======================== ====================================================
Miss in run 04b          Cause and fix
======================== ====================================================
rtl, 118 registers       Yosys merged the write ports of the register arrays
                         ``trim_new`` (hrpd_lms) and ``st14_*`` (hrpd_trim_
                         mult) into words of four elements, so the flop of
                         element 1, bit 0 was named ``trim_new[0][10]``, and
                         sign-off paired it with the RTL's element 0, bit 10.
                         The netlist was equivalent (equiv passed). Synthesis
                         now runs ``memory -nowiden`` after ``proc``
                         (flow/synth.tcl): every flop keeps its element's
                         name. Cell count unchanged (79,639).
electrical, port buffers 32 scan ports that stitching added met logic
                         directly. flow/repair.tcl now runs
                         ``buffer_ports -inputs -outputs`` (82 input and 122
                         output buffers in run 06).
electrical, slew         289 pins over 320 ps at SS: one TIELO for every
                         constant 0 (4.3 ns) and small overs from the step to
                         extracted wires (0.32 to 0.36 ns). Tie cells are
                         split in the floorplan stage (129 TIELO in run 06);
                         the ECO stage repairs slew and capacitance on the
                         extracted wires with 10% margins.
crossings                Cloning copied a synchronizer's second stage, now
                         excluded (flow/clone.tcl). The ``other`` entry for
                         the resets in shift mode matched nothing, because
                         sign-off searches no crossings in shift; it is
                         removed (signoff/hrpd.toml).
slack                    The ECO stage's repair stopped with RSZ-0074. It now
                         works in rounds (section 2).
======================== ====================================================

2 ECO experiments on run 04's routed database
=============================================

Each was run by hand on a copy of run 04's ``5_2_route.odb`` with
``THREADS=6``.

- Extracting in the ECO session and writing the database afterwards loses
  the router's patches (run 04a). The ECO stage now extracts in a session of
  its own (flow/extract.tcl) and never extracts before it writes.
- ``global_route`` on the routed database followed by
  ``global_route -start_incremental`` and ``estimate_parasitics
  -global_routing`` let the repair run, but the estimate read hold 18.5 ps
  better than the extraction, and a margin of that size found 6,310 hold
  endpoints. The experiment was stopped.
- Reading the extracted SPEF for both corners over the estimate replaces the
  estimate on every net, and the resizer falls back to the estimate only on
  the nets it changes. The slack before repair then equals the extracted
  slack (-37.2 ps setup, -28.1 ps hold at SS). Hold repair with a 5 ps margin
  inserted 47 buffers, and setup repair reached +5.0 ps on that view.
- One full round (repair_design, hold, setup, hold; legalization of new and
  resized cells only; reroute) on run 04's database: 1,030 instances added,
  resized or moved; detailed routing 22 min 47 s on 6 threads (peak 27.9 GB),
  0 violations. Extracted after: setup -22.8 ps at SS (9 endpoints, all from
  ``u_est.u_seq.slot_shift[0]_reg_clone`` into the interpolator), hold +22.5
  ps at SS and +3.5 ps at FF.

.. code-block:: text

   eco round 1 before repair ss: setup WNS   -37.2 TNS    -2451.6, hold WNS   -28.1 TNS      -28.7
   eco round 1 before repair ff: setup WNS   274.6 TNS        0.0, hold WNS    -9.6 TNS      -56.3
   eco: 0 DRC violations after routing again
   eco after repair ss: setup WNS   -22.8 TNS      -87.4, hold WNS    22.5 TNS        0.0
   eco after repair ff: setup WNS   262.5 TNS        0.0, hold WNS     3.5 TNS        0.0

- A second round on that result stopped in repair_design with RSZ-0074 (a
  global route that reached 24 of a net's 25 pins). With the global routes
  left out and the placement estimate as the fallback, the second round
  repaired (195 instances, 426 wires removed) and was stopped before routing.
  The committed ECO stage is this form, in up to two rounds (ECO_ROUNDS),
  each a session that make starts.

3 Run 05 (stopped after global routing)
=======================================

Commit b5c48c4 and 87b1062, ``make signoff THREADS=8`` in a clean clone.
Repair ran with a 20% slew and 10% capacitance margin, and the clock tree
stage with margins of 25 ps setup and 15 ps hold.

=========================== ============= ============ ============== ==========
Stage                       Setup WNS SS  Setup TNS    Hold WNS       Area (um²)
=========================== ============= ============ ============== ==========
Clock tree, after repair    -72.4         -1.92 ns     +31.5 (SS),    17,894
                                                       +14.6 (FF)
Global route                -96.8         -4.67 ns     +14.4 (SS)     17,894
=========================== ============= ============ ============== ==========

The worst path ran from the core reset synchronizer through the ring write's
``apply`` term and the LMS commit to the trim shadows, and 17 repeaters in
series on the LMS write enable took 300 ps of it: the slew margin had
lengthened that chain from 4 buffers in run 04. The 15 ps hold margin took
1,075 hold buffers (run 04: 134). The run was stopped in detailed routing;
the margins were taken back to none at repair and 15 ps setup, 5 ps hold at
the clock tree (commit 78892b5).

4 Run 06: make signoff
======================

``make signoff THREADS=8`` in a clean clone with an empty ``build/``. The
make process was started four times; no stage was run twice from the same
inputs except as said here:

=========================== ========= =========================================
Stages                      Commit    Why make was started at this commit
=========================== ========= =========================================
synthesis to global route   78892b5   first start
detailed route, first ECO   b3211bb   ECO rounds committed; the first detailed
attempt                               route of this run had been killed by the
                                      kernel's out-of-memory killer, while an
                                      ECO test by hand ran beside it
second ECO attempt          7b0e82f   the ECO's router had stopped with
                                      DRT-1231
ECO to sign-off             949632f   every signal wire removed before the
                                      ECO's routing
=========================== ========= =========================================

The commits from 78892b5 to 949632f change only flow/eco.tcl and the ECO
rule of flow/backend.mk, so every stage before the ECO has the inputs of
949632f, and its digests match a run at that commit.

Placement and routing
---------------------

- Synthesis: 79,639 cells, as in run 04; register arrays keep their element
  names (``u_est.u_lms.trim_new[7][9]_reg``).
- Floorplan: 129 TIELO cells, one for each constant load group.
- Repair: 82 input and 122 output port buffers; 545 slew and 29 capacitance
  violations repaired with 1,335 buffers; 17,166 um² (58%).
- Detailed placement: setup WNS -67.7 ps at SS after repair (run 04: -42.5),
  the worst path again from the core reset synchronizer to the trim shadows.
- Clock tree: before repair setup -95.0 ps, hold -115.9 ps (SS); after repair
  setup -2.8 ps (TNS -3.2 ps), hold +9.9 ps (SS) and +5.1 ps (FF), with 1,894
  hold buffers; 17,700 um² (60%).
- Global route: no overflow (18.91% of M2 to M7 used); setup -38.1 ps, hold
  +10.6 ps (SS) and -0.2 ps (FF) on the global-route estimate.
- Detailed route: 26 min 35 s on 8 threads, peak 26.0 GB, 0 violations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:11:54, elapsed time = 00:26:35, memory = 23999.11 (MB), peak = 26042.33 (MB)
   detail_route: 0 DRC violations, 0 antenna nets

ECO attempts at b3211bb and 7b0e82f
-----------------------------------

The first ECO round extracted setup -38.9 ps (TNS -4.93 ns) and hold -9.6 ps
at SS, -7.0 ps at FF, and repaired to +8.1 ps setup and +9.3 ps hold on its
view. Its router then stopped in the second optimization pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_est.u_basis.u_replica_rotator.st14_y\[9\]_reg_clone/SE does not have access point

At 7b0e82f, with the wires of the changed cells' row neighbours removed as
well, it stopped on the same pin; its retry, with that pin's net removed too,
was stopped by hand. The ECO's router now starts from no signal wires at all.

ECO rounds at 949632f
---------------------

Both rounds removed every signal wire after repair and routed the block
again from fresh guides.

.. code-block:: text

   eco round 1 before repair ss: setup WNS   -38.9 TNS    -4928.5, hold WNS    -9.6 TNS      -17.5
   eco round 1 before repair ff: setup WNS   268.6 TNS        0.0, hold WNS    -7.0 TNS      -31.9
   eco repaired, before routing ss: setup WNS     8.1 TNS        0.0, hold WNS    25.3 TNS        0.0
   eco: 720 instances added, resized or moved; the wires of 85399 nets removed
   [INFO DRT-0267] cpu time = 02:53:08, elapsed time = 00:23:40, memory = 25726.15 (MB), peak = 28822.00 (MB)
   eco: 0 DRC violations after routing again
   eco round 1 after repair ss: setup WNS   -11.5 TNS     -177.3, hold WNS    22.7 TNS        0.0
   eco round 1 after repair ff: setup WNS   259.1 TNS        0.0, hold WNS     1.9 TNS        0.0
   eco repaired, before routing ss: setup WNS    15.2 TNS        0.0, hold WNS    24.5 TNS        0.0
   eco: 109 instances added, resized or moved; the wires of 85992 nets removed
   eco: 0 DRC violations after routing again
   eco round 2 after repair ss: setup WNS    -3.8 TNS       -3.8, hold WNS    25.0 TNS        0.0
   eco round 2 after repair ff: setup WNS   260.7 TNS        0.0, hold WNS     8.0 TNS        0.0
   eco: round 2 ends at setup -3.8 ps and hold 8.0 ps, 5_3_eco_round2 stands

Round 1 inserted 142 slew buffers, 180 hold buffers and 18 setup buffers and
resized 134 cells; round 2 inserted 24, 43 and 1 and resized 31. Each round's
routing from fresh guides moved the worst setup path by 20 to 27 ps against
the repair's view (+8.1 to -11.5 ps, +15.2 to -3.8 ps), so the 15 ps setup
margin did not cover it. Fill and the final database followed: 86,223
instances, 17,628.7 um² of cells and macros, 59.4% of the core.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL hrpd (not signed off): 23 passed; failed: rtl, crossings,
   slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record
   figures: bench_forward_latency_cycles=17 bench_forward_samples_per_cycle=1
   bench_iteration_cycles=4415 synth_cells=79631 die_area_um2=30450
   core_area_um2=29656 cell_area_um2=12011 wire_length_um=4.0612e+05
   power_mw=61.052 period_ns=1 setup_slack_ns=-0.003844
   hold_slack_ns=0.008001 timed_endpoints=34
   FAIL  rtl          7 of 8 items passed, 1040 s
           fail pending/registers: nothing fails under the pending row hrpd:rtl:registers: remove the row
   FAIL  slack        35 of 42 items passed, 262 s
           fail setup/func/SS: -0.003844 ns (at least 0), u_forward.u_trim_mult.st14_amplitude[1]_reg/QN
           to u_forward.u_trim_mult.st15_product_slice0[7][17]_reg/D; 1 of 17017 endpoints miss
   FAIL  electrical   11 of 20 items passed, 260 s
           fail slew/func/SS: 4 pins over; worst u_coef_bank.g59919/A1 0.3389 ns (at most 0.32)

Against run 04b:

- rtl: every register now pairs with its RTL partner and the registers item
  passes; 338 of 25,607 compare points rest on 20,000 random cycles rather
  than a proof (the tool's note). The group failed only on the pending row
  that run 04b needed.
- crossings: every item passes; the group failed only on the two pending
  rows of run 04b.
- slack: hold is met in both modes at every corner (worst +8.0 ps at FF);
  setup misses by 3.8 ps at one endpoint at SS in func mode. The other
  failing items were run 04b's pending rows.
- electrical: the port buffers, capacitance and the tie-cell slew pass; four
  pins at SS are up to 19 ps over the 320 ps slew limit.
- routing, drc, lvs, ir, equiv, gatesim and mutants pass again on the new
  layout.

signoff/pending now holds only the three misses of this run. With it,
``signoff run signoff/hrpd.toml --only slack,electrical,crossings`` on run
06's database gave:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 66 s
   SIGNOFF PARTIAL hrpd (not signed off): 1 passed; open: slack, electrical; not run: ...

The rtl group was not run again with the new pending list; its registers item
passed in run 06. ``lock`` was
not applicable in the clone (no locked limits beside it); ``signoff lock``
in the project's own checkout gives LOCK PASS.

Project checks
--------------

.. code-block:: text

   clock_report: PASS
   clk       ss       7838    309.5    321.5    337.6     28.1  317.6 to 351.0
   ring_clk  ss        419    157.6    165.0    210.3     52.7               -
   utilization: 59.4% of logic and macros, 59.9% with taps
   scan_shift: PASS, 16 chains and 8257 flops of build/flow/6_final.v
   xcheck: PASS with N_LAG = 1
   15            547         -3.8  over budget
   stage_slack: 1 stages outside 0.0 to 500.0 ps
   vt_share: SLVT at 6.2% of 86215 cells, within 25%

``make signoff`` therefore ended with ``signoff: failed: signoff-full
stage-slack``. After the run, ``make final`` at 949632f in the same clone ran
no stage, so every database of the run is what that commit builds.

5 Not run or not checked
========================

- A third ECO round, which the -3.8 ps miss and the four slew pins call for,
  was not run (ECO_ROUNDS is 2). The routing from fresh guides moved slack
  by 20 to 27 ps in each round, more than the repair's margin.
- The ECO routes every signal net again, so its clock nets are routed anew
  too; clock_report on the final database passes.
- The run was made in a clean clone outside the project's checkout, so the
  ``lock`` group was not applicable there.
- Capture mode is not a sign-off mode of the specification and is not timed.
