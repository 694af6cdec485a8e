.. ===========================================================================
.. 07_eco_incremental.rst  ECO that routes only the nets it changed
.. ===========================================================================

=================================================
Run 07: ECO round routing only the changed nets
=================================================

The ECO stage of run 06 removed every signal wire, clock nets included
(85,399 nets in round 1), and routed the block again. The routing from fresh
guides moved the worst setup path by 20 to 27 ps against the repair's view in
each round, and the four slew pins left at SS (up to 0.339 ns) came from the
last of those routings. flow/eco.tcl now keeps every wire that the repair did
not change. The router stop (DRT-1231) that had led to the full reroute is
traced to a kept wire below, and one round was run on run 06's routed
database.

1 DRT-1231 on an unchanged pin
==============================

1.1 What the router reported
----------------------------

Run 06's first ECO round at b3211bb removed the wires of the 945 nets whose
pins had changed or moved (1,654 signal nets without wires, new nets
included) and kept the rest. The router stopped in its third pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3867.
   [INFO DRT-0199]   Number of violations = 271.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 10% with 271 violations.
   [ERROR DRT-1231] Pin u_est.u_basis.u_replica_rotator.st14_y\[9\]_reg_clone/SE does not have access point

At 7b0e82f, with the row neighbours' nets removed as well, it stopped on the
same pin at the same point of the third pass.

1.2 Cause
---------

The flop was read on run 06's ``5_2_route.odb`` and on ``5_3_eco_round1.odb``,
whose repair and legalization equal those of the failing attempt (the same
720 instances, the same repair figures in both logs). The flop
(``SDFHx1_ASAP7_75t_L``, R0 at 136.566, 62.100 um) and both of its row
neighbours are unchanged. The nearest cell that the ECO added, resized or
moved is ``hold25674``, 6.75 um away. A legalized ECO cell beside the pin is
therefore not the cause.

The cause is the kept wire of the scan-enable net ``net22578`` on that pin.
The pin's M2 bar runs from x = 136.777 to 137.795 um, and its access point
lies at 137.781 um, both in run 06's route and after a fresh ``pin_access``
on the same database. The kept wire comes down by VIA23 at 136.701 um and
reaches the pin only by an M2 stub that ends at x = 136.800 um, 23 nm into
the bar, with a patch of 9 nm on each side of that end. There is no via on
the pin. The line x = 136.800 um is the edge between global-routing cells
239 and 240 (570 nm cells from the origin), and the router cuts its search
windows on such edges. A window that ends on that edge holds the wire end on
the pin but not the access point. When it rips the net up beside a new
violation, it finds no access point for the pin and stops.

The window offsets of each pass are not printed by the router, so the match
of a third-pass window edge with x = 136.800 um is inferred from the place
and pass of the stop. Why run 06's own full route never stopped on this
wire was not checked.

The same pattern is common in run 06's routed database: 988 signal nets
(1,235 pins) meet a pin only by wire ends on M1 or M2, off the pin's access
point and in another global-routing cell than that point. The scan-enable net
above is one of them. Any of these can stop an ECO router as soon as a new
violation lies next to it.

1.3 Fix
-------

flow/eco.tcl now does the following in each round:

- Cells that the repair did not add or resize stay LOCKED through
  ``detailed_placement`` and are set PLACED after it, as before. New cells
  and cells whose width changed get one site of padding on each side, so
  that none of them joins an unchanged cell's row group in pin access and
  moves that cell's access points away from its kept wires. At 9e26a03 every
  resized cell was padded; since 936f248 threshold-voltage swaps, whose
  width is unchanged, stay where they are (section 2.1).
- The wires of nets whose pins changed, or that touch a cell that was added,
  resized or moved, are removed.
- The wires of every other net that meets a pin as described in 1.2 (only by
  wire ends, off the access point and across a global-routing cell edge) are
  removed too, so the router builds them again from their access points.
- Every other wire, the clock nets included, stays. Guides are made for all
  nets with the settings of the global route stage, and ``detailed_route``
  routes the nets without wires.

Slew and capacitance are repaired by ``repair_design`` on the extracted
parasitics without margin (run 06 used 10% for both), because every kept net
keeps the parasitics that the repair reads. The timing margins stay at 15 ps
for setup and 10 ps (then 5 ps) for hold. A round now also repairs when only
slew or capacitance is missed, and reports the repair view and the extracted
result side by side.

2 One round on run 06's routed database
=======================================

The round was run by hand at 9e26a03 on a copy of run 06's
``5_2_route.odb`` with ``ECO_ROUND=1 ECO_ROUNDS=1 THREADS=8``, in a session
of 41 minutes. The log lines of the round are the following.

.. code-block:: text

   eco round 1 before repair ss: setup WNS   -38.9 TNS    -4928.5, hold WNS    -9.6 TNS      -17.5
   eco round 1 before repair: 312 slew and 0 capacitance violations
   eco repaired, before routing ss: setup WNS     8.3 TNS        0.0, hold WNS    25.3 TNS        0.0
   eco repaired, before routing ff: setup WNS   258.7 TNS        0.0, hold WNS     9.3 TNS        0.0
   eco: 622 instances added, resized or moved; 1392 nets changed and 938 nets met at a cell edge routed again; 2446 signal nets without wires
   [INFO DRT-0199]   Number of violations = 6346.
   [INFO DRT-0199]   Number of violations = 536.
   [INFO DRT-0199]   Number of violations = 242.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:31:54, elapsed time = 00:28:21, memory = 26605.52 (MB), peak = 28683.84 (MB)
   eco: 0 DRC violations after routing 2446 nets in 32.7 min, session peak 28.0 GB
   eco round 1 after repair ss: setup WNS   -16.5 TNS      -24.0, hold WNS    25.2 TNS        0.0
   eco round 1 after repair ff: setup WNS   259.4 TNS        0.0, hold WNS     3.1 TNS        0.0
   eco round 1 after repair: 12 slew and 0 capacitance violations
   eco round 1: setup 8.3 ps repaired, -16.5 ps extracted; hold 9.3 ps repaired, 3.1 ps extracted

The router passed the third pass, where run 06's attempt had stopped, and
ended with no violation. The repair added 508 cells (431 hold delay cells,
58 slew and capacitance buffers, 18 setup buffers and one clone) and resized
or swapped 114.

The table compares the first ECO round on the same database in three forms.
Slack is at SS for setup and the worse corner (FF) for hold, in ps. Slew
pins are counted at SS against the 320 ps limit, after the round.

================ ============ ============= ============= ====== ======== =========== ===========
Round 1          Repair view  Extracted     Extracted     Slew   Router   Nets        Route time,
                 setup, hold  setup (TNS)   hold          pins   DRC      without     peak memory
                                                                          wires
================ ============ ============= ============= ====== ======== =========== ===========
Run 06, b3211bb, +8.1, +9.3   stopped       stopped       ..     DRT-1231 1,654       21 min to
changed nets                                                     in pass               the stop,
only                                                             3                     28.4 GB
Run 06, 949632f, +8.1, +9.3   -11.5         +1.9          35,    0        85,399      23 min 40 s,
every signal                  (-177.3)                    worst                        28.8 GB
wire removed                                              391.9
Run 07, 9e26a03  +8.3, +9.3   -16.5 (-24.0) +3.1          12,    0        2,446       28 min 21 s,
                                                          worst                        28.7 GB
                                                          337.2
================ ============ ============= ============= ====== ======== =========== ===========

The route times and memory are the router's own figures (DRT-0267). The
whole session of run 07 peaked at 29.4 GB of resident memory. Keeping the
wires did not make the router faster, because each of its passes still
visits the whole block and the first pass left 6,346 violations against the
kept wires, in place of 14,534 in a full reroute.

2.1 Where the repair view and the extraction part
-------------------------------------------------

The worst endpoint after the round is the one that run 06 signed off at
-3.8 ps (``st14_amplitude[1]_reg`` to ``st15_product_slice0[7][17]_reg``).
Its clock arrivals differ from run 06's routed database by at most 0.4 ps,
and the data arrives 10.8 ps later. The path runs through
``u_forward.u_trim_mult.g31131`` (OA22x2, 114.1 ps) on the amplitude bit's
distribution nets ``net22235`` (28 loads) and ``net22232`` (45 loads).

- ``net22235`` was routed again by the script, because its load
  ``wire22353`` was swapped to SLVT and the padding moved it by 1.1 um and
  one row. Its width is unchanged, so it would have stood in place without
  the padding.
- ``net22232`` has no changed pin and was kept by the script, but its wire
  differs from run 06's after the round. The router ripped it up and routed
  it again while repairing violations beside it.

The placement estimate with the kit's wire model, which 9e26a03 used, is
far from the extraction on this path. With every net on that estimate the
path has +31.4 ps, and extracted -16.5 ps, although
the wire capacitance of ``net22232`` is 23.0 fF on the estimate and 22.7 fF
extracted. Each net that is routed in the round, by the script or by the
router, therefore leaves the repair view by more than the 15 ps setup margin
can cover on such a path. The 12 slew pins left at SS also lie on nets routed
in the round (the worst, ``u_coef_bank.g59913/A1``, at 337.2 ps).

Of the 114 cells that were resized or swapped, 65 kept their width
(threshold-voltage swaps), and the padding moved 43 of them by up to 2.3 um,
with their nets. Wire data was compared net by net between run 06's routed
database and the round's: the wires of 48 clock nets differ, the roots
``clk`` and ``clk_regs`` among them, although no clock cell changed. Their
arrivals on the worst path moved by 0.4 ps at most. 30 resized flops account
for some of the leaf nets.

2.2 Legalization at 936f248
---------------------------

The padding rule of 936f248 was run through legalization and the selection
of nets on the same database, and stopped before routing. It ran without
error. That session read the placement wire model fitted to run 06's
extraction (8e6e8b6), so its repair differs from the round above: the
estimate read setup -40.1 ps against -38.9 ps extracted, the repair ended at
-2.2 ps setup and +9.8 ps hold in its view, and 765 cells were added,
resized or moved, with 1,765 changed nets and 938 nets met at a cell edge
(2,819 nets without wires). It was not routed.

3 Not run or not checked
========================

- A second round with this script was not run. ``make signoff`` with
  ``ECO_ROUNDS`` = 2 will run it first.
- The extracted slack after the round is 24.8 ps below the repair view, not
  within a few ps. The causes found are in 2.1: nets routed in the round,
  by the script or by the router's repair passes, on an estimate that reads
  their paths faster than the extraction. A wire model fitted to the
  extraction for the changed nets was not tried.
- The padding of one site is a precaution. No case in which an abutting ECO
  cell moved an unchanged cell's access points was seen. At 9e26a03 it moved
  43 swapped cells that could have stayed in place, one of them on the worst
  path. 936f248 leaves those in place, but their nets are still routed
  again, because their pin access is computed afresh for the new master and
  the edge test cannot judge it. That version has not been routed.
- The edge test uses the access point stored in the database by the last
  route. The router computes pin access again in the ECO session, and the two
  were compared for the failing pin only. The test flags net22578 on run 06's
  routed database, the input on which the router had stopped, and 988 nets
  in all there.
- Fanout violations are not counted in the round, because the count stopped
  the session with signal 11 in OpenSTA. Sign-off checks fanout.
- Fill, the final database and sign-off were not run on this database.
