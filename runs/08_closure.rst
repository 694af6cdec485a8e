.. ===========================================================================
.. 08_closure.rst  RTL at the cause of two paths and the closing run
.. ===========================================================================

====================================================
Runs 08 to 10: RTL at the cause and the closing run
====================================================

Run 06 ended at one setup endpoint of -3.8 ps and four slew pins at SS, with
placed setup at -67.7 ps. Those misses were taken apart by class: the
placement estimate (runs/06_estimate_gap.rst), repair on the global routes
(same record), the ECO (runs/07_eco_incremental.rst), and the two RTL
structures that the placed and routed worst paths ran through (this record).
Runs 08 and 09 are partial runs that judged the changes at placement and
global routing. Run 10 is the closing ``make signoff``.

1 Shadow write enable
=====================

1.1 Cause
---------

Run 06's placed worst path in ``clk`` (-67.7 ps, ``place_timing.rpt``) ran
from the core reset synchronizer through the ring write's apply term, the
sequencer's commit and the LMS write enable into the load mux of every
trim and coefficient shadow:

.. code-block:: text

   0.0    41.0   u_core_reset_sync.u_sync.q_reg/QN (SDFHx4_ASAP7_75t_SL)
   ...   315.3   load_slew22295/Y (BUFx24_ASAP7_75t_SL)        reset tree
   ...   656.0   u_est.u_lms.g65190/Y (AND3x4_ASAP7_75t_SL)    lms_write
   ...   932.3   load_slew21500/Y (BUFx12f_ASAP7_75t_SL)       15 repeaters
       1002.6   u_coef_bank.trim_shadow[79]_reg/D
                 -67.7   slack (VIOLATED)

The enable was a gate of the commit term and fanned out to 144 shadow
flops across the core, so its repeater chain came on top of the reset tree
and the commit logic in one cycle.

1.2 Fix
-------

Commit f28db3e registers the LMS write in the coefficient bank
(``commit_write``) with the values of the commit cycle U
(``commit_trim``, ``commit_g3`` and the rest, loaded every cycle without
an enable). The shadows and ``tok_c`` move to U + 1 and the snapshot to
U + 2. The specification (sections 7.1, 7.8 and 7.9) and the interface
give each cycle, the model and the cases follow (d1398a6), and the bench
passes 16 of 16 runs. The iteration at offset 255 takes 4,416 cycles
instead of 4,415, against the limit of 4,450. The forward latency stays 17.

2 Stage-14 amplitude register
=============================

2.1 Cause
---------

Run 06's routed worst endpoint was ``u_forward.u_trim_mult.st14_amplitude[1]``
to ``st15_product_slice0[7][17]`` (-3.8 ps). Each bit of ``st14_amplitude``
fed the partial products of all eight phases, spread over the east part of
the forward band. The following table, from run 06's ``6_final.def``
(scripts/net_tree.tcl and scripts/def_wire_length.py), gives the buffer
tree behind bit 1 and its clone.

=============================================== ======= ====== ===========
Register                                        Sinks   Nets   Wire (um)
=============================================== ======= ====== ===========
``st14_amplitude[1]_reg``                       126     8      338.7
``st14_amplitude[1]_reg_clone``                 93      3      163.3
=============================================== ======= ====== ===========

2.2 Fix
-------

Commit f3a8f1d gives each pair of phases its own copy,
``st14_amplitude_pair0`` to ``st14_amplitude_pair3`` (48 flops), kept
through ``opt_merge`` by a keep attribute on each copy's block. A keep
attribute on the register declarations did not survive, and only 12 flops
remained in that trial synthesis.

3 Runs 08 and 09
================

Run 08 (RTL and floorplan of 4ccb5a3, kit wire RC, no repair on global
routes) and run 09 (the same RTL with the fitted wire RC of 8e6e8b6 and the
repair on global routes of 9804820) ran from synthesis to global routing
with four and six threads. Both ran from the working tree, outside the
clean-clone procedure, with the files that those commits then landed.
Setup is at SS, hold at FF.

================================= ============== ============== ==============
Stage                             Run 06         Run 08         Run 09
================================= ============== ============== ==============
Synthesized cells                 79,639         79,618         79,618
Placed setup WNS (ps)             -67.7          -25.8          -37.5
Clock tree setup / hold (ps)      -2.8 / +5.1    -5.0 / +5.0    +0.9 / +4.7
Global route, before repair (ps)  -38.1 / -0.2   -51.5 / -3.3   -44.7 / -10.8
Global route, after repair (ps)   not repaired   not repaired   -0.3 / +8.8
Global route overflow             0              0              0
================================= ============== ============== ==============

No shadow endpoint is among the 20 worst placed paths of ``clk`` in either
run, and run 08's placed WNS met the 50 ps aim. With the fitted wire RC the
placed figure reads about 12 ps worse. Run 09's placed worst path starts at
a clone of ``st14_amplitude_pair0[11]`` and ends in stage 15 (-37.5 ps), so
the stage-14 copies still lead the placed list, now within the aim. The step
from the clock tree to the global routes remained at about 45 ps in both
runs. Run 08's worst paths on the global routes, where nothing repaired
them, run from ``u_est.u_seq.slot_phase`` into ``u_est.lag[0].u_interp``
(-51.5 ps) and from the core reset into the tracker and
``iteration_count`` (-44.8 ps). In run 09 the repair on the global routes
closed the step to -0.3 ps.

4 Run 10: the closing run
=========================

4.1 Procedure
-------------

Run 10 is ``make signoff THREADS=8`` in a clean clone of 570b5b4 beside the
project's checkout, with ``build/`` linked to an empty folder, started once
at 05:41 and not resumed. It rebuilt every stage from synthesis. Its flow
stages equal those of run 09 through global routing, figure for figure.
``signoff run signoff/hrpd.toml --release`` ran beside it on the same final
database with its own output folder.

4.2 Figures by stage
--------------------

The following table gives run 10's setup at SS and hold at the worse of SS
and FF after each stage, as the flow reports them, and the slew pins over
the limit at SS where the stage counts them.

=============================== ============ ============ ==========================
Stage                           Setup (ps)   Hold (ps)    Other
=============================== ============ ============ ==========================
Detail placement                -37.5        ..           placed aim -50 ps met
Clock tree, after repair        +0.9         +4.7         ..
Global route, before repair     -44.7        -10.8        overflow 0
Global route, after repair      -0.3         +8.8         overflow 0
Detail route, extracted         +5.9         -16.0        31 slew pins, 0 DRC
ECO round 1, repair view        +8.3         +10.0        218 cells changed
ECO round 1, extracted          -39.3        +5.3         15 slew pins, 0 DRC
ECO round 2, repair view        +18.8        +10.0        9 cells changed
ECO round 2, extracted          -13.2        +5.2         0 slew pins, 0 DRC
Sign-off                        -13.2        +5.2         electrical passes
=============================== ============ ============ ==========================

Detailed routing took 26 min 56 s with a peak of 26.5 GB. The ECO rounds
routed 1,513 and 960 nets in 23.7 and 21.6 min, with session peaks of 28.4
and 28.1 GB, and kept every other wire, the clock routes included.

4.3 Sign-off
------------

``signoff run`` gave ``SIGNOFF FAIL hrpd (not signed off): 27 passed;
failed: slack``. Its one failing item:

.. code-block:: text

   fail setup/func/SS: -0.013225 ns (at least 0), u_core_reset_sync.u_sync.q_reg/QN
        to u_est.u_lms.iteration_count[15]_reg/D; 12 of 17467 endpoints miss, by 0.0526 ns in all

All 12 failing paths start at the core reset synchronizer
(``u_core_reset_sync.u_sync.q_reg``, read on ``5_3_eco_round2`` with its
extraction). Their endpoints are ``iteration_count[15]`` and ``[13]`` in the LMS unit
(-13.2 and -4.2 ps), four stored ratio terms and one metric of the tracker
(-6.6 to -2.7 ps), a readout unpack register (-3.8 ps) and four weight
shadows (-2.9 to -0.5 ps). Setup passes at TT and FF in ``func`` and at every corner in ``shift``
(+351 ps at SS). Hold passes in both modes at every corner, at worst
+5.2 ps at FF. Electrical passes with no pin over a limit (worst slew
0.310 ns against 0.32 ns at SS), so the four slew pins of run 06 are gone.
IR drop is 1.37% (VDD) and 1.12% (VSS), power 61.2 mW at the workload. The
``rtl`` group notes that 337 of 26,363 compare points rest on 20,000 random
cycles. The ``--release`` run's verdict is given in 4.6.

4.4 The ECO against its repair view
-----------------------------------

The rounds disagreed with their repair views by 47.6 ps (round 1) and
32.0 ps (round 2), against the aim of a few ps. Round 1 started with setup
met (+5.9 ps), so it repaired only hold and slew. Its ``repair_design``
split the core reset's distribution net behind ``wire23525`` (BUFx24, 58
loads) with a new ``wire26819`` (BUFx8, LVT, 56 loads). The repair view
read that net on the placement estimate, and extraction after routing read
78.4 fF on it and 133 ps of slew, so the next buffer took 161 ps:

.. code-block:: text

   wire23525/Y (BUFx24_ASAP7_75t_SL)       3    3.3   12.2   25.2   484.6
   wire26819/Y (BUFx8_ASAP7_75t_L)        56   78.4  133.3   43.5   528.2
   load_slew23523/Y (BUFx24_ASAP7_75t_SL) 15   26.1   44.6  161.1   689.3
   ...
   u_est.u_lms.iteration_count[15]_reg/D                            -39.3 slack

Round 2 added ``wire27044`` (BUFx12f) behind ``wire26819`` and resized it,
and its view read +18.8 ps. After routing, the two new nets carried 27.4 fF
(21 loads) and 53.4 fF (36 loads), and the path ended at -13.2 ps. Both
disagreements sit on nets that the ECO created in the core reset tree, whose
routed capacitance the placement estimate reads too low even at the fitted
0.207 fF/um. The path itself runs from the reset synchronizer through the
ring write's apply term and the sequencer's commit into the increment of
``iteration_count``, with the launch clock 46 ps later than the capture
clock. Setup was therefore not repaired by a round that began with it met,
and the margin of 15 ps did not cover the new nets.

Three attempts have now missed setup at SS: run 04 (-37.2 ps), run 06
(-3.8 ps, full reroute in each ECO round) and run 10 (-13.2 ps, incremental
ECO). The best figure stays run 06's, and the miss stands in
signoff/pending with this cause. The fixes that the diagnosis supports, and
that no run has yet tried, are to keep ``repair_design`` in the ECO from
splitting a net of the reset tree (or to size the new buffer from the
extracted load), to repair setup in every round with its margin, and to give
``iteration_count`` an increment that does not wait for the commit term.

4.5 Stage-14 amplitude copies after routing
-------------------------------------------

The following table gives the buffer trees of amplitude bit 1 in run 10's
``6_final.def``, against the two of run 06 in 2.1.

=============================================== ======= ====== ===========
Register                                        Sinks   Nets   Wire (um)
=============================================== ======= ====== ===========
``st14_amplitude_pair0[1]_reg``                 33      3      46.4
``st14_amplitude_pair0[1]_reg_clone``           27      1      29.1
``st14_amplitude_pair1[1]_reg``                 33      3      54.4
``st14_amplitude_pair1[1]_reg_clone``           28      2      38.2
``st14_amplitude_pair2[1]_reg``                 34      2      57.8
``st14_amplitude_pair2[1]_reg_clone``           25      1      34.3
``st14_amplitude_pair3[1]_reg``                 33      5      59.9
``st14_amplitude_pair3[1]_reg_clone``           27      3      35.6
=============================================== ======= ====== ===========

The largest tree behind one register fell from 126 sinks and 338.7 um to
34 sinks and 59.9 um, and the bit's wire in all from 502.0 to 355.7 um. No
trim multiplier endpoint is among run 10's failing endpoints.

4.6 Release run
---------------

``signoff run signoff/hrpd.toml --release --out`` (a folder of its own) ran
on run 10's final database in the same clone, beside the make's sign-off
run. It ended with:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 588 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL hrpd (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Its failing item is the same ``setup/func/SS`` miss. Release 1.0 is
therefore not signed off.

4.7 Project checks and views
----------------------------

After the sign-off run, ``make signoff`` ran every project check on the
final database. The make ended with ``signoff: failed: signoff-full``, and
every other step passed:

.. code-block:: text

   clock_report: PASS
   scan_shift: PASS, 16 chains and 8482 flops of build/flow/6_final.v, 4 test port changes checked
   xcheck: PASS with N_LAG = 1
   stage_slack: every stage within 0.0 to 500.0 ps
   vt_share: SLVT at 8.3% of 86240 cells, within 25%
   exception_count: 6 path exceptions and 4 constants, none inside one clock
   views-check: every view read back and matched flat timing

The per-stage slack runs from 21.7 ps (stage 15) to 209.7 ps (stage 8).
The exception count gives 1,036 endpoints in ``func`` and 3,818 in
``shift``, 4,854 in all as sign-off's record gives. runs/09_views.rst gives
the views' read-back in detail.
