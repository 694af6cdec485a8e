.. ===========================================================================
.. 20_power_release_1_1.rst  Where release 1.1 spends its power
.. ===========================================================================

==========================================
Run 13: where release 1.1 spends its power
==========================================

Release 1.1 dissipates 61.3 mW at the workload, against the goal of 55.0 mW
for release 1.2. This record gives where that power goes, on release 1.1's
own final database, and is the reason for each change of release 1.2.

1 Database
==========

Run 13 is one ``make signoff THREADS=8`` in a clean clone of commit 56f930a
beside the checkout. The commit holds the RTL, constraints and flow of
23ffb13 (release 1.1, run 12) and adds only the power goal to the locked
limits. It reproduced run 12 figure for figure: setup +4.986 ps at SS, hold
+8.179 ps at FF, 79,748 synthesized cells, and sign-off power 61.348 mW. Its
verdict was ``SIGNOFF OPEN hrpd (not signed off): 27 passed; open: goals``,
where only ``power_mw`` fails, as the pending list expected::

  fail power_mw: 61.348 (at most 55)

Sign-off gives the totals by class in the table below (``report.json`` of
run 13).

=========================== ========
Figure                      mW
=========================== ========
``power_mw``                61.348
``macro_power_mw``          30.369
``combinational_power_mw``  13.924
``sequential_power_mw``     10.323
``clock_power_mw``          6.731
``internal_power_mw``       25.177
``switching_power_mw``      10.979
``leakage_power_mw``        1.191
=========================== ========

The macro figure holds the specification's 3 mW for each of the eight
macros (24.0 mW), which no change of the design can lower. The block's own
power is therefore 37.3 mW, and the goal asks for 6.35 mW of it.

2 Breakdown
===========

The breakdown is ``make power-profile`` (runs/15_power_profile.rst) on run
13's ``6_final.odb`` with its extracted TT parasitics, under the workload and
the idle case. It reads 37.271 mW for the workload without the specification's
macro power, 0.077 mW below sign-off's own instance table, so its shares can
be read as sign-off's. The classes are given below.

===================== ====== ============ ============= =========== ==========
Class                 Cells  Internal mW  Switching mW  Leakage mW  Total mW
===================== ====== ============ ============= =========== ==========
Clock tree buffers    1,388  3.768        2.918         0.006       6.692
Clock gates           11     0.008        0.031         0.000       0.039
Sequential            8,486  8.837        1.450         0.035       10.322
Combinational         76,628 7.284        6.514         0.119       13.917
SRAM macros (Liberty) 8      5.269        0.000         1.031       6.300
Total                 86,521 25.166       10.913        1.191       37.271
===================== ====== ============ ============= =========== ==========

Internal power is 67.5% of the total, switching 29.3% and leakage 3.2%. LVT
cells take 28.961 mW, SLVT cells 2.009 mW and the macros 6.300 mW, and no
RVT cell is used. Leakage is too small for a threshold swap alone to reach
the goal.

The units are those of the layout picture.

============================== ====== =========
Unit                           Cells  Total mW
============================== ====== =========
Forward path, stages 0 to 17   30,985 13.057
SRAM macros (Liberty)          8      6.300
Basis generators               12,178 3.616
Lag correlators                10,761 2.112
Weight correlator, energies    10,404 2.266
LMS unit                       4,356  0.144
Delay tracker                  4,509  0.084
Readout, capture, sequencer    2,471  0.808
Ring node and registers        1,926  0.133
Coefficient bank               2,448  0.817
Clock tree and top buffers     6,475  7.932
============================== ====== =========

The clock network is split below. The register clock pins are the internal
power of every register with its other pins held still, which the class
table counts as sequential.

============================ ====== ========= =======
Part                         Cells  Total mW  Share
============================ ====== ========= =======
Tree buffers and inverters   1,388  6.692     18.0%
Clock gates                  11     0.039     0.1%
Register clock pins          8,486  6.702     18.0%
Clock network                       13.433    36.0%
============================ ====== ========= =======

The ``clk`` tree has 12 levels. Levels 10 and 11 hold 961 of its buffers and
5.5 mW, and level 12 holds 256 dummy loads. The 668 BUFx12 take 4.802 mW
(7.2 uW each) and the 92 BUFx24 1.337 mW (14.5 uW each). Each leaf drives 13
to 14 registers on 20 to 30 um of wire (runs/18_clock_tree.rst). The
``ring_clk`` tree has 5 levels and 0.13 mW. The clock network is the largest
share that the design controls, and most of it is in the leaf level.

3 Registers and macros
======================

runs/14_activity.rst gives the share of workload cycles in which each
register group loads a new value, from the same RTL. Of the 3,943 register
bits on the ungated ``clk``, 1,302 load in fewer than 10% of cycles. The
largest are the coefficient bank's LMS write values, shadows, configuration
copies and snapshot data (665 bits, 0.02% to 0.2% of cycles) and the forward
path's active weights, trims, their sums and the active phase and gain
copies (352 bits, 0.01% to 0.02%). Their clocks run in every cycle and draw
about 1.2 uW a register at the workload's rate.

Each macro's clock gate is open twice as often as the macro is read or
written: ``u_ref0`` sees 10,794 clock edges for 5,376 accesses (2,816 writes
and 2,560 reads), and the eight macros 83,294 edges for 41,646 accesses. The
gate enable covered the cycle before each access as well. The macro's
Liberty gives 1.345 pJ for each edge of its clock, so the macros' 5.269 mW of
internal power is almost all clock edges, and half of it buys nothing.

4 Idle
======

The idle case streams one sample a cycle with adaptation never enabled, so
the estimation side stays clock-gated (4.4 us, its reset included). On the
same database and parasitics it draws 24.340 mW with the macros' Liberty
power, or 48.340 mW with the specification's macro figure. The forward path
takes 16.381 mW, the clock tree buffers 4.760 mW and the register clock pins
4.921 mW. The estimation units draw under 0.1 mW each, so the existing gates
do their work, and the coefficient bank still draws 0.846 mW for registers
that hold.

5 What follows
==============

The breakdown gives four changes for release 1.2, each aimed at a figure
above.

- The macros are clocked only at an access (section 3): about 2.6 mW.
- Gates on the register groups that hold (section 3): their clock pins and
  the leaves under them, about 1.5 mW.
- A tree with fewer and fuller leaves and no dummy loads (section 2):
  runs/18_clock_tree.rst measured 7.70 mW and then 5.08 mW of tree power at TT
  on run 13's placed database, against 8.45 mW.
- A recovery stage after closure, which moves cells with slack to RVT
  (section 2).

Not run here: the profile counts no glitches, and the 930 pins of the macros'
read data carry no activity in it (0.07 mW, runs/15_power_profile.rst).
