.. ===========================================================================
.. 09_views.rst  Hand-off views of run 06 and their read-back
.. ===========================================================================

===============================================
Hand-off views of run 06 and their read-back
===============================================

The hand-off views were built from run 06's final database (``6_final.odb``,
``.def``, ``.v``, ``.spef`` and ``.gds``, commit 949632f) with the flow of
commit af6e705, copied into a build folder of their own, and read back in
the tools that use them. Run 06 is not signed off (README), and neither are
these views. They are to be rebuilt by the closing run, which ``make signoff``
does after its checks.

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
