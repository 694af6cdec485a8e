.. ===========================================================================
.. 12_reset_copies.rst  Core reset distributed through registered copies
.. ===========================================================================

=====================================
Run 11: core reset through its copies
=====================================

1 Cause
=======

Every failing endpoint of run 10's sign-off (setup −13.2 ps at SS, 12 of
17,467 endpoints) was launched by ``u_core_reset_sync.u_sync.q_reg``. The
synchronizer's last stage drove one buffer tree of 641 sinks over the whole
block, and the reset then ran as a logic term through the write apply term and
the sequencer's commit into the increment of the iteration count. No repair
can give that path its cycle back. ``scripts/reset_tree.tcl`` on run 10's
final database (6_final.spef, SS) gives the figures below, and 62 of the 100
worst setup paths at SS start at that register::

  register                             sinks   nets  out (ps) tree (ps)
  u_config_reset_sync.u_sync.q_reg        60      7     421.2     270.7
  u_core_reset_sync.u_sync.q_reg         641     48     380.4     750.0
  u_ring_reset_sync.u_sync.q_reg         330     12     243.4     479.7
  worst 100 setup paths at SS (worst slack -13.2 ps): 62 launched by a reset register

"tree" is the latest arrival at a sink less the arrival at the register's
output, and the sinks are the first gates behind the buffers, inverters and
test-mode bypass.

2 Fix
=====

The core reset and the core config reset now load one registered copy of the
synchronizer's last stage for each group of loads (``hrpd_reset_fanout``,
seven core copies and one config copy, kept through synthesis), and every
copy changes on the same edge. The write apply and cancel terms read a held
reset, the last stage ORed with a copy of its own, and the commit carries no
reset term (doc/specification.rst, section 3.2). The ring reset keeps its
synchronizer output, because its 330 sinks and 480 ps sit on the 4 ns ring
clock.

The first form of the change gave the apply term a copy of its own, which
asserted one edge later than the ring's view of the core reset expects. A ring
write decided at the first ring edge after ``rst_n`` fell was then applied in
the cycle before the reset and lost. The held reset restores the stop at E2
(commit c7fad05). The same case work showed that a core reset cleared an
outstanding snapshot request within one or two core cycles, shorter than a
``ring_clk`` period. A core reset alone now keeps the request until the ring
acknowledges it. Both are listed in doc/design_review.rst.

3 Result
========

Run 11 is ``make global-route THREADS=6`` on commit bf9e5b6 (the copy form
above, before c7fad05), in its own build folder. The held reset of c7fad05
adds one flop and one gate and is not in this run. The table compares it with
run 10 at the same stages. Each figure is the flow's own line (3_5_place,
4_1_cts, 5_1_global_route logs), at SS.

====================================== =============== ===============
Figure                                 Run 10          Run 11
====================================== =============== ===============
Synthesized cells                      79,618          79,749
Detailed placement WNS (TNS)           −37.5 (−1.6 ns) −33.9 (−1.2 ns)
Clock tree, after repair (SS setup)    +0.9 ps         +13.8 ps
Global route before repair (SS setup)  −44.7 ps        −9.6 ps
Global route after repair (SS setup)   −0.3 ps         −0.5 ps
Global route overflow                  0               0
Largest sink count behind one register 641             243 (bank copy)
Reset-launched among worst 100 (SS)    62 (final)      0 (global route)
====================================== =============== ===============

``scripts/reset_tree.tcl`` on run 11's global-route database (global-route
parasitics, SS)::

  register                                  sinks   nets  out (ps) tree (ps)
  u_config_reset_sync.copy\[0\].active_reg     57      9     454.5     261.6
  u_config_reset_sync.copy\[1\].active_reg      4      3     441.2     104.3
  u_core_reset_sync.copy\[0\].active_reg       97     12     454.9     328.7
  u_core_reset_sync.copy\[1\].active_reg       33      8     448.5     170.8
  u_core_reset_sync.copy\[2\].active_reg      177     25     447.5     379.1
  u_core_reset_sync.copy\[3\].active_reg       41     14     443.9     279.0
  u_core_reset_sync.copy\[4\].active_reg       24     10     449.8     560.1
  u_core_reset_sync.copy\[5\].active_reg       31     10     448.2     236.9
  u_core_reset_sync.copy\[6\].active_reg      243     25     446.8     660.2
  u_core_reset_sync.copy\[7\].active_reg        3      4     445.9      86.9
  u_core_reset_sync.u_sync.q_reg                9      1     474.1       0.7
  worst 100 setup paths at SS (worst slack -0.5 ps): 0 launched by a reset register

The placed aim of −50 ps is met, and no reset-launched path is among the worst
100. The sink counts include the scan input of the next flop in a chain.

4 Not settled here
==================

The tree delays of the estimation copy (560 ps to 24 sinks, which lie at the
eight macro gates along the south edge) and of the bank copy (660 ps) stay
long, because each copy is placed once for loads spread over the block. They
reach only register inputs with a whole cycle, and none is among the worst
100 paths, so they were not split further. Run 11 was not routed. The closing
run's record gives the routed and extracted figures.
