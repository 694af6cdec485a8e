.. ===========================================================================
.. 11_eco_view.rst  ECO repair view from global routes
.. ===========================================================================

===============================================================
Run 10 databases: global-route gap and an ECO on global routes
===============================================================

Run 10's ECO rounds read their repair on the placement estimate, and
extraction after routing read them 47.6 ps (round 1) and 32.0 ps (round 2)
worse in setup (runs/08_closure.rst, 4.4). This record measures the gap
from global routes to extraction on run 10's databases, sets the margins
of the repair on the global routes from it, and gives the ECO a repair view
in which every net that the round routes again is timed on its global
route. Every figure comes from copies of run 10's databases. The
measurement and the global-route stage ran at 81b0d3b with four threads,
the test ECO with eight, on flow/eco.tcl of bc85cb7 without that
commit's report changes (section 6).

1 Gap from global routes to extraction
======================================

scripts/route_gap.tcl routes run 10's ``5_1_global_route`` (after its
repair) again, times it on global-route parasitics and compares it with
``5_2_route`` and its extraction. The detailed route changes no cell, so
the whole difference lies in the parasitics. It now also reads every
extracted slew violation on the global-route estimate.

.. code-block:: text

   global-route estimate ss: setup WNS    -1.3 TNS       -1.6, hold WNS     9.7 TNS        0.0
   global-route estimate ff: setup WNS   244.1 TNS        0.0, hold WNS     8.1 TNS        0.0
   extracted ss: setup WNS     5.9 TNS        0.0, hold WNS   -16.0 TNS      -25.5
   extracted ff: setup WNS   259.4 TNS        0.0, hold WNS   -10.0 TNS      -12.6
   route_gap: setup, 300 worst extracted endpoints, global route minus extracted (ps): mean -12.2, median -8.4, 90% +2.2, 95% +5.6, 99% +7.7, max +10.6, min -39.7
   route_gap: hold, 300 worst extracted endpoints, global route minus extracted (ps): mean +3.4, median +2.9, 90% +6.5, 95% +7.3, 99% +21.0, max +50.6, min -1.5
   route_gap: hold u_forward.u_fwd_head.st01_alpha3[6]_reg/SI                   global route     9.7 extracted   -16.0
   route_gap: hold u_forward.u_fwd_head.st01_phi3[5]_reg/SI                     global route    11.6 extracted    -9.5
   route_gap: slew, 0 violations on the global-route estimate, 31 extracted, 0 of them also over the limit on the estimate
   route_gap: slew, global route over limit for the extracted violations: min 0.806, 10% 0.809, median 0.922
   route_gap: slew u_coef_bank.g58239/Y                                         global route  257.9 extracted  320.7 ps

The following table sums up the gap. A positive figure means that the
global routes read the endpoint better than extraction.

=============== ========== ========== ========== ========== ==============
Check           Median     90%        95%        99%        Worst
=============== ========== ========== ========== ========== ==============
Setup (SS)      -8.4 ps    +2.2 ps    +5.6 ps    +7.7 ps    +10.6 ps
Hold (SS, FF)   +2.9 ps    +6.5 ps    +7.3 ps    +21.0 ps   +50.6 ps
Slew (SS)       92%        81%        ..         ..         80.6%
=============== ========== ========== ========== ========== ==============

The slew row gives the global-route slew of the 31 extracted violations as
a share of the limit (median, 10th percentile and least). Setup on the
global routes is pessimistic for most of the worst endpoints. Hold is
optimistic by a few ps, except at two scan inputs of ``u_fwd_head``, whose
extracted hold (-16.0 and -9.5 ps at SS) is the whole hold miss that the
detailed route left. Why those two differ by 21 to 26 ps was not traced.

2 Margins of the repair on the global routes
============================================

flow/global_route.tcl keeps the setup margin at 5 ps and the hold margin at
9 ps. They lie at or above the 90th and near the 95th percentiles of
section 1, as the margins from run 06 did (4.0 and 8.7 ps at its 90th
percentile). The two scan-input outliers are left to the ECO, because a
hold margin of 21 ps or more would add delay cells on every endpoint within
that reach.

Slew had no margin, and not one of the 31 extracted violations was over the
limit on the global routes. ``repair_design`` now repairs to 80% of the
limit (``-slew_margin 20``), which takes in every one of them (the least
read 80.6%). On run 10's clock-tree database the stage gave:

.. code-block:: text

   global route before repair ss: setup WNS   -44.7 TNS    -1971.2, hold WNS     9.6 TNS        0.0
   global route before repair ff: setup WNS   250.4 TNS        0.0, hold WNS   -10.8 TNS      -14.8
   [INFO RSZ-0034] Found 118 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 157 buffers in 78 nets.
   [INFO RSZ-0051] Resized 61 instances: 21 up, 0 up match, 0 down, 40 VT
   [INFO RSZ-0032] Inserted 260 hold buffers.
   global route after repair ss: setup WNS    -0.3 TNS       -0.3, hold WNS     9.6 TNS        0.0
   global route after repair ff: setup WNS   245.4 TNS        0.0, hold WNS     8.7 TNS        0.0

Run 10's stage had found 2 slew violations and inserted 6 buffers in 3 nets,
and ended at the same -0.3 ps setup and +8.8 ps FF hold. The session
stopped after these lines, because its script was edited while it ran, so
this database was neither written nor routed in detail. How many slew pins
the detailed route leaves with the margin is therefore not measured.

3 The core reset net of run 10's round 1
========================================

Run 10's ``5_3_eco_round1`` and its extraction were read on the three
estimates. The net behind the new ``wire26819`` (``net26700``, 57 pins) and
the round's worst setup slack:

============================= ============== ============== ==============
Figure                        Placement      Global routes  Extracted
============================= ============== ============== ==============
``net26700`` wire capacitance 22.6 fF        20.6 fF        18.4 fF
Setup WNS at SS               -10.3 ps       -40.5 ps       -39.3 ps
Hold WNS at FF                +5.0 ps        +9.1 ps        +5.3 ps
============================= ============== ============== ==============

The placement estimate reads more wire capacitance on that net than the
extraction, so its 30 ps of optimism do not come from the load. The
extracted slew is 133 ps at the buffer's output and 340 ps at the input of
the next buffer, ``load_slew23523``, which points to the resistance of the
routed wire. The resistance itself was not compared net by net. The global
routes read the round within 1.2 ps in setup. Over the 1,515 nets of 16 or
more pins the placement estimate read 10,131 fF of wire, the global routes
10,880 fF and extraction 8,044 fF, so the global routes are no better on
capacitance alone.

4 ECO timed on global routes
============================

flow/eco.tcl now does the following in each round:

- The routed database is routed globally and estimated from those routes
  before the extraction is read over it. The resizer then estimates each
  net that it adds or changes from global routes, and every other net
  keeps its extraction.
- Hold and electrical repair run first. Setup is repaired with its 5 ps
  margin whenever the view after them is below that margin, also in a
  round that began with setup met.
- After legalization and the selection of nets to route again, the round
  routes globally for the guides, writes the global-route estimate of the
  nets without wires, and reads one SPEF per corner that holds the
  extraction of the kept nets and that estimate for the others. The
  timer drops the parasitics of every net that a SPEF leaves out, so the
  two could not be read one after the other. That is the repair view.
- After routing and extraction the round prints the view against the
  extraction (setup at SS, hold at FF, slew count) and writes
  ``5_3_eco_roundN.rpt`` with the endpoints that extraction reads more than
  5 ps worse, the nets of the worst such path with their view and
  extracted wire capacitance and why each was routed, and every extracted
  slew violation.

The estimate as written to SPEF reads up to about 10% less wire
capacitance than the one in memory (``net23826``: 41.5 fF in memory,
37.1 fF as read back, 29.3 fF extracted). The round checks that each net
routed again carries a nonzero wire capacitance in the view and prints the
largest difference. A first version that compared them exactly stopped with
``eco: 1393 nets routed again lost their global-route estimate when the
kept extraction was read``, and so did the version before it, which read a
SPEF without those nets over the estimate.

5 Test ECO on run 10's routed database
======================================

The test ran flow/eco.tcl in two rounds on a copy of run 10's
``5_2_route``, as flow/backend.mk calls it (``ECO_ROUND`` 1 and 2,
``ECO_ROUNDS=2``, ``THREADS=8``). The log lines of round 1:

.. code-block:: text

   eco round 1 before repair ss: setup WNS     5.9 TNS        0.0, hold WNS   -16.0 TNS      -25.5
   eco round 1 before repair ff: setup WNS   259.4 TNS        0.0, hold WNS   -10.0 TNS      -12.6
   eco round 1 before repair: 31 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   eco: setup 3.6 ps after hold and electrical repair, margin 5.0 ps
   [INFO RSZ-0059] Removed 1 buffers.
   eco repaired, before legalization ss: setup WNS     9.1 TNS        0.0, hold WNS    24.1 TNS        0.0
   eco repaired, before legalization ff: setup WNS   259.4 TNS        0.0, hold WNS    10.0 TNS        0.0
   eco: 215 instances added, resized or moved; 431 nets changed and 962 nets met at a cell edge routed again; 1515 signal nets without wires
   eco round 1 repair view: setup 5.9 ps (SS), hold 5.3 ps (FF), 18 slew violations
   eco: 0 DRC violations after routing 1515 nets in 21.5 min, session peak 27.9 GB
   eco round 1 extracted:   setup -1.1 ps (SS), hold 7.2 ps (FF), 21 slew violations

Round 1 began with setup met, and the setup repair ran because the view
after hold and electrical repair read 3.6 ps, below the margin. It added no
buffer to the core reset tree. The following table sets the rounds against
run 10's. Setup is at SS and hold at FF, in ps. The view of run 10 is the
resizer's own figure before legalization, and the view of the test ECO is the
one after legalization, on the guides that the router follows.

========================== ========= ========= ========= ========= ========= =========
Round                      View      Extracted View      Extracted View      Extracted
                           setup     setup     hold      hold      slew pins slew pins
========================== ========= ========= ========= ========= ========= =========
Run 10, round 1            +8.3      -39.3     +10.0     +5.3      ..        15
Run 10, round 2            +18.8     -13.2     +10.0     +5.2      ..        0
Test ECO, round 1          +5.9      -1.1      +5.3      +7.2      18        21
Test ECO, round 2          -1.1      -0.3      +9.0      +9.3      21        21
========================== ========= ========= ========= ========= ========= =========

The resizer's own figure after round 1's repair (+9.1 ps setup, +10.0 ps
FF hold) reads 3.2 and 4.7 ps better than the view after legalization.
Hold agrees with extraction within 1.9 ps. Setup differs by 7.1 ps, beyond
the aim of 5 ps, and ``5_3_eco_round1.rpt`` gives the cause:

.. code-block:: text

   Setup: 8 endpoints below 5.0 ps read more than 5.0 ps worse extracted
     u_est.u_lms.iteration_count[15]_reg/D                            view     5.9 extracted    -1.1
   Nets of the worst path (u_est.u_lms.iteration_count[15]_reg/D), wire capacitance in fF:
     net23405                                         view   19.2 extracted   19.5  kept
   Slew: 21 pins over the limit extracted, slew in ps
     clone26546/A                                             view  357.3 extracted  372.8  net net23405, kept
     load_slew23523/A                                         view  349.2 extracted  366.0  net net23405, kept

Every net of the worst path was kept, and all but a few read the same
capacitance in the view and extracted. The difference lies on one core
reset net of 57 pins that the round did not change. Its wire differs by
0.3 fF after the round, so the router changed it while it repaired
violations beside it, and the slew at its far loads rose by 14 to 21 ps.
All 21 extracted slew pins lie on that net. 18 of them were already over
the limit in the view, and ``repair_design`` did not repair them (it found
4 slew violations in all). Why it passes over that net was not traced.
The report as run printed the nets of each worst path once per corner
and called every unchanged net ``kept``. The committed script prints each
net once and marks a kept net whose capacitance moved by more than 1% as
changed by the router.

Round 2 began at -1.1 ps setup and repaired setup with its margin. The
resizer removed one buffer and read +8.1 ps, but the view after
legalization read -1.1 ps, the same as before the round:

.. code-block:: text

   eco: setup -2.1 ps after hold and electrical repair, margin 5.0 ps
   [INFO RSZ-0059] Removed 1 buffers.
   eco repaired, before legalization ss: setup WNS     8.1 TNS        0.0, hold WNS    24.0 TNS        0.0
   eco: 8 instances added, resized or moved; 16 nets changed and 824 nets met at a cell edge routed again; 958 signal nets without wires
   eco round 2 repair view: setup -1.1 ps (SS), hold 9.0 ps (FF), 21 slew violations
   eco: 0 DRC violations after routing 958 nets in 20.2 min, session peak 28.1 GB
   eco round 2 extracted:   setup -0.3 ps (SS), hold 9.3 ps (FF), 21 slew violations
   eco round 2: view and extraction agree within 5 ps (setup +0.8 ps, hold +0.3 ps, slew +0)

The setup repair of round 1 had also removed one buffer, and the resizer
read 3.2 ps more than that round's view. The resizer's own estimate of the
nets that it merges is therefore optimistic against the view, and a round
whose view misses after legalization goes to routing with that miss.

Round 2's view agreed with extraction within 0.8 ps in setup and 0.3 ps in
hold, with the same 21 slew pins on the same reset net, and its report
lists no endpoint beyond 5 ps. The test ECO thus ends at -0.3 ps setup
(TNS -0.3 ps), +9.3 ps FF hold and 21 slew pins, against run 10's -13.2 ps,
+5.2 ps and none. Setup and hold are better, and the slew pins are a miss
that run 10 did not have, because its round 1 split the same reset net.
The result has not been through sign-off.

6 Not run or not checked
========================

- No detailed route was made from a global-route stage with the slew
  margin, so its effect on the slew pins after detailed routing is not
  measured.
- The two scan-input hold outliers of section 1 were not traced.
- The margins rest on one routed database, and the RTL of the block changes
  the core reset tree before the next full run.
- The report changes of bc85cb7 and after (each path net once, a kept net marked
  when the router changed it, the wording of the agreement line) have not
  been run.
- ``repair_design`` in the ECO found 4 of the nets over the slew limit,
  and the 18 slew pins of round 1's view went to routing unrepaired. A round
  does not yet repair again when its view after legalization misses.
- The round's figures and report read nets by the names of the database in
  hand and depend on no name of run 10.
