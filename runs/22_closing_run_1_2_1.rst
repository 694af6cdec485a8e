.. ===========================================================================
.. 22_closing_run_1_2_1.rst  Run 15, the closing run of release 1.2.1
.. ===========================================================================

==========================================
Run 15: closing run of release 1.2.1
==========================================

Run 15 is one ``make signoff THREADS=12`` in a clean clone of commit e2f4bb8
beside the checkout, started at 15:04 and not resumed. The RTL, outline,
latency, period, constraints and limits are those of release 1.2 (commit
0dd041c). The commit changes the flow only, so that ``make`` alone rebuilds
a database that sign-off accepts, with run 14's two faults fixed at their
cause:

- Every port pin lies on its layer's track grid. ``clk`` and ``rst_n`` are
  placed by flow/floorplan.tcl on the M5 track nearest their old place, and
  ``make check-floorplan`` fails on a pin off the grid.
- The ECO stage keeps the wires of every clock net that its repair did not
  change, and after each round's routing it checks every signal net for an
  open (scripts/check_opens.py) and stops on one.
- Every stage that repairs on parasitics that it reads or estimates (global
  route, ECO, recovery) reads the SDC after them, so that the port budgets
  count from the register that sign-off picks on that stage's tree.
- flow/eco_patch.tcl is removed. Nothing in the database comes from a step
  that make does not run.

The recovery stage is not in the run (section 5). The pending list was
empty.

1 Verdict
=========

Sign-off passes. Its verdict is::

  SIGNOFF PASS hrpd: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

with setup +13.2 ps at SS and hold +0.1 ps at FF (``func`` and ``shift``),
54.285 mW at the workload against the goal of 55.0 mW, and every other group
passing, among them ``routing``, ``lvs``, ``drc``, ``clocks`` (clock pin
slew 57.6 ps at TT against 60 ps), ``electrical``, ``gatesim``, ``equiv``,
``mutants`` and ``ir`` (1.20%). Every project check of ``make signoff``
then passed: the open check (86,442 signal nets, none open) and its test on
a cut copy, clock report, scan shift (16 chains, 8,631 flops), reset
X-check, stage slack (13.2 ps at stage 5 to 200.4 ps at stage 17), SLVT
share (5.2% of 85,942 cells), exception count (6 path exceptions and 4
constants, none inside one clock), views and views-check, and the run
ended ``signoff: every project check passed``. ``signoff run
signoff/hrpd.toml --release`` on the same database, with its own output
folder, then gave::

  SIGNOFF PASS hrpd: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

with ``record`` passing 19 of 19 items against runs/signoff.csv, which run
15's ``make signoff-full`` wrote.

2 Run 14's faults
=================

2.1 The clock port open
-----------------------

In run 14 the ECO's reroute list held ``clk`` although no cell of the net
had moved or changed: ``clkbuf_0_clk`` and ``delaybuf_15_clk`` kept their
masters and places between ``5_2_route`` and ``5_3_eco_round1``. The net
came in through the rule that routes again a net whose wire meets a pin only
at the edge of a global-routing cell, one of the 1,014 such nets of that
round. Its port pin stood at x = 121.850 um, off the M5 track grid (tracks at
0.012 + 0.048 k um), so the router reached it only off the grid
(``DRT-0421 Term clk has no pins on routing grid``) and, routing the net
again, left it open. The open check finds it on run 14's database::

  open clk (18 shapes): from clk (port) not reached: delaybuf_15_clk/A clkbuf_0_clk/A

and passes run 14p's. The floorplan check of run 14's placed database
failed as it must::

  FAIL pins: clk at 121.850 um on M5 is off its layer's track grid
  FAIL pins: rst_n at 123.850 um on M5 is off its layer's track grid

In run 15 the ECO round routed no clock net again and kept the wires of all
442, and the open check of the round passed::

  eco: 261 instances added, resized or moved; 520 nets changed and 994 nets met at a cell edge routed again; 1641 signal nets without wires
  eco: 0 clock nets routed again (), 442 unchanged clock nets kept
  eco: 0 DRC violations after routing 1641 nets in 19.8 min, session peak 30.6 GB
  check_opens: 86442 signal nets checked, 0 open (build/flow/5_3_eco_round1.odb, 14 s)

Run 14's round routed 1,657 nets again (514 changed, 1,014 met at a cell
edge, ``clk`` among them) in 18.3 minutes. ``make check-opens-test`` of run
15 cut one M5 segment of ``clk`` in a copy of ``5_2_route`` and the check
failed on it as it must (``open clk (20 shapes): from clk (port) not
reached: clkbuf_0_clk/A``).

2.2 The input hold misses
-------------------------

Sign-off reads each corner in a session of its own and takes the port
budgets from the register nearest that corner's mean arrival. The flow read
the SDC when it read the stage's database, before any parasitics, and the
reference came from unloaded clock nets. On run 14's final database and
extraction the three endpoints read as follows (hold slack in ps, both
corners loaded in the first two columns).

==================================================== =========== ============ ============
Endpoint                                             SDC before   SDC after    One corner
                                                     the SPEF     the SPEF     (sign-off)
==================================================== =========== ============ ============
``u_forward.u_axis_in.st00_phase5[4]_reg/D``          +9.9        -1.5         -2.4
``u_forward.u_axis_in.st00_phase3[2]_reg/D``          +10.4       -1.0         -1.9
``u_forward.u_trim_mult.st15_product_slice1[7][15]``  +11.3       -0.1         -1.1
==================================================== =========== ============ ============

The one-corner session equals sign-off's figures exactly. The ECO's view
(SDC before the SPEF) therefore read these endpoints 11 to 12 ps better than
sign-off and did not repair them. With the SDC read after the parasitics,
the two-corner session reads them within 1 ps of sign-off, and the ECO's
view and sign-off agree on the port endpoints (section 3).

Two attempts to move the port registers' clock arrivals back to the mean
were made on run 14's placed database at the clock-tree stage and were not
kept. The tree put run 14's 220 port registers of ``clk`` between -14.3 and
+11.1 ps of the mean at SS and -10.9 and +7.4 ps at FF (placement
estimate). Moving the 112 registers more than 5 ps late to 14 leaves of
their own, each a copy of its leaf's buffer at their centre, spread them
to -14.9 to +14.3 ps at SS (-11.4 to +12.9 ps at FF) when the new leaves
were driven from the old leaf's parent net, and to -35.1 to +24.9 ps at SS
(-25.6 to +15.0 ps at FF) when driven from the level above. The clock-tree
stage now only reports the spread.

The port registers' spread after routing is given below, from sign-off's
``port_skew`` items (largest distance from the mean, ps) and the clock
report (offsets from the mean, ps).

========================== =============== =============== ==============
Figure                     Run 13          Run 14          Run 15
========================== =============== =============== ==============
``port_skew_ns``, largest  25.3            53.7            66.1
``clk`` port skew, SS      ..              20.6            24.2
``clk`` port skew, FF      ..              17.1            15.0
``ring_clk`` port skew, SS ..              53.7            66.1
``clk`` offsets, SS        ..              -14.6 to +24.0  -13.0 to +24.2
``clk`` offsets, FF        ..              -11.8 to +19.8  -7.8 to +14.9
========================== =============== =============== ==============

The spread is not back where run 13 had it. ``ring_clk``'s registers on
port paths spread further (66.1 ps of a 200 ps limit), and ``clk``'s stay
within 25 ps of a 50 ps limit. The input hold misses are fixed by the
reference instead: with the view reading sign-off's register, the
global-route and ECO hold repairs saw the port endpoints that run 14 left
(hold -10.1 ps at FF before the global-route repair, -6.6 ps after detailed
routing), and run 14's three endpoints end at +39.8, +33.3 and +34.0 ps at
FF (``s_axis_tdata[1]``, ``s_axis_tdata[0]``, ``scan_in[13]``; -2.4, -1.9
and -1.1 ps in run 14). The tightest port endpoint at FF is
``st00_phase3[5]_reg/D`` from ``s_axis_tdata[3]`` at +7.0 ps.

3 Port endpoints, ECO view against sign-off
===========================================

The ECO writes the worst slack of every endpoint of a port path at the end
of each round (``5_3_eco_roundN.ports.tsv``), and
scripts/port_agreement.py compares it with sign-off's ``sta.tsv``.

On run 15 the script compared 622 port endpoints. 618 agree within 0.5 ps
(setup at SS -0.04 to +0.01 ps, hold at SS -0.01 to +0.26 ps, hold at FF
-0.01 to +0.48 ps, so the view is at most 0.5 ps optimistic).
The other four differ by exactly 9 ns, as they must::

  setup SS u_config_reset_sync.u_sync.first_stage_reg/D             view   9901.0 sign-off    901.0
  setup SS u_core_reset_sync.u_sync.first_stage_reg/D               view   9891.3 sign-off    891.3
  setup SS u_ring_regs.u_core_status_sync.first_stage_reg/D         view   9883.0 sign-off    883.0
  setup SS u_ring_reset_sync.u_sync.first_stage_reg/D               view   9901.9 sign-off    901.9

These are the first synchronizer stages of the reset ports and of the core
status crossing, which the flow's SDC bounds to the 10 ns shift period and
``func.sdc`` to the 1 ns core period (specification 3.4). On run 14p's
database, read with the SDC after the SPEF, the same script found the same
four and no other difference beyond 5 ps among 596 endpoints.

4 Timing through the flow
=========================

The table gives the worst setup slack at SS and hold at FF after each stage,
from the stage logs and sign-off, against run 14.

============================== ================= ================= =============================
Stage                          Run 14 setup/hold Run 15 setup/hold Note (run 15)
============================== ================= ================= =============================
Detailed placement             -25.2 / ..        -23.6 / ..        TNS -0.73 ns
Clock tree, after repair       +0.5 / +4.8       -0.1 / +4.8       304 hold buffers (311)
Global route, after repair     +5.0 / +7.4       +5.2 / +4.8       27 hold buffers
Detailed route, extracted      +8.0 / +0.5       +12.6 / -6.6      port endpoints now seen
ECO round 1, repair view       +8.0 / +6.5       +12.6 / +0.3      49 hold buffers (44)
ECO round 1, extracted         +3.9 / +4.8       +13.2 / +0.1      round 1 stands
Sign-off                       +3.9 / -2.4       +13.2 / +0.1      ``SIGNOFF PASS``
============================== ================= ================= =============================

The hold margin at FF is 0.1 ps, on a register-to-register path; the flow's
extraction and sign-off agree on it to 0.1 ps. The ECO's repair ran with a
10 ps hold margin, and the reroute estimate took the view from +10.0 ps
after repair to +0.3 ps; a second round runs only on a miss.

5 Recovery stage
================

The recovery stage (flow/recover.tcl, runs/17_recovery.rst) was judged on
run 14p's routed database, release 1.2's signed-off layout, because the
closing run had to start before the judgement could end. It swapped 62,286
of 76,903 candidate cells in 13.0 minutes (SLVT 4,596 to 2,922, LVT 81,387
to 21,852, RVT 0 to 61,209), and its own check passed (setup 6.2 ps, hold
6.8 ps extracted). ``signoff run --only`` of placement, lvs, parasitics,
electrical, slack, corners, power, routing, ir, clocks, equiv and drc on
the recovered database passed every one of them (``goals`` failed only on
the bench figures, which that run did not measure).

============================== ============ ==========
Figure (run 14p's database)    Without      With
============================== ============ ==========
Power at the workload (mW)     54.332       53.458
Leakage (mW)                   1.184        1.116
Setup, func SS (ps)            +7.7         +6.2
Hold, func FF (ps)             +5.3         +6.8
Setup, shift SS (ps)           +326.7       +140.4
Clock pin slew, TT (ps)        50.2         50.2
============================== ============ ==========

The stage saves 0.874 mW and passes every judged group, so by the rule set
for it the stage qualifies for the default flow. It was not in run 15,
because that run had started before this result, and release 1.2.1 keeps it
behind ``RECOVER=1``. On run 15's database the saving was not measured.

6 Power and thresholds
======================

Sign-off's power figures for runs 14 and 15 are given below, in mW at TT
on the workload.

========================== ======= =======
Figure                     Run 14  Run 15
========================== ======= =======
``power_mw``               54.330  54.285
``macro_power_mw``         27.722  27.722
``combinational_power_mw`` 13.739  13.745
``sequential_power_mw``    9.351   9.342
``clock_power_mw``         3.518   3.476
``leakage_power_mw``       1.184   1.181
========================== ======= =======

SLVT is 5.2% of 85,942 cells (5.3% of 85,980 in run 14). No RVT cell is
used, since the recovery stage is not in the run. With the stage, run 14p's
database read 0.874 mW less (section 5).

7 Hand-off
==========

The layout picture (doc/placement.png), the views and the README's figures
come from run 15. ``make views-check`` read every view back within 1 ps of
flat timing. On run 15 the flat port figures of the hand-off SDC agree with
sign-off's within 0.3 ps in func at SS and FF (doc/integration.rst, section
6.3), although the reference registers differ: the views name
``u_est.lag[0].u_correlator.re_high[14]_reg`` for ``clk`` in func, and
sign-off ``u_est.u_basis.u_replica_angle.st02_residue[7]_reg`` at SS and
``u_est.u_lms.iteration_count[6]_reg`` at FF. Shift at SS was not compared
with sign-off on run 15.

The hand-off SDC files are still written in one session with both corners
loaded, so their reference registers can differ from sign-off's, and in
``shift`` the views' OpenSTA session leaves the registers behind the 18
clock gates without a clock (runs/09_views.rst, section 9). Sign-off's own
``shift`` timing clocks all 8,639 clock pins of run 15 (``tree/shift``).

8 Not run or not met
====================

- The port registers' clock arrivals were not brought back about the mean.
  Two ways of giving the late ones leaves of their own spread them further
  on run 14's placement (section 2.2), and ``ring_clk``'s port skew rose to
  66.1 ps (limit 200 ps). The input hold misses are fixed through the
  reference that the repairs read.
- Hold at FF ends at +0.1 ps. Clock pin slew is 57.6 ps at TT against the
  60 ps limit (50.2 ps in run 14).
- The recovery stage qualified on run 14p's database but is not in the run
  and stays behind ``RECOVER=1`` (section 5). Its saving on run 15's
  database was not measured.
- The hand-off SDC of run 15 names other reference registers than
  sign-off (section 7). Its func port figures agree with sign-off within
  0.3 ps, shift was not compared, and on run 14p this cause put the shift
  SS outputs 6.1 ps above sign-off (runs/09_views.rst, section 9). A fix of
  the views script (one session for each corner) was tried on run 14p's
  data outside the release and is not in the release.
- Run 15 places 8,631 flops on ``clk`` and ``ring_clk`` against 8,633 in run
  14 (85,942 cells against 85,983), from the placement-driven register
  copies; the scan chains hold 8,631 flops.
- The figures of section 2.2's first table were made by sessions outside
  make on run 14's final database; they are not reproduced by a make
  target.
