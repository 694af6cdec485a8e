.. ===========================================================================
.. 09_views.rst  Hand-off views of runs 06, 10 and 12
.. ===========================================================================

========================================================
Hand-off views of runs 06, 10 and 12 and their read-back
========================================================

The hand-off views were built from run 06's final database (``6_final.odb``,
``.def``, ``.v``, ``.spef`` and ``.gds``, commit 949632f) with the flow of
commit af6e705, copied into a build folder of their own, and read back in
the tools that use them. Run 06 is not signed off (README), and neither are
these views. Run 10, the closing run, rebuilt them from its own database
and read them back (section 6). The timing models were then fitted to the
block's sign-off timing and rebuilt on run 10's database (section 7), which
replaces the model margins of sections 3 and 6.3. Run 12, the closing run of
commit 23ffb13, built and read back its views with that flow (section 8).

1 Commands and results
======================

The commands were run with ``THREADS=2`` and ``FLOW_OUT`` on the copy:
``make views``, ``make views-check`` and ``make views-check-test``.
``make views`` took 5 minutes and ``make views-check`` 4 min 35 s. Every session stayed under 2.4 GB (the two-corner
constraint session); a model session took about 1.4 GB and a flat timing
session in ``sta`` about 1.0 GB. All three targets ended with exit status 0.

The views are listed below with the tool that read each of them back.

===================================== ============================================= =================================
View                                  Content                                       Read back in
===================================== ============================================= =================================
``hrpd.gds``                          flow/gds.py stream of the final DEF           KLayout (scripts/gds_readback.py)
``hrpd.lef``                          ``write_abstract_lef -bloat_occupied_layers`` OpenROAD, one-instance wrapper
``hrpd_func_ss.lib``                  ``write_timing_model``, func at SS            OpenROAD, wrapper
``hrpd_func_ff.lib``                  ``write_timing_model``, func at FF            OpenROAD, wrapper
``hrpd_shift_ss.lib``                 ``write_timing_model``, shift at SS           OpenROAD, wrapper
``hrpd.v``                            netlist without taps and fill                 OpenSTA, flat timing
``hrpd_physical.v``                   netlist with taps, fill and supply pins       not read back
``hrpd_ss.spef``, ``hrpd_ff.spef``    extraction of flow/finish.tcl                 OpenSTA, flat timing
``hrpd_func.sdc``, ``hrpd_shift.sdc`` resolved constraints of each mode             OpenSTA, flat timing
``hrpd_*.clocks``                     mean and reference-register clock arrivals    OpenROAD, wrapper
===================================== ============================================= =================================

2 What each tool gave
=====================

GDS
---

KLayout reads one top cell ``hrpd`` spanning 0 to 245.700 by 0 to
123.930 um, with 180 cells. ``fakeram_256x64`` is placed 8 times and is an
empty cell, without shapes, a box or children, because the kit has no SRAM
layout. Every other cell has a layout.

.. code-block:: text

   gds_readback: fakeram_256x64 placed 8 times, an empty cell, without shapes, box or children
   gds_readback: 180 cells, 1336607 instances under hrpd

LEF
---

``write_abstract_lef -bloat_occupied_layers`` gives the 210 signal pins at
the outline and the two supply pins as 12 M9 rectangles each, as expected.
It also gives an obstruction of the whole outline on every layer that the
block uses: M1 to M9, and the implant layers LVTN, LVTP, SLVTN and SLVTP. The
M9 obstruction covered the supply pins, and M9 holds nothing else, so
flow/views.tcl drops it. The M8 obstruction stays, since M8 carries the
block's horizontal straps. The tool writes no antenna figures, no site and
``USE SIGNAL`` for the clock pins.

The wrapper check found every pin on the layer of its edge. The signal pins
are 0.084 by 0.024 um, except ``clk`` and ``rst_n``, which are 1.0 um long.

=========== ====== ========================================== =========
Edge        Layer  Pins                                       Count
=========== ====== ========================================== =========
west        M4     ``s_axis_tdata``, ``s_axis_tvalid``        33
east        M4     ``pa_code``, ``pa_phase``, ``pa_valid``    97
north       M5     ring, clocks, resets, test and scan ports  56
south       M5     ``fb_i``, ``fb_q``                         24
=========== ====== ========================================== =========

Liberty
-------

Each model was written in a session with one corner and the resolved SDC
without its ``set_driving_cell`` lines. In a trial pair of models at SS
written with and without the drivers, the one with them was 22 to 24 ps later on
the clock tree arcs and 26 ps later on ``pa_valid``. In the wrapper, the pins
of the LEF and of each model agree (212 each, supplies included).

Three properties of the tool's model decide what it can stand in for:

- It carries no derate. A model written at SS with both derates set to 1.0
  was identical to the committed one (``pa_valid`` rising 408.4 ps at
  1.44 fF in both), and its arcs match flat timing without derates
  (section 3).
- Each arc has one table, used for setup and hold alike, so the
  clock-to-output delay of a hold check is the late one.
- The reset ports' 1 ns bound, which ignores clock latency, becomes a setup
  arc against the clock pin.

The supplies appear as plain input pins, without ``pg_pin`` groups, and the
constraint arcs are scalars, taken at an ideal input edge.

SDC
---

``write_sdc`` from a session with both corners and both SPEF files loaded
resolves ``at_mean_arrival`` to a ``-reference_pin`` on a register near the
mean at SS and FF (``u_est.u_track.ratio_track.stored_numerator[1][1]_reg/CLK``
for ``clk`` in func). Both files read in OpenSTA against ``hrpd.v`` and the
SPEF without the sign-off installation's ``at_mean_arrival``. ``check_setup`` reports the two reset ports
without an input delay and their four synchronizer first stages as
unconstrained, which is the constraint as written: they are bounded by
``set_max_delay -ignore_clock_latency`` and carry no clock. The 745
unannotated drivers are outputs without a load (645 ``clkload`` cells, 96
unused SRAM read bits and ``s_axis_tdata[31:28]``).

The flat port slacks from the hand-off files match sign-off's own report of
run 06 within 2.0 ps on every output port group (``pa_code`` setup 333.1
against 331.3 ps at SS, ``ring_out_data`` hold 9.4 against 9.4 ps at FF).

3 Comparison of the wrapper with flat timing
============================================

The wrapper is a top with one ``hrpd`` instance and every port brought out
(scripts/views_wrapper.tcl). Its SDC is the hand-off SDC with each port
delay moved from the reference register to the ``hrpd`` clock pin: a
``-max`` delay by the register's late arrival and a ``-min`` delay by its
early arrival, both measured from an ideal edge at the pin. The clock ports
have no driving cell and no derate is applied, as in the model's session.
The data ports keep their ``BUFx4`` driver and 5 fF load.

Each view is timed three ways at each port, as the worst setup and hold
slack of the paths that start or end there:

- at the wrapper, through the LEF and the model,
- flat with the wrapper's constraints (``nominal``), which is the model's
  own reference,
- flat with the hand-off SDC, which is how sign-off times the block.

The project check (``make views-check``) requires the wrapper to match the
nominal flat slack within 5 ps. Output hold and the reset ports are reported
but not judged, for the reasons of section 2. The results are given below
as the range of wrapper less flat slack over each interface's ports.

============== ===== ============== ============== ============== ======
Interface      Check func SS        func FF        shift SS       Judged
============== ===== ============== ============== ============== ======
``s_axis_*``   setup +2.1 to +3.6   +1.1 to +1.6   +2.1 to +3.6   yes
``s_axis_*``   hold  -3.3 to -1.6   -1.5 to -0.8   -3.3 to -1.6   yes
``fb_*``       setup +2.1 to +2.3   +1.1 to +1.2   no path        yes
``fb_*``       hold  -2.7 to -2.4   -1.0 to -0.8   no path        yes
``ring_in_*``  setup +2.2 to +3.1   +1.1 to +1.3   +2.2 to +3.1   yes
``ring_in_*``  hold  -2.6 to -2.4   -1.1 to -0.9   -2.6 to -2.4   yes
``scan_in``    setup +2.1 to +2.2   +1.1 to +1.2   +2.1 to +2.2   yes
``scan_in``    hold  -2.6 to -1.6   -1.1 to -0.8   -2.6 to -1.6   yes
``pa_*``       setup +0.2 to +0.6   +0.2 to +0.6   +0.2 to +0.6   yes
``ring_out_*`` setup +0.2 to +0.5   +0.3 to +0.5   +0.2 to +0.5   yes
``scan_out``   setup +0.2 to +0.5   +0.2 to +0.5   +0.2 to +0.5   yes
``pa_*``       hold  +16.2 to +19.5 +8.5 to +10.2  +16.2 to +19.5 no
``ring_out_*`` hold  +22.3 to +24.8 +11.5 to +12.8 +22.3 to +24.8 no
``scan_out``   hold  +14.4 to +22.3 +7.7 to +11.6  +14.4 to +22.3 no
``rst_n``      setup +138.6         +97.5          +288.4         no
``ring_rst_n`` setup +152.9         +106.5         +288.5         no
============== ===== ============== ============== ============== ======

Every judged slack matched within 3.6 ps, which the scalar input
constraints explain. The wrapper's hold slack at the outputs is 8 to 25 ps
better than flat, because the model uses the late clock-to-output delay for
hold too. At the reset ports the model is better by about the clock
insertion, because it keeps the bound but not its exclusion of latency.

Against sign-off's way of timing the block (hand-off SDC with derates and
port drivers, flat), the wrapper read every port optimistic, because the
model has no derate. The gap at the worst port of each interface is given
below.

================== ============= ============= ============= =============
Interface          Setup SS      Hold SS       Setup FF      Hold FF
================== ============= ============= ============= =============
``s_axis_*``       43.1          27.8          24.2          16.2
``fb_*``           31.0          24.6          17.1          14.5
``pa_*``           26.2          39.2          15.5          22.1
``ring_in_*``      55.8          23.2          30.4          14.1
``ring_out_*``     21.3          42.7          12.4          23.6
``scan_in``        29.1          27.1          16.1          15.9
``scan_out``       28.4          43.9          17.1          24.3
================== ============= ============= ============= =============

At SS the worst flat slacks are 15.9 ps setup (``s_axis_tdata[4]``) and
30.1 ps hold (``scan_in[7]``), where the wrapper reads 59.0 and 52.2 ps. At
FF the worst flat hold is 9.4 ps (``ring_out_data[7]``), where the wrapper
reads 33.0 ps. doc/integration.rst gives these margins to the integrator.

4 The comparison on a bad view
==============================

``make views-check-test`` adds 50 ps to both delay tables of the
``pa_valid`` clock-to-output arc in a copy of ``hrpd_func_ss.lib``, times
the wrapper with it and compares with the nominal flat slacks. The
comparison failed, as it must:

.. code-block:: text

   pa_valid         output setup     1      420.7     -49.7     -49.7  yes
   compare_port_slack: pa_valid setup differs by -49.7 ps (371.0 against 420.7)
   compare_port_slack: FAIL, 1 differences
   test_views_check: PASS, the comparison failed on pa_valid as it must

5 Not checked, and weaknesses
=============================

- The model is not a sign-off view of the ports. Without derates it reads
  port slacks up to 56 ps optimistic at SS (section 3), and its hold at the
  outputs and its reset-port arcs are not judged by the check.
- In shift mode OpenSTA passes no clock edge through a clock gate whose test
  enable is held at 1. With the kit's clock-gate view, 4,099 of the 8,265
  register clock pins get no rising arrival under ``hrpd_shift.sdc`` (none
  under ``hrpd_func.sdc``), so the flat timing and the shift model both leave
  those registers out. Sign-off times them. The feedback ports, whose
  register is behind the capture gate, have no timed path in shift mode on
  either side.
- ``hrpd_ss.spef`` and ``hrpd_ff.spef`` are the same extraction, because the
  kit has one set of rules.
- No model was written at TT, and no model for shift at FF.
- ``hrpd_physical.v`` was not read back.
- The LEF has no antenna figures, so a router at the top cannot judge the
  antenna ratio of nets that enter the block.
- The SRAM cells in the GDS are empty. The chip's GDS merge must supply the
  macro layout.
- The views are of run 06, which misses setup by 3.8 ps on one endpoint and
  has four pins over the slew limit at SS.

6 Views of run 10
=================

6.1 Build
---------

Run 10 is the closing ``make signoff`` of commit 570b5b4, run in a clean
clone with ``THREADS=8``. After the sign-off run and the project checks it
ran ``make views`` and ``make views-check`` on its own final database
(``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``). Both targets
ended without error, and the verdict of the loop names only the sign-off run:

.. code-block:: text

   views-check: every view read back and matched flat timing
   signoff: failed: signoff-full

``make views`` wrote the same 14 files as in run 06 (section 1), between
08:09 and 08:13 by their file times, and ``make views-check`` ended at 08:16.
The memory of the sessions was not recorded. Run 10 is not signed off, and
neither are its views: setup at SS misses by up to 13.2 ps on 12 of 17,467
endpoints, all inside the block, and no port path fails.

6.2 What each tool gave
-----------------------

KLayout read one top cell ``hrpd`` spanning 0 to 245.700 by 0 to 123.930 um,
with 177 cells (180 in run 06). The SRAM cell is again empty.

.. code-block:: text

   gds_readback: fakeram_256x64 placed 8 times, an empty cell, without shapes, box or children
   gds_readback: 177 cells, 1334950 instances under hrpd
   gds_readback: PASS

Each of the three wrappers found the 212 pins of the LEF and of its model in
agreement, and every pin on the layer of its edge, with the edge counts of
run 06. The east pins lie 0.288 um further north than in run 06
(``pa_code[0]`` at y = 80.496 against 80.208 um), and every other pin is
unchanged. The obstructions, the 12 M9 rectangles of each supply pin, the
missing antenna figures and ``USE SIGNAL`` on the clock pins are as in
run 06.

The models were written as in run 06. Their clock arrivals are given below,
from ``hrpd_*.clocks``.

===== ====== ============ ========= ========================================= ================
Mode  Corner Clock        Mean (ps) Reference register                        Early, late (ps)
===== ====== ============ ========= ========================================= ================
func  SS     ``clk``      292.2     ``u_est.u_capture.pack[0].data[24]_reg``  271.1, 313.9
func  SS     ``ring_clk`` 145.0     ``u_ring_regs.trim_read[77]_reg``         133.6, 156.5
func  FF     ``clk``      186.2     ``u_est.u_capture.pack[0].data[24]_reg``  173.4, 200.3
func  FF     ``ring_clk`` 102.4     ``u_ring_regs.trim_read[77]_reg``         94.5, 110.5
shift SS     ``clk``      297.4     ``u_coef_bank.is_phi5_reg_clone``         276.2, 318.5
shift SS     ``ring_clk`` 145.0     ``u_ring_regs.trim_read[77]_reg``         133.6, 156.5
===== ====== ============ ========= ========================================= ================

The session that wrote the func model at SS reports a worst setup slack of
-7.9 ps, without derates. The model holds only port arcs, and that figure
was not traced further.

Both SDC files read in OpenSTA against ``hrpd.v`` and the SPEF. The 695
unannotated drivers are again outputs without a load (595 ``clkload`` cells,
96 unused SRAM read bits and ``s_axis_tdata[31:28]``). In func mode the two
reset ports have no input delay and four endpoints, the synchronizer first
stages, are unconstrained, as in run 06. In shift mode 7,963 endpoints are
unconstrained (7,864 in run 06). They were not sorted by cause, and the
clock gates of section 5 are the likely one.

Flat timing with the hand-off files reproduces sign-off. The table below
sets every setup and hold slack that the sign-off report of run 10 gives in
func mode at SS and FF against the flat slack at the same place, in ps.

=================== ======================== ======== =====
Sign-off item       Place                    Sign-off Flat
=================== ======================== ======== =====
setup, func SS      internal, worst          -13.2    -13.2
output setup, SS    ``pa_code[39]``          334.0    332.8
output hold, SS     ``scan_out[7]``          91.7     91.0
hold, func SS       ``s_axis_tdata[0]``      19.9     20.5
setup, func FF      ``s_axis_tdata[2]``      263.2    263.4
output setup, FF    ``pa_code[39]``          427.7    427.6
output hold, FF     ``ring_out_data[2]``     12.3     12.2
hold, func FF       internal, worst          5.2      5.2
=================== ======================== ======== =====

Every port figure agrees within 1.2 ps (2.0 ps in run 06).

6.3 Comparison with flat timing
-------------------------------

The wrapper was timed against the nominal flat slack as in section 3. The
results are given below as the range of wrapper less flat slack over each
interface's ports, in ps.

============== ===== ============== ============== ============== ======
Interface      Check func SS        func FF        shift SS       Judged
============== ===== ============== ============== ============== ======
``s_axis_*``   setup +2.1 to +3.6   +1.1 to +1.7   +2.1 to +3.6   yes
``s_axis_*``   hold  -3.2 to -1.6   -1.3 to -0.8   -3.2 to -1.6   yes
``fb_*``       setup +2.1 to +2.3   +1.1 to +1.2   no path        yes
``fb_*``       hold  -2.6 to -2.4   -0.9 to -0.8   no path        yes
``ring_in_*``  setup +2.1 to +2.3   +1.1 to +1.3   +2.1 to +2.3   yes
``ring_in_*``  hold  -2.6 to -2.4   -1.1 to -1.0   -2.6 to -2.4   yes
``scan_in``    setup +2.1 to +2.3   +1.1 to +1.2   +2.1 to +2.3   yes
``scan_in``    hold  -2.6 to -1.6   -1.1 to -0.8   -2.6 to -1.6   yes
``pa_*``       setup +0.2 to +0.7   +0.2 to +0.6   +0.2 to +0.7   yes
``ring_out_*`` setup +0.2 to +0.3   +0.2 to +0.4   +0.2 to +0.3   yes
``scan_out``   setup +0.1 to +0.5   +0.2 to +0.5   +0.1 to +0.5   yes
``pa_*``       hold  +16.0 to +19.9 +8.4 to +10.3  +16.0 to +19.9 no
``ring_out_*`` hold  +22.2 to +24.6 +11.5 to +12.6 +22.2 to +24.6 no
``scan_out``   hold  +13.3 to +26.8 +7.1 to +13.6  +13.3 to +26.8 no
``rst_n``      setup +143.3         +100.9         +297.2         no
``ring_rst_n`` setup +147.1         +103.8         +219.9         no
============== ===== ============== ============== ============== ======

Every judged slack matched within 3.6 ps, the same bound as in run 06, and
each of the three comparisons ended with
``compare_port_slack: PASS, every judged slack within 5 ps``. The output hold
excess widened from 7.7 to 24.8 ps in run 06 to 7.1 to 26.8 ps.

Against sign-off's way of timing the block, the wrapper again read every port
optimistic. The largest gap over each interface's ports in func mode is
given below in ps.

================== ============= ============= ============= =============
Interface          Setup SS      Hold SS       Setup FF      Hold FF
================== ============= ============= ============= =============
``s_axis_*``       43.0          27.5          23.8          15.7
``fb_*``           25.6          20.5          14.0          12.2
``pa_*``           25.5          39.9          15.0          22.3
``ring_in_*``      52.2          23.7          28.5          13.8
``ring_out_*``     21.5          42.7          12.5          23.7
``scan_in``        29.4          26.6          15.9          15.6
``scan_out``       28.0          50.4          17.1          27.5
================== ============= ============= ============= =============

In shift mode at SS the gaps are at most 1.3 ps larger (44.3 ps setup at
``s_axis_*``, 51.4 ps hold at ``scan_out``). The main figures of the two runs
are set side by side below.

===================================================== ================== ==================
Figure                                                Run 06             Run 10
===================================================== ================== ==================
Largest judged wrapper less nominal (ps)              3.6                3.6
Largest gap to sign-off timing at a data port (ps)    55.8               52.2
Worst flat setup at a port, SS (ps)                   15.9, wrapper 59.0 30.3, wrapper 72.4
Worst flat hold at a port, SS (ps)                    30.1, wrapper 52.2 20.5, wrapper 43.9
Worst flat hold at a port, FF (ps)                    9.4, wrapper 33.0  6.5, wrapper 20.4
Cells in the GDS                                      180                177
===================================================== ================== ==================

In run 10 the worst flat port slacks are all on the west stream
(``s_axis_tdata[5]`` for setup at SS, ``s_axis_tdata[0]`` for hold at both
corners). doc/integration.rst gives run 10's margins to the integrator.

6.4 The comparison on a bad view
--------------------------------

``make signoff`` does not run ``make views-check-test``. The test was run by
hand on run 10's views with ``VIEWS_OUT`` on them and ``VIEWS_CHECK_OUT`` in
a build folder of its own, holding a copy of run 10's nominal func SS
slacks. The comparison failed, as it must:

.. code-block:: text

   pa_valid         output setup     1      413.5     -49.5     -49.5  yes
   compare_port_slack: pa_valid setup differs by -49.5 ps (364.0 against 413.5)
   compare_port_slack: FAIL, 1 differences
   test_views_check: PASS, the comparison failed on pa_valid as it must

6.5 Not checked, and weaknesses
-------------------------------

- Every item of section 5 holds for run 10's views, except the last.
- The count of register clock pins without an arrival in shift mode was not
  made again on run 10's views. Their flat shift timing leaves 7,963
  endpoints unconstrained.
- The time and memory of each session were not recorded in run 10.
- The views are of run 10, which misses setup by up to 13.2 ps on 12
  internal endpoints at SS. No port path fails.

7 Timing models fitted to sign-off timing
=========================================

7.1 Cause
---------

The models of runs 06 and 10 read every port optimistic against the
block's own flat timing, by up to 52.2 ps in run 10 (section 6.3), and
output hold further by the late clock-to-output delay. ``write_timing_model``
drops the SDC's 5% derates (section 2) and writes one table for each
clock-to-output arc. Chip timing with those models could pass a port that
fails.

7.2 Fix
-------

``make views`` now measures each view's arcs before it writes the models.
After ``flow/views_model.tcl`` has written the tool's model into
``views_model/`` of the build folder, two sessions give the worst slack of
every arc, by port, clock, data transition and side: flat timing of
``hrpd.v`` and the SPEF with the hand-off SDC in OpenSTA, and the wrapper on
the tool's model in OpenROAD (808 arcs in func, 712 in shift).
``flow/views_model_correct.tcl`` then writes two models from the
difference, and each says in its header that it is generated and by that
script.

- A setup or hold constraint moves by the difference, which makes it meet
  flat timing at the wrapper.
- A clock-to-output table is scaled by the derate of its side (1.05 in the
  late model, 0.95 in the early one) about the delay that the wrapper read
  at the 5 fF port load, and moved to meet flat timing there. The early
  model (``hrpd_MODE_CORNER_min.lib``) is read as the minimum library and
  times hold, and the late one (``hrpd_MODE_CORNER.lib``) times setup.
- The clock-tree arcs are left as the tool wrote them.

In shift mode the flat reset bound reaches registers that get no clock
arrival in OpenSTA (section 5), so it has no arc of its own in the model.
Where such a path is the port's worst, it is given to that port's tightest
arc of the same transition and side, which was the ``clk`` arc in every
case:

.. code-block:: text

   views_model_correct: unclocked flat path given to the arc of ring_rst_n rise max from clk, 9240.3 ps
   views_model_correct: unclocked flat path given to the arc of ring_rst_n fall max from clk, 9208.4 ps
   views_model_correct: unclocked flat path given to the arc of rst_n fall max from clk, 9000.9 ps

The first run of the new check, before this rule, failed on exactly that
port:

.. code-block:: text

   compare_port_slack: ring_rst_n setup reads 75.2 ps optimistic (9283.6 against 9208.4)
   compare_port_slack: FAIL, 1 differences

``make views-check`` no longer compares with flat timing without derates.
It reads each model pair in the wrapper and fails where a port's setup or
hold slack lies more than 1 ps above or below flat timing with the hand-off
SDC. Output hold and the reset ports, which the earlier check left out,
are judged as well.

7.3 Results
-----------

``make views``, ``make views-check`` and ``make views-check-test`` were run
on run 10's final database, copied into a build folder of its own, with
the flow of commit 95d774e and ``THREADS=3``. All three ended with exit
status 0, and each of the three comparisons ended with
``compare_port_slack: PASS, no slack more than 1 ps optimistic or 1 ps
pessimistic``. The table below gives, for each interface, the largest
amount in ps by which the model read a port's slack above flat timing
before the change (the tool's model, from the arc tables) and after it
(the model pair in ``make views-check``), over setup and hold.

============================ ====== ======= ====== ======= ======= ========
Interface                    func SS        func FF        shift SS
---------------------------- -------------- -------------- ----------------
\                            Before After   Before After   Before  After
============================ ====== ======= ====== ======= ======= ========
West stream (``s_axis_*``)   43.0   0.0     23.9   0.0     44.3    0.0
East PA drivers (``pa_*``)   39.9   0.0     22.4   0.0     40.9    0.0
South feedback (``fb_*``)    25.6   0.0     14.0   0.0     no path no path
North ring (``ring_*``)      52.2   0.0     28.6   0.0     52.2    0.0
Test (``scan_*``)            50.4   0.0     27.5   0.0     51.5    0.0
Resets                       149.3  0.0     104.9  0.0     343.9   0.0
============================ ====== ======= ====== ======= ======= ========

The largest pessimism, the amount by which a model pair reads a port's
slack below flat timing, was 0.0 ps on every interface of every view, at
the 0.1 ps resolution of the port tables. At the finer resolution of the
arc tables, the wrapper on the model pair met flat timing within 0.001 ps
on every arc, except the three reset arcs of shift mode that carry an
unclocked path. Those read 8.4 to 82.9 ps below their own clocked paths but
exactly the port's worst flat slack. The before figures agree within
0.1 ps with the gaps of section 6.3 at SS and FF.

The comparison on bad models (``make views-check-test``) moves one arc of
the func SS pair and times the wrapper with it. It failed on all three, as
it must:

.. code-block:: text

   compare_port_slack: pa_valid setup reads 5.0 ps optimistic (396.2 against 391.2)
   test_views_check: early_pa_valid.lib failed on pa_valid as it must
   compare_port_slack: s_axis_tdata[0] hold reads 5.0 ps optimistic (25.5 against 20.5)
   test_views_check: early_hold_tdata0.lib failed on s_axis_tdata[0] as it must
   compare_port_slack: pa_valid setup reads 5.0 ps pessimistic (386.2 against 391.2)
   test_views_check: late_pa_valid.lib failed on pa_valid as it must
   test_views_check: PASS, the comparison failed on every bad model

The times on this machine with ``THREADS=3`` are given below. The wrapper
sessions take under a second each, and the flat sessions take most of the
added time, 70 to 80 s each.

======================== ====== =====
Target                   Before After
======================== ====== =====
``make views``           227 s  488 s
``make views-check``     195 s  106 s
Both                     422 s  594 s
======================== ====== =====

The change adds about 3 minutes to ``make signoff`` at ``THREADS=3``. The
before figures are the sum of the sessions of the earlier ``make views`` and
a run of the earlier ``make views-check`` on run 10's own views. Every
session stayed under 2.7 GB.

7.4 Not checked, and weaknesses
-------------------------------

- The bound holds at the hand-off SDC's ``BUFx4`` drivers and 5 fF loads,
  where the correction meets flat timing by construction, so the check
  mainly shows that the models were written and read back as fitted. In a
  trial with 20 fF on every output, on a copy of the func SDC, the func SS
  pair read output setup up to 1.7 ps optimistic and output hold up to
  1.3 ps pessimistic. Other drivers at the inputs were not tried.
- The clock-tree arcs carry no derate, and the top must not derate the
  ``hrpd`` cell again.
- The reset arcs are fitted to the latency-free bound and are wrong for a
  clocked input delay on the reset ports.
- The correction takes the derates from the hand-off SDC's global
  ``set_timing_derate`` lines and fails without them. The scaling of the
  clock-to-output tables uses the global derate, which is right because no
  port path passes through an SRAM, whose derate is 10%.
- The generator stops on an arc type other than setup, hold, rising-edge
  and clock-tree arcs, so a falling-edge port register would need work.
- Run 10's views were not built again with this flow. Run 12's views were
  (section 8).

8 Views of run 12
=================

8.1 Build
---------

Run 12 is the closing ``make signoff THREADS=12`` of commit 23ffb13 in a
clean clone, whose flow holds the fitted models of section 7. After the
sign-off run and the other project checks it ran ``make views`` and
``make views-check`` on its own final database. Both targets ended without
error, and ``make signoff`` ended on the sign-off verdict:

.. code-block:: text

   gds_readback: PASS
   views-check: every view read back and matched flat timing
   signoff: every project check passed
   SIGNOFF PASS hrpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

By the times of its logs, ``make views`` took 471 s (20:27:46 to 20:35:37)
and ``make views-check`` 109 s (to 20:37:26), both at ``THREADS=12`` on a
machine shared with other runs. The memory of the sessions was not recorded.

8.2 What each tool gave
-----------------------

KLayout read one top cell ``hrpd`` spanning 0 to 245.700 by 0 to 123.930 um,
with 183 cells (177 in run 10) and 1,335,745 instances. The SRAM cell is
again empty. ``hrpd.lef`` is the same file, byte for byte, as run 10's, so
every pin, supply strap and obstruction is unchanged. Each of the three
wrappers found the 212 pins of the LEF and of both models in agreement.
``hrpd.v`` holds 113 ``TIELOx1`` cells, as in run 10.

The clock arrivals of the views are given below, from ``hrpd_*.clocks``.

===== ====== ============ ========= ============================================== ================
Mode  Corner Clock        Mean (ps) Reference register                             Early, late (ps)
===== ====== ============ ========= ============================================== ================
func  SS     ``clk``      295.5     ``u_est.u_track.ratio_track.product[28]_reg``  273.2, 319.3
func  SS     ``ring_clk`` 142.8     ``u_ring_regs.trim_read[14]_reg``              131.5, 153.8
func  FF     ``clk``      189.4     ``u_est.u_track.ratio_track.product[28]_reg``  175.7, 204.0
func  FF     ``ring_clk`` 100.6     ``u_ring_regs.trim_read[14]_reg``              93.0, 108.7
shift SS     ``clk``      301.8     ``u_forward.u_phase_project.st16_y3[15]_reg``  280.7, 322.9
shift SS     ``ring_clk`` 142.8     ``u_ring_regs.trim_read[14]_reg``              131.5, 153.8
===== ====== ============ ========= ============================================== ================

Both SDC files read in OpenSTA against ``hrpd.v`` and the SPEF, with 692
unannotated drivers (695 in run 10). In func mode the two reset ports have
no input delay and the four synchronizer first stages are unconstrained, as
before. In shift mode 7,950 endpoints are unconstrained (7,963 in run 10).
They were not sorted by cause.

Flat timing with the hand-off files reproduces the internal figures of
sign-off exactly. The table below sets every setup and hold slack that the
sign-off report of run 12 gives in func mode at SS and FF against the flat
slack at the same place, in ps.

=================== ======================== ======== =====
Sign-off item       Place                    Sign-off Flat
=================== ======================== ======== =====
setup, func SS      internal, worst          5.0      5.0
output setup, SS    ``pa_code[79]``          316.0    318.8
output hold, SS     ``scan_out[7]``          90.2     92.9
hold, func SS       internal, worst          15.8     15.8
setup, func FF      ``s_axis_tdata[3]``      275.2    275.3
output setup, FF    ``pa_code[79]``          419.4    419.4
output hold, FF     ``ring_out_data[5]``     12.3     12.7
hold, func FF       internal, worst          8.2      8.2
=================== ======================== ======== =====

At FF every port figure agrees within 0.4 ps. At SS both output paths read
2.7 to 2.8 ps more slack flat than in sign-off, where run 10 read 0.7 to
1.2 ps less. The hand-off SDC counts the output budgets from the reference
register, and sign-off from the mean arrival. The difference was not traced
further. In shift mode sign-off gives 90.2 ps output hold at
``scan_out[7]``, where flat timing reads 84.3 ps, and the shift reference
register's early arrival is 7.5 ps later than the func one's.

8.3 Models against flat timing
------------------------------

Each of the three comparisons ended with ``compare_port_slack: PASS, no
slack more than 1 ps optimistic or 1 ps pessimistic``. The table below gives,
for each interface, the largest amount in ps by which a model read a port's
slack above flat timing, for the tool's model (from the arc tables of
``views_model_correct``) and for the fitted model pair (from the port tables
of ``make views-check``), over setup and hold.

============================ ====== ======= ====== ======= ======= ========
Interface                    func SS        func FF        shift SS
---------------------------- -------------- -------------- ----------------
\                            Tool   Fitted  Tool   Fitted  Tool    Fitted
============================ ====== ======= ====== ======= ======= ========
West stream (``s_axis_*``)   42.9   0.0     23.7   0.0     44.3    0.0
East PA drivers (``pa_*``)   39.6   0.0     22.5   0.1     40.7    0.0
South feedback (``fb_*``)    25.8   0.0     14.1   0.0     no path no path
North ring (``ring_*``)      55.0   0.0     29.7   0.0     55.0    0.0
Test (``scan_*``)            52.7   0.0     28.8   0.0     52.7    0.0
Resets                       309.3  0.0     196.4  0.0     503.9   0.0
============================ ====== ======= ====== ======= ======= ========

The 0.1 ps is the setup of ``pa_code[39]`` at FF, at the 0.1 ps resolution of
the port tables. No port read slack below flat timing. The arc-level
agreement of section 7.3 was not measured again on run 12. The unclocked
flat reset paths were given to these arcs:

.. code-block:: text

   views_model_correct: unclocked flat path given to the arc of rst_n fall max from ring_clk, 887.4 ps
   views_model_correct: unclocked flat path given to the arc of rst_n fall max from ring_clk, 938.4 ps
   views_model_correct: unclocked flat path given to the arc of ring_rst_n rise max from ring_clk, 9141.2 ps
   views_model_correct: unclocked flat path given to the arc of ring_rst_n fall max from clk, 9095.5 ps

The first two are the func models at SS and FF, which in run 10 carried
none, and the last two the shift model, where run 10's three went to
``clk`` arcs.

8.4 The comparison on bad models
--------------------------------

``make signoff`` does not run ``make views-check-test``. Its recipe only
reads the views and the flat port table of the build folder, so it was run
afterwards on run 12's build folder with ``FLOW_OUT`` set to it and
``THREADS=3``, and took 2 s. It failed on all three bad models, as it must:

.. code-block:: text

   compare_port_slack: pa_valid setup reads 5.0 ps optimistic (390.1 against 385.1)
   test_views_check: early_pa_valid.lib failed on pa_valid as it must
   compare_port_slack: s_axis_tdata[0] hold reads 5.0 ps optimistic (33.3 against 28.3)
   test_views_check: early_hold_tdata0.lib failed on s_axis_tdata[0] as it must
   compare_port_slack: pa_valid setup reads 5.0 ps pessimistic (380.1 against 385.1)
   test_views_check: late_pa_valid.lib failed on pa_valid as it must
   test_views_check: PASS, the comparison failed on every bad model

8.5 Not checked, and weaknesses
-------------------------------

- Every item of section 7.4 holds for run 12's views, except the last. The
  20 fF output trial was not repeated.
- The offset of the SS output paths against sign-off (section 8.2) is
  traced in section 9, on run 14p.
- The count of register clock pins without an arrival in shift mode was not
  made again, and ``hrpd_physical.v`` was not read back.
- No model was written at TT, and no model for shift at FF.
- The memory of the sessions was not recorded.

9 Reference registers of the hand-off SDC
=========================================

flow/views.tcl writes each mode's SDC in one session with SS and FF loaded.
``at_mean_arrival`` then picks the register nearest the mean at both
corners together, while sign-off times each corner in a session of its own
and picks the register nearest that corner's mean. The two can differ, and
an output budget then counts from another clock arrival. The references on
run 14p's database are given below (``effective.sdc`` of sign-off against
``hrpd_*.sdc`` of the views).

========= ================================================ ==========================================================
Mode      Hand-off SDC (both corners in one session)        Sign-off (one corner a session)
========= ================================================ ==========================================================
func SS   ``u_forward.u_angle5.st08_direction[5]_reg``      ``u_coef_bank.is_settle_reg``
func FF   ``u_forward.u_angle5.st08_direction[5]_reg``      ``u_forward.u_code_out.st17_code[42]_reg``
shift SS  ``u_forward.u_rotator3.st14_y[2]_reg``            ``u_coef_bank.is_settle_reg``
========= ================================================ ==========================================================

Compared port by port with sign-off's ``sta.tsv`` of run 14p, func SS shows
no offset, because the two ``clk`` registers have the same early and late
arrivals there (264.2 and 303.5 ps). In shift at SS the hand-off reference
arrives 5.8 ps after sign-off's (314.9 against 309.1 ps), so all 97 ``pa_*``
outputs and 12 of 13 ``scan_out`` outputs read 6.1 to 6.2 ps more setup
slack than sign-off and 5.5 to 5.6 ps less hold slack, and 39 input hold
figures read 5.6 ps better. At FF ``ring_out_*`` and ``scan_out`` read up to
1.1 ps more setup slack. The 2.8 ps of run 12 has the same cause, though
run 12's database was not examined again.

In ``shift`` a second effect moves the mean. With the kit's ICG view the
views' OpenSTA session passes only the falling edge through a gate whose
test enable is held at 1, so 5,154 flops and 8 SRAM clock pins behind the
18 gates get no rising arrival and drop out of the mean. Sign-off's own
views pass the clock, and its ``tree/shift`` item counts all 8,641 clock
pins. A one-corner session alone therefore still picks
the register ``st07_gain5_slice0[5]`` in shift at SS, not
sign-off's register.

A fix was written and tried on run 14p's database outside the release: the
views script runs one session for each mode and corner, and the shift SDC
holds the flops' SE pins at 1 in place of the ``scan_en`` port, so that the
gates stay open to the timer. With both, every hand-off SDC named sign-off's
registers, every output port of the shift SS model matched sign-off within
0.1 ps, every clock pin got a rising arrival in shift, and
``make exception-count`` lost no endpoint (``clk`` in shift from 6,008 to
17,061 endpoints). ``signoff run --only`` of sdc, constrained, exceptions,
slack, clocks and electrical on run 14p's database with the changed shift
SDC failed ``sdc``, because ``scan_en`` then becomes a timed input in
``shift`` without a port budget::

  fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns against the mean clock arrival at SS)

Sign-off already clocks every register in ``shift``, so the shift SDC stays
as it is. Neither change is in release 1.2.1, whose views (run 15) carry the
offset described here.

