.. ===========================================================================
.. 21_closing_run_1_2.rst  Run 14, the closing run of release 1.2
.. ===========================================================================

==========================================
Run 14: closing run of release 1.2
==========================================

Run 14 is one ``make signoff THREADS=12`` in a clean clone of commit 0dd041c
beside the checkout, started at 05:30 and not resumed. The commit holds the
power changes of release 1.2: the macros clocked only at an access and seven
register-group gates (doc/specification.rst, section 3.3), a clock tree with
30-sink leaves within 50 um, no dummy loads and far sinks split off their
leaves (runs/18_clock_tree.rst), register copies split by load count and a
setup repair after the global-route stage's hold buffers
(runs/16_closure_margin.rst). The recovery stage of runs/17_recovery.rst was
not ready and is not in the run. The pending list was empty.

1 Verdict
=========

The power goal is met: sign-off reads 54.330 mW at the workload against the
limit of 55.0 mW. The run is not signed off. Its verdict is::

  SIGNOFF FAIL hrpd (not signed off): 24 passed; failed: routing, lvs,
  parasitics, slack

Two faults make the four failing groups.

- The ``clk`` net is open between its port and the root buffer
  ``clkbuf_0_clk`` (routing and lvs ``opens``, and the parasitics of ``clk``
  in part at every corner). The net was whole after detailed routing. The ECO
  round routed it again, and the router did not reach the port pin, which
  lies off the routing grid (``DRT-0421 Term clk has no pins on routing
  grid``). Extraction after the round warns ``RCX-0114 Net 75590 clk does not
  start from an iterm or a bterm``, which run 13 does not show.
- Hold misses by up to 2.4 ps at FF in ``func`` and ``shift`` on three input
  endpoints: ``s_axis_tdata[1]`` into ``u_forward.u_axis_in.st00_phase5[4]_reg``
  (-2.4 ps), ``s_axis_tdata[0]`` into ``st00_phase3[2]_reg`` (-1.9 ps) and
  ``scan_in[13]`` into ``u_forward.u_trim_mult.st15_product_slice1[7][15]_reg``
  (-1.1 ps). Sign-off counts the input delay from a reference register whose
  clock arrives 47 ps before these port registers' at FF (168.7 against
  215.5 ps), and the fuller tree spreads the port registers more than before
  (port skew 53.7 ps against 25.3 ps in run 13). The ECO's view read these
  endpoints above its 5 ps margin.

After the verdict, every project check of ``make signoff`` passed: clock
report, scan shift (16 chains, 8,633 flops), reset X-check, stage slack
(22.8 ps at stage 5 to 209.9 ps at stage 6), SLVT share (5.3% of 85,980
cells), exception count (6 path exceptions and 4 constants, none inside one
clock), views and views-check. ``make signoff`` then ended on the verdict
line above.

Each fault stands in signoff/pending with its cause. Every other group passes,
among them ``power``, ``goals``, ``electrical``, ``drc``, ``clocks``,
``gatesim``, ``equiv``, ``rtl``, ``mutants`` and ``ir``.

2 Timing through the flow
=========================

The table gives the worst setup slack at SS and hold at FF after each stage,
from the stage logs and sign-off.

============================== ============ =========== ========================
Stage                          Setup (ps)   Hold (ps)   Note
============================== ============ =========== ========================
Detailed placement             -25.2        ..          TNS -0.88 ns
Clock tree, after repair       +0.5         +4.8        311 hold buffers
Global route, hold buffers     +4.8         +7.4
Global route, setup repair     +5.0         +7.4        no hold repair needed
Detailed route, extracted      +8.0         +0.5
ECO round 1, repair view       +8.0         +6.5        44 hold buffers
ECO round 1, extracted         +3.9         +4.8        round 1 stands
Sign-off                       +3.9         -2.4        three input endpoints
============================== ============ =========== ========================

Run 12 reached detailed routing at -40.3 ps and closed only in the ECO. Here
detailed routing reaches the ECO at +8.0 ps, and the ECO's repair view and
extraction agree within 5 ps (setup -4.1 ps, hold -1.6 ps,
build/flow/5_3_eco_round1.rpt). The clone's late clock into the
interpolator (79 ps in run 12) was not fixed at its cause
(runs/16_closure_margin.rst).

3 Power
=======

Sign-off's figures for run 13 (release 1.1's design) and run 14 are given
below, in mW at TT on the workload.

========================== ======= =======
Figure                     Run 13  Run 14
========================== ======= =======
``power_mw``               61.348  54.330
``macro_power_mw``         30.369  27.722
``combinational_power_mw`` 13.924  13.739
``sequential_power_mw``    10.323  9.351
``clock_power_mw``         6.731   3.518
``internal_power_mw``      25.177  19.151
``switching_power_mw``     10.979  9.996
``leakage_power_mw``       1.191   1.184
========================== ======= =======

The macros' own share falls from 6.37 to 3.72 mW as their clock edges halve,
the clock network from 6.73 to 3.52 mW with the fuller tree, and the
sequential cells by 0.97 mW with the gated groups. The block's own power is
30.3 mW against 37.3 mW.

``make power-profile`` on run 14's final database and extraction reads
54.298 mW for the workload (sign-off 54.330 mW). Its clock network is 9.186
mW: 429 tree cells at 3.494 mW (1,388 cells at 6.692 mW in run 13), 18 clock
gates at 0.025 mW and the register clock pins at 5.667 mW (6.702 mW). The
idle case on the same database reads 44.897 mW with the specification's
macro power, against 48.340 mW for run 13: clock tree 2.435 mW, sequential
7.021 mW, combinational 10.200 mW and the macros 25.232 mW. On the
clock-tree database the profile had read 55.05 mW.

4 Clock tree and thresholds
===========================

The table gives sign-off's clock figures at SS.

======================= ======= =======
Figure                  Run 13  Run 14
======================= ======= =======
Insertion delay (ps)    319.4   289.1
Skew (ps)               37.2    65.5
Port register skew (ps) 25.3    53.7
Clock pin slew, TT (ps) 28.2    50.2
======================= ======= =======

The clock pin slew stays within its 60 ps limit, with less margin than
before. No RVT cell is used, since the recovery stage is not in the run.

5 Not run or not met
====================

- The recovery stage (runs/17_recovery.rst), measured at -0.84 mW on run
  13's database, is not in the run. It runs only with ``RECOVER=1``.
- The hand-off flat timing that read two SS output ports up to 2.8 ps better
  than sign-off in release 1.1 was not traced.
- The clone's clock arrival into the interpolator was not fixed at its cause.

6 Patch on the routed database
==============================

``flow/eco_patch.tcl`` (commit 1c0e8e3) is a scripted stage for the two
faults. It puts one BUFx2 ahead of each of the three failing pins at its
register, legalizes only the new cells, destroys the wires of ``clk`` and of
the nets whose pins changed, and routes them again with the ECO's guides and
router settings. On a copy of run 14's ``5_3_eco.odb`` it reported
``eco_patch: 0 DRC violations after routing``. Run 14p is then ``make signoff
THREADS=12`` at 0dd041c in a second clone whose build folder is a copy of
run 14's with the patched ``5_3_eco.odb``, so only finish, GDS, sign-off,
the project checks and the views ran again. Its verdict is::

  SIGNOFF PASS hrpd: 28 passed

with setup +7.7 ps at SS, hold +5.3 ps at FF, power 54.332 mW, and every
project check and views-check passed. ``signoff run signoff/hrpd.toml
--release`` on the same database gave ``SIGNOFF PASS hrpd: 29 passed`` with
its ``record`` group at 19 of 19. runs/signoff.csv and the layout picture are
from run 14p. The patch names its pins by hand and is not wired into make.
