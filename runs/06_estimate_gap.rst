.. ===========================================================================
.. 06_estimate_gap.rst  Placement wire RC and repair on global routes
.. ===========================================================================

=========================================================
Run 06 databases: estimate-to-extraction gap and GRT-0229
=========================================================

In run 06 (runs/05_eco_rounds.rst) setup at SS went from -2.8 ps after the
clock tree to -38.1 ps on the global routes and -38.9 ps extracted, while
neither the global route nor the detailed route changed a cell. The whole
step therefore lies in the placement estimate. Timing repair on the global
routes had been left out since run 04, when the incremental router stopped
inside repair_timing. This record gives the cause of both and the fixes of
commits 8e6e8b6 (wire RC) and 9804820 (repair on global routes). Every
figure was taken on copies of run 06's and run 04's databases with four
threads. No detailed route was run.

1 Wire RC of the placement estimate
===================================

``estimate_parasitics -placement`` used the kit's setRC.tcl values for
signal nets (32.3 ohm/um, 0.173 fF/um) and M5 for clock nets. The
generator scripts/rc_fit.tcl reads run 06's ``5_2_route.odb`` and
``5_2_route.spef`` and compares each net's estimate with its extraction.
The Steiner length of a net is found by an estimate with 1 kohm and 1 fF
per um, and a second estimate with the clock value doubled sorts the nets
as the estimator does.

.. code-block:: text

   rc_fit: signal  51228 nets,    367429 um Steiner,   60971.6 fF,   20692490 ohm, 34018 short nets with  2979.1 fF, 116 not in the SPEF
   rc_fit: signal sums give 5.6317e-02 kohm/um and 1.6594e-01 fF/um
   rc_fit: clock     152 nets,      7094 um Steiner,     958.6 fF,     211397 ohm,     1 short nets with     0.0 fF, 0 not in the SPEF
   rc_fit: clock  sums give 2.9798e-02 kohm/um and 1.3512e-01 fF/um

The per-net sums do not give the delay. The summed resistance of a routed
net counts every branch and detour, while a load sees only the path from
its driver, and the estimate with 56.3 ohm/um read setup -107 ps. The worst
paths instead run through long broadcast nets of ``u_coef_bank`` into
``u_est.u_lms``, which carry about 50% more capacitance than their Steiner
length at the kit's value (``trim_shadow[4]``: 18.3 fF estimated, 29.1 fF
extracted, 402 ps slew on its INVx1 driver). The signal values are
therefore searched, from the kit's resistance and the summed capacitance,
for the least RMS difference between estimated and extracted setup slack
over the 300 worst extracted endpoints. The search ended at a gap of
+1.0 ps mean and 4.2 ps RMS in 52 estimates:

.. code-block:: text

   rc_fit: set_wire_rc -signal -resistance 3.2281e-02 -capacitance 2.0737e-01
   rc_fit: set_wire_rc -clock  -resistance 2.9798e-02 -capacitance 1.3512e-01

The resistance stays at the kit's value, and the capacitance rises by 20%.
The clock values are the per-net sums. flow/setup.tcl sets the signal
values after the kit's file, and flow/backend_setup.tcl sets both in place
of M5 for the clock.

The following table gives setup at SS (WNS, with TNS in brackets) of run
06's own databases under each kind of parasitics. The clock tree and routed
databases have the same cells and places, and they read the same under
either estimate.

==================== ================== ================== ================== ==================
Run 06 database      Kit estimate       Fitted estimate    Global routes      Extracted
==================== ================== ================== ================== ==================
3_5_place            -67.4 (-6.29 ns)   -102.5 (-20.4 ns)  ..                 ..
4_1_cts              -2.8 (-3.2 ps)     -41.0 (-5.26 ns)   ..                 ..
5_1_global_route     ..                 ..                 -38.1 (-7.16 ns)   ..
5_2_route            -2.8 (-3.2 ps)     -41.0 (-5.26 ns)   ..                 -38.9 (-4.93 ns)
==================== ================== ================== ================== ==================

The placed database is read with ideal clocks at both corners, where its
own report gave -67.7 ps. Hold on 5_2_route reads +1.4 ps (SS) and +2.4 ps
(FF) on the kit estimate, +13.1 and -0.2 ps on the fitted one, and -9.6 and
-7.0 ps extracted.

On the worst endpoints the fitted estimate is within 2.1 ps of extraction:

.. code-block:: text

   rc_fit: u_coef_bank.trim_shadow[59]_reg/D                              -41.0   -38.9
   rc_fit: u_coef_bank.trim_shadow[50]_reg/D                              -38.2   -36.7
   rc_fit: u_coef_bank.trim_shadow[52]_reg/D                              -37.8   -36.1

With the clock on M5 instead and the fitted signal values, setup read
-40.8 ps and FF hold +4.0 ps, so the clock fit moves FF hold 4 ps towards
extraction and leaves setup as it is. Hold is not fitted. The estimate still
reads the worst hold endpoints 7 to 23 ps better than extraction.

2 GRT-0229 in repair on global routes
=====================================

Run 04 stopped in its global-route stage (commit ed6418b) inside
repair_timing, before its second progress line:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (327, 148) usage=65535 limit=3400
   Error: global_route.tcl, 43 GRT-0229

The same scripts on run 04's clock-tree database stopped with the same
line. The edge lies between global-routing cells (327, 148) and (327, 149)
at x = 186.4 to 187.0 um and y = 84.4 to 85.5 um, among standard cells of
``u_forward.u_trim_mult``, with no macro, halo or obstruction there. With
the router's ``incr`` debug messages on, the last nets routed again before
the stop were ``_64341_`` and ``net21094``. Neither has a pin within ten
cells of that edge (their pins lie in rows 158 to 166 and 172 to 193), so
the stored route and the usage counts disagreed, rather than a pin or guide
being damaged.

The script had opened an incremental session (``global_route
-start_incremental``) before repair_design and again before repair_timing.
While the parasitics come from global routes, the resizer already routes
each net that it changes again in an incremental session of its own, so the
same routes were kept twice. A net taken up in both counts drives an edge
below zero, which fits a usage of 65535 in a 16-bit count. This reading of
the tool rests on the two runs below, not on its source. The same database
and repair with only legalization inside the session ran through:

.. code-block:: text

   global route before repair ss: setup WNS   -44.6 TNS    -8103.8, hold WNS    -9.6 TNS       -9.6
   [INFO RSZ-0040] Inserted 116 buffers.
   [INFO RSZ-0051] Resized 1406 instances: 211 up, 0 up match, 0 down, 1195 VT
   [INFO RSZ-0032] Inserted 37 hold buffers.
   global route after repair ss: setup WNS    -8.7 TNS      -13.5, hold WNS    17.9 TNS        0.0
   global route after repair ff: setup WNS   270.0 TNS        0.0, hold WNS     3.7 TNS        0.0

Run 06's database with the run 04 sequence (two sessions) did not stop
(setup -38.1 to -1.8 ps, FF hold -0.2 to +4.9 ps), so the fault depends on
the routes and can come back in any run that uses two sessions.
flow/global_route.tcl now repairs
design, setup and hold on the global routes and puts only
``detailed_placement`` inside an incremental session.

The margins come from scripts/route_gap.tcl, which routes run 06's
``5_1_global_route`` again, and compares the global-route estimate of each
register endpoint with the extraction of ``5_2_route``:

.. code-block:: text

   route_gap: setup, 300 worst extracted endpoints, global route minus extracted (ps): mean -2.1, median -1.1, 90% +4.0, max +11.0, min -26.7
   route_gap: hold, 300 worst extracted endpoints, global route minus extracted (ps): mean +4.1, median +3.7, 90% +8.7, max +50.2, min -4.3

The setup margin is 5 ps and the hold margin 9 ps. The committed stage on
run 06's clock tree database gave:

.. code-block:: text

   global route before repair ss: setup WNS   -38.1 TNS    -7162.8, hold WNS    10.6 TNS        0.0
   global route before repair ff: setup WNS   254.9 TNS        0.0, hold WNS    -0.2 TNS       -0.2
   [INFO RSZ-0038] Inserted 54 buffers in 28 nets.
   [INFO RSZ-0040] Inserted 90 buffers.
   [INFO RSZ-0051] Resized 595 instances: 152 up, 0 up match, 0 down, 443 VT
   [INFO RSZ-0032] Inserted 189 hold buffers.
   global route after repair ss: setup WNS     3.9 TNS        0.0, hold WNS    10.6 TNS        0.0
   global route after repair ff: setup WNS   254.3 TNS        0.0, hold WNS     9.0 TNS        0.0
   Design area 17735 um^2 60% utilization.

Every net of two or more pins in the written database has guides (85,733
nets), so the detailed route has guides for the repaired nets. The
detailed route of this database was not run.

3 Placement
===========

flow/repair.tcl and flow/detail_place.tcl were run again with the fitted
signal values on run 06's ``3_3_scan_stitch`` database. Repair of design
fixed 660 slew and 38 capacitance violations with 1,571 buffers (run 06:
545 and 29 with 1,335). The placed setup WNS after repair is -82.3 ps (TNS
-9.63 ns), against -67.7 ps under the kit's values, since the fitted
estimate reads the broadcast nets as the extraction does.

The endpoints beyond -50 ps, by start and end register group:

====== ========== ==========================================================
Count  Worst (ps) Start and end
====== ========== ==========================================================
36     -82.3      ``u_core_reset_sync`` to ``u_coef_bank.trim_shadow``
2      -61.1      ``u_est.u_seq.slot_phase`` to ``u_est.lag[0].u_interp``
3      -55.2      ``u_est.u_seq.slot_shift`` to ``u_est.lag[0].u_interp``
3      -59.8      ``u_est.u_basis.u_power_chain`` stage 2 to stage 3
4      -57.6      ``u_forward.u_power_chain.st06_power5`` to
                  ``u_forward.u_replica_gain`` stage 7
5      -56.8      ``u_forward.u_trim_mult.st14_amplitude`` to stage 15
1      -56.1      ``u_est.u_basis.u_weight_rotator`` to
                  ``u_est.u_weight_correlator``
1      -54.2      ``u_core_reset_sync`` to ``u_est.u_lms.iteration_count``
1      -53.2      ``u_est.u_lms.error_re`` to ``error_pair``
1      -51.7      ``u_est.u_basis.u_replica_rotator`` stage 13 to 14
====== ========== ==========================================================

The first row is the LMS shadow write enable and the sixth the stage-14
amplitude register, which the RTL change after run 06 takes apart. Without
them the worst placed endpoint is at -61.1 ps, so the placed figure stays
beyond -50 ps by about 11 ps in the interpolator's slot decode, the two
power chains and the rotator paths. The clock tree stage repairs setup
again on the same estimate.

flow/cts.tcl on that placement, with the fitted clock values, built a tree
of the same shape as run 06's (clk at SS: insertion 296.5 to 390.1 ps and
skew 93.6 ps before repair, against 303.6 to 391.9 ps and 88.4 ps). Its
repair left only the shadow write enable's endpoints:

.. code-block:: text

   cts before repair ss: setup WNS  -121.8 TNS   -26917.1, hold WNS  -119.3 TNS   -22930.7
   cts before repair ff: setup WNS   236.8 TNS        0.0, hold WNS  -115.6 TNS   -55794.2
   [INFO RSZ-0051] Resized 3216 instances: 373 up, 0 up match, 0 down, 2843 VT
   [INFO RSZ-0032] Inserted 1813 hold buffers.
   cts after repair ss: setup WNS   -44.2 TNS    -1602.3, hold WNS     5.7 TNS        0.0
   cts after repair ff: setup WNS   243.4 TNS        0.0, hold WNS     5.0 TNS        0.0

The ten worst setup paths of the report all run from
``u_core_reset_sync.u_sync.q_reg`` to ``u_coef_bank.trim_shadow``, -44.2
to -38.2 ps. flow/global_route.tcl of commit 9804820 on that clock tree
database then gave:

.. code-block:: text

   global route before repair ss: setup WNS   -39.7 TNS    -2676.3, hold WNS    -3.5 TNS       -3.5
   global route before repair ff: setup WNS   248.2 TNS        0.0, hold WNS    -4.6 TNS      -37.4
   [INFO RSZ-0051] Resized 355 instances: 116 up, 0 up match, 0 down, 239 VT
   [INFO RSZ-0032] Inserted 233 hold buffers.
   global route after repair ss: setup WNS     4.7 TNS        0.0, hold WNS    14.5 TNS        0.0
   global route after repair ff: setup WNS   252.3 TNS        0.0, hold WNS     9.0 TNS        0.0
   Design area 17779 um^2 60% utilization.

The following table sets these stages against run 06, from the same
``3_3_scan_stitch`` database (setup at SS in ps, TNS in brackets).

============================== ================== ==================
Stage                          Run 06, kit RC     Fitted RC
============================== ================== ==================
Placement, after repair        -67.7 (-4.8 ns)    -82.3 (-9.63 ns)
Clock tree, after repair       -2.8 (-3.2 ps)     -44.2 (-1.60 ns)
Global route, before repair    -38.1 (-7.16 ns)   -39.7 (-2.68 ns)
Global route, after repair     not repaired       +4.7 (0)
Extracted                      -38.9 (-4.93 ns)   not run
============================== ================== ==================

The step from the clock tree to the global routes is now +4.5 ps in WNS,
against -35.3 ps in run 06. SLVT is 6.9% of the cells of the new clock tree
database (run 06's: 6.1%).

4 Expected in the next full run
===============================

- Placement: setup after repair near -61 ps once the RTL change removes the
  shadow write enable and stage-14 paths, and near -82 ps without it.
- Clock tree: the repair sees the broadcast nets as routed, so setup on the
  global routes before repair should lie within about 5 ps of the clock
  tree's figure, where run 06 lost 35 ps.
- Global route: repair to within a few ps of zero (+4.7 ps on run 06's
  netlist in section 3, -8.7 ps on run 04's database with a 0 ps margin),
  and extraction within about 5 ps of the repaired figure.

5 Not run or not checked
========================

- No detailed route, ECO or sign-off was run with these changes. The
  figures above come from run 06's and run 04's databases. The next full
  run will show whether the clock tree stage, now repairing on the fitted
  estimate, ends near the extracted slack.
- The fit rests on one routed database, and its worst 300 endpoints lie
  mostly in ``u_coef_bank`` and ``u_est.u_lms``, whose broadcast nets the
  RTL change after run 06 alters.
- The clock values are per-net sums, which overstate the resistance as they
  do for signal nets. The tree built with them was checked on one placement
  only (section 3), by its insertion delay and skew.
- Hold is not part of the fit, and the largest hold gap on the global
  routes (50.2 ps, a synchronizer's scan input) is far beyond the margin.
- The guides of the repaired nets were checked to exist for every net,
  not by a detailed route.
- scripts/rc_fit.tcl and scripts/route_gap.tcl measure and do not pass or
  fail a design. Each stops with an error when its SPEF is missing, which
  was seen once (``rc_fit: .../4_1_cts.spef not found``, ``route_gap:
  .../none.spef not found``, both with exit status 1).
