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
