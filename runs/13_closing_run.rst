.. ===========================================================================
.. 13_closing_run.rst  Run 12, the closing run of release 1.1
.. ===========================================================================

=======================
Run 12: the closing run
=======================

1 Run
=====

Run 12 is one ``make signoff THREADS=12`` in a clean clone of commit 23ffb13
beside this checkout, so that the ``lock`` group applies, with ``build``
linked to an empty folder. It started at 18:13 and ended at 20:37 (2 h 24
min), and was not resumed. A first start of the same command at 903e160 was
stopped one minute in, during synthesis, because signoff/pending still held
run 10's row. 23ffb13 empties that list and changes nothing else.

``make signoff`` ended on the sign-off command's own verdict line::

  views-check: every view read back and matched flat timing
  signoff: every project check passed
  SIGNOFF PASS hrpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/hrpd.toml --release`` on the same database is given in
section 7.

2 Stages
========

The table gives the flow's own figures at SS for setup and at FF for hold,
against run 10.

======================================= ================= =================
Stage                                   Run 10 (570b5b4)  Run 12 (23ffb13)
======================================= ================= =================
Synthesized cells                       79,610            79,748
Detailed placement WNS (TNS)            −37.5 (−1.6 ns)   −30.6 (−1.1 ns)
Clock tree, after repair                +0.9, hold +4.7   +14.9, hold +4.7
Global route, before repair             −44.7             −44.5
Global route, after repair              −0.3, hold +8.8   −35.5, hold +9.0
Global route overflow                   0                 0
Detailed route, extracted               +5.9, hold −16.0  −40.3, hold +2.2
Slew pins after detailed route          31                0
ECO round 1, view / extracted           +8.3 / −39.3      −40.8 / −32.2
ECO round 2, view / extracted           +18.8 / −13.2     +1.7 / +5.0
Sign-off setup (SS) and hold (FF)       −13.2 / +5.2      +5.0 / +8.2
DRC after routing                       0                 0
======================================= ================= =================

3 Core reset (class 1)
======================

``scripts/reset_tree.tcl`` on run 12's final database (6_final.spef, SS)
reads no reset-launched path among the 100 worst, against 62 in run 10. The
largest sink count behind one register fell from 641 to 244 (the bank copy),
and the synchronizer's last stage now loads ten registers and gates::

  register                                  sinks   nets  out (ps) tree (ps)
  u_core_reset_sync.copy\[2\].active_reg      177     25     426.7     366.9
  u_core_reset_sync.copy\[4\].active_reg       24     10     419.4     588.5
  u_core_reset_sync.copy\[6\].active_reg      244     25     418.7     645.5
  u_core_reset_sync.held_reg                    2      2     413.2      59.9
  u_core_reset_sync.u_sync.q_reg               10      3     437.3      35.8
  u_ring_reset_sync.u_sync.q_reg              330     14     244.2     541.6
  worst 100 setup paths at SS (worst slack 5.0 ps): 0 launched by a reset register

The estimation and bank copies keep trees of 588 and 646 ps, which reach
register inputs only and are off the worst paths (runs/12_reset_copies.rst).

4 Global route and ECO (class 2)
================================

The 20% slew margin of the repair on the global routes (runs/11_eco_view.rst)
left no slew pin after detailed routing (run 10: 31) and hold at +2.2 ps at FF
(run 10: −16.0 ps), so the ECO had only setup to repair.

The setup miss came from one launch. On the global routes the repair reached
+5.0 ps in its own estimate, and after its hold buffers, legalization and the
incremental route the stage read −35.5 ps. Every one of the 37 failing
endpoints is launched by ``u_est.u_seq.slot_shift[0]_reg_clone`` and captured
in ``u_est.lag[0].u_interp``. The clone's clock arrives 79 ps after the
interpolator's registers, and its select net ``net23017`` (``load_slew23137``,
BUFx24, 51 loads, 57.2 fF extracted) takes 135.5 ps to a far NAND2 input,
against a few tens of ps in the repair's own estimate::

  51   57.2   18.9   26.5  497.7 v load_slew23137/Y (BUFx24_ASAP7_75t_SL)
   4    6.7   94.1  135.5  633.2 ^ u_est.lag[0].u_interp.g12975/Y (NAND2x2_ASAP7_75t_SL)
                          -40.3   slack (VIOLATED)

Detailed routing confirmed it (−40.3 ps extracted). Both ECO rounds repaired
setup, since the view after hold and electrical repair was below the 5 ps
margin, and each printed its repair view against extraction::

  eco round 1 repair view: setup -40.8 ps (SS), hold 9.3 ps (FF), 0 slew violations
  eco round 1 extracted:   setup -32.2 ps (SS), hold 7.7 ps (FF), 0 slew violations
  eco round 1: view and extraction differ by more than 5 ps (setup +8.6 ps, hold -1.6 ps, slew +0)
  eco round 2 repair view: setup 1.7 ps (SS), hold 7.7 ps (FF), 0 slew violations
  eco round 2 extracted:   setup 5.0 ps (SS), hold 8.2 ps (FF), 0 slew violations
  eco round 2: view and extraction agree within 5 ps (setup +3.3 ps, hold +0.5 ps, slew +0)

Round 1's view read 8.6 ps worse than extraction, the opposite sign of run 10
(47.6 ps better), and no endpoint below the margin read more than 5 ps worse
extracted (5_3_eco_round1.rpt). In round 1 the resizer's own figure after
setup repair was +6.5 ps against −40.8 ps in the view, because it times the
nets that it changes on its placement estimate. The repair view, not the
resizer's figure, decides whether a round needs more work. Round 2 agrees
within 5 ps, as the aim asks. The rounds routed 1,638 and 1,540 nets in 15.9
and 19.5 min with 0 DRC, at a session peak of 29.6 GB.

5 Timing models (class 3)
=========================

``make views`` fitted each arc of the ``func`` SS and FF and ``shift`` SS
models to flat sign-off timing with the hand-off SDC (runs/09_views.rst,
section 7), and ``make views-check`` passed on all three::

  compare_port_slack: PASS, no slack more than 1 ps optimistic or 1 ps pessimistic

6 Project checks
================

Every project check passed on the final database.

==================== ==============================================================
Check                Result
==================== ==============================================================
clock report         PASS (clk insertion 319 ps at SS, skew 37 ps, port skew 25 ps)
scan shift           PASS, 16 chains, 8,486 flops, 4 test-port changes checked
reset X-check        PASS
stage slack          every forward stage between 24.2 ps (stage 13) and 225.2 ps
                     (stage 8)
SLVT share           5.8% of 86,513 cells
exception count      6 path exceptions and 4 constants, none inside one clock,
                     1,042 endpoints in ``func`` and 3,816 in ``shift``
views, views-check   PASS
==================== ==============================================================

Sign-off figures: IR drop 1.37% (VDD) and 1.15% (VSS) at TT, power 61.3 mW at
the workload, 79,748 synthesized and 86,513 placed cells, 60.4% utilization
with taps, 407 mm of wire. IR drop and power rest on the typical-only SRAM
model and are estimates.

7 Release run
=============

``signoff run signoff/hrpd.toml --release --out <own folder>`` on run 12's
database, started once the sign-off group had ended, gave::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS hrpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` group compared run 12's figures with runs/signoff.csv as
recorded by ``make signoff`` and passed.

8 Not settled
=============

The block signs off with +5.0 ps of setup at SS, exactly the ECO's margin,
and that slack rests on the ECO. The flow's own repair on the global routes
left −35.5 ps on the interpolator's select net, because the resizer times the
nets it changes on its own estimate, which read that net's routed delay far
too low. The ECO's view catches it, but the global-route stage has no such
view, and a repair of setup after its hold buffers and incremental route is
not in the flow. Round 1's repair view and extraction differ by 8.6 ps.
