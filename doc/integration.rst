.. ===========================================================================
.. integration.rst  Integration datasheet of the hrpd block
.. ===========================================================================

==============================
Lodwar-HRPD integration notes
==============================

1 Design
========

``hrpd`` is the harmonic-rejection predistorter of one transmit chain, a flat
ASAP7 block with a 1.0 GHz core clock ``clk`` and a 250 MHz ring clock
``ring_clk``. The transceiver carries four instances. Each takes polar
samples from the digital front end on its west edge, drives the phase-cell
codes of its PA on its east edge, takes the feedback receiver's samples on
its south edge and joins the control ring on its north edge. The function,
ports and registers are specified in doc/specification.rst and
doc/interface.rst. This document gives what the PA owners, the front-end
owners and chip integration need to place, connect and time the block.

The estimation side aligns the feedback to the reference by tracking the
loop delay on the fundamental (doc/specification.rst, section 7.7). The
tracker needs feedback that carries the fundamental with a metric of at
least ``DELAY_THRESH``·2^16, below which the estimate holds, and a
reference whose fundamental decorrelates within a few samples, so that the
metric falls measurably with each eighth away from the loop delay. The
metric is the magnitude of the correlation, so the PA's phase and a carrier
offset of up to a sixteenth of the sample rate either way do not move the
estimate. A single tone gives it no information. ``DELAY_INIT`` should be
set to the designed loop delay, in eighths of a sample. The estimate can
settle up to two eighths off the loop delay, three with a carrier offset,
because the interpolator's gain changes with its phase. That change grows
with the distance of the spectrum from zero frequency, and in model runs the
tracker did not converge with the spectrum a quarter of the sample rate off
zero.

These notes go with release 1.4 of the block, which is the RTL of commit
97a5356 with the constraints and flow of release 1.2.1. Release 1.4 makes
the delay tracker's metric the magnitude of the correlation
(doc/specification.rst, sections 7.6, 7.7 and 14) and keeps the outline,
the latency, the iteration bound and every port budget and limit.
``DELAY_THRESH`` is now compared with abs(C) of the fundamental's
correlation, within 0.2% at any phase, so a threshold chosen for release
1.3, whose metric abs(Re C) + abs(Im C) lay between abs(C) and
1.41·abs(C), holds the estimate for loops up to 3 dB stronger. The 97 east
pins lie 0.768 um further north than in release 1.3, and every other pin is
where it was (section 3.2). The figures come from run 17, which built the
RTL with ``make gds`` in a clone of commit 1ccc540 and then ran ``make
signoff`` on that database after an update of the clone to commit af4d92c,
which changed no input of a flow stage, and from the views that it built
from its final database and read back. A figure that ``make signoff`` did
not produce names the command that measured it on run 17's database. Run 17
gave ``SIGNOFF PASS`` and passed every project check (section 12). Run 18,
one ``make signoff`` in a clean clone of commit a98e083, built the same
netlist and gave the same sign-off figures.

2 Views
=======

``make views`` writes the views of ``build/flow/6_final.odb`` into
``build/flow/views``, and ``make views-check`` reads them back. The files
are listed below.

===================================== ================================================================
File                                  Content
===================================== ================================================================
``hrpd.gds``                          layout, with the SRAM cells empty (section 3.3)
``hrpd.lef``                          abstract: outline, pins, supply pins, obstructions
``hrpd_func_ss.lib``                  late timing model, functional mode, SS (0.63 V, 100 C)
``hrpd_func_ss_min.lib``              early timing model, functional mode, SS
``hrpd_func_ff.lib``                  late timing model, functional mode, FF
``hrpd_func_ff_min.lib``              early timing model, functional mode, FF
``hrpd_shift_ss.lib``                 late timing model, scan shift mode, SS
``hrpd_shift_ss_min.lib``             early timing model, scan shift mode, SS
``hrpd.v``                            netlist without taps and fill
``hrpd_physical.v``                   netlist with taps, fill and supply connections
``hrpd_ss.spef``, ``hrpd_ff.spef``    extracted parasitics, equal because the kit has one set of rules
``hrpd_func.sdc``, ``hrpd_shift.sdc`` constraints of each mode, with the references resolved
``hrpd_*.clocks``                     clock arrivals that the port budgets count from (section 6.4)
===================================== ================================================================

The tie cells (107 ``TIELOx1`` in run 17) are in both netlists, because they
drive the constant nets. The SDC files stand alone: each port budget names a
register of the block as ``-reference_pin``, so they apply to ``hrpd.v`` and
to a chip netlist that holds it flat under the instance's path.

3 Outline and pins
==================

3.1 Outline
-----------

The outline is fixed since RTL freeze. Its figures are given below.

=========================== =================================================
Item                        Value
=========================== =================================================
Die                         245.70 x 123.93 um (30,449.6 um²)
Core                        243.54 x 121.77 um
Long side                   west to east
Signal layers               M1 to M7, pins on M4 and M5
Supply layers               M8 (horizontal straps), M9 (pins)
Cells after routing         85,854 and 8 macros, besides 4,780 taps (run 17)
=========================== =================================================

3.2 Pin map
-----------

West and east pins are on M4, north and south pins on M5. Signal pins are
0.084 by 0.024 um, except ``clk`` and ``rst_n``, which are 1.0 um long. The
table gives each group's edge, layer and span along the edge, in um from the
south-west corner (x along north and south, y along west and east), as the
abstract of run 17 holds them.

=================== ====== ====== ===== ================
Pins                Edge   Layer  Count Span (um)
=================== ====== ====== ===== ================
``s_axis_tdata``    west   M4     32    81.360 to 84.336
``s_axis_tvalid``   west   M4     1     84.432
``pa_code``         east   M4     80    80.208 to 87.792
``pa_phase``        east   M4     16    87.888 to 89.328
``pa_valid``        east   M4     1     89.424
``fb_i``            south  M5     12    123.504 to 124.560
``fb_q``            south  M5     12    124.656 to 125.712
``ring_clk``        north  M5     1     18.960
``ring_rst_n``      north  M5     1     19.056
``ring_in_data``    north  M5     8     19.152 to 19.824
``ring_in_frame``   north  M5     1     19.920
``ring_out_data``   north  M5     8     20.016 to 20.688
``ring_out_frame``  north  M5     1     20.784
``scan_in[15]``     north  M5     1     20.880
``scan_out[15]``    north  M5     1     20.976
``scan_en``         north  M5     1     117.168
``test_mode``       north  M5     1     117.264
``scan_in[7:0]``    north  M5     8     117.360 to 118.704
``scan_out[7:0]``   north  M5     8     117.456 to 118.800
``clk``             north  M5     1     121.824
``rst_n``           north  M5     1     123.840
``scan_in[14:8]``   north  M5     7     213.360 to 214.512
``scan_out[14:8]``  north  M5     7     213.456 to 214.608
=================== ====== ====== ===== ================

The floorplan fixes the edge and band of each group and the order of its
pins, but not the group's position within its band, which place_pins sets
by its own wire-length cost. The west and east bands run from the south
edge of the forward band (y = 80.19 um in run 17) to the top of the core,
and that edge is sized from the cell area of the synthesized netlist. A
change of the netlist can therefore move a group along its edge, and the
abstract of each release gives the positions. Scan pins alternate,
``scan_in[k]`` then ``scan_out[k]``, 0.096 um apart. ``s_axis_tdata[31:28]``
are reserved, have a pin and reach no logic.

3.3 Abstract and layout
-----------------------

The abstract obstructs the whole outline on M1 to M8 and on the implant
layers LVTN, LVTP, SLVTN and SLVTP. M9 carries only the supply pins and is
not obstructed, which lets the top's grid join the pins on M9. The abstract
has no antenna figures and gives the clock pins ``USE SIGNAL``.

The kit has no layout of ``fakeram_256x64``. In ``hrpd.gds`` the eight macros
are placements of an empty cell of that name, without shapes or a box, and
the chip's GDS merge must supply the macro layout (runs/09_views.rst).

4 Power
=======

4.1 Supply pins
---------------

The supply pins are vertical M9 straps, 1.6 um wide, from y = 1.071 to
122.859 um. M8 straps inside the block join them. Their positions are given
below.

====== ===== =========================================
Net    Count Left edges (um)
====== ===== =========================================
VDD    12    8.28 + 20k, k = 0 to 11 (8.28 to 228.28)
VSS    12    4.28 + 20k, k = 0 to 11 (4.28 to 224.28)
====== ===== =========================================

4.2 IR drop
-----------

The static drop inside the block was taken with every M9 strap of the net as
a source. It is given below against the specification's 3% per rail, from
run 17's sign-off at 0.7 V.

==== ============== ===================== =========================
Rail Drop           Share of the 3% limit Left for the levels above
==== ============== ===================== =========================
VDD  0.98% (6.9 mV) 33%                   2.02%
VSS  0.98% (6.9 mV) 33%                   2.02%
==== ============== ===================== =========================

The drops of the levels add. Where the chip holds the cells to 3%, its grid
must keep its own drop at these pins within the last column. The figures
count 3 mW for each SRAM macro, the specification's figure, and are
estimates, because the SRAM has no power model of its own.

4.3 Power
---------

The bench's sustained workload (43 us, one sample a cycle with adaptation
running) dissipates 53.9 mW in run 17's sign-off, at TT and 0.7 V, against
54.0 mW in release 1.3's run 16 and 61.3 mW in release 1.1's run 12. The
idle case (4.4 us, the forward path streaming with adaptation never enabled,
so the estimation side stays clock-gated) was measured by ``make
power-profile POWER_STAGE=6_final POWER_CASE=idle`` on run 17's final
database and its extraction. The split by class is given below in mW, with
the specification's 3 mW for each macro.

=========================== ========= =========
Group                       Workload  Idle
=========================== ========= =========
SRAM macros                 27.7      25.2
Combinational cells         13.5      10.3
Sequential cells            9.2       7.0
Clock tree and clock gates  3.5       2.4
Total                       53.9      45.0
=========================== ========= =========

The workload column is sign-off's. On the same database the profile reads
the workload within 0.03 mW of sign-off (53.85 mW), and the registers'
clock pins take 5.6 mW of the workload's sequential figure and 3.8 mW of
the idle one. The SRAM share and so the totals are estimates, since the
SRAM has only a typical view without its own power model, and 24.0 mW of
the macro share is the specification's figure.

5 Clocks
========

5.1 Clock pins
--------------

Both clocks enter on the north edge, ``clk`` at its middle, where the core
tree's root stands, and ``ring_clk`` near the north-west corner. The two
clocks are asynchronous. Their figures are given below, with the flop counts
of run 17.

============ ========= ========= ===================== ==================
Clock        func      shift     Uncertainty           Drives
============ ========= ========= ===================== ==================
``clk``      1.000 ns  10 ns     30 ps setup, 8 ps     15 scan chains,
                                 hold                  8,126 flops, SRAMs
``ring_clk`` 4.000 ns  10 ns     100 ps setup and hold ring node, ring
                                                       registers, 419 flops
============ ========= ========= ===================== ==================

5.2 Insertion delay
-------------------

The insertion delay is counted from an ideal edge at the block's clock pin.
The mean is taken over the flops, and the range over every register that the
model's clock-tree arcs cover, as the views of run 17 give them
(``hrpd_*.clocks`` and the models).

============ ====== =========== ==================
Clock        Corner Mean (ps)   Range (ps)
============ ====== =========== ==================
``clk``      SS     280.3       232.7 to 320.2
``clk``      FF     180.0       153.2 to 210.8
``ring_clk`` SS     101.9       88.6 to 154.0
``ring_clk`` FF     67.3        57.2 to 112.1
============ ====== =========== ==================

A neighbour that exchanges data with the block should clock its own port
registers at the arrival at the ``hrpd`` clock pin plus this mean. The
sign-off figures of run 17 (305.0 ps for ``clk`` at SS, 190.1 ps at FF) are
larger by the delay of the ``BUFx4`` cell that drives the clock port in the
block's constraints.

6 Port timing
=============

6.1 Budgets
-----------

Each port budget counts from the mean clock arrival at the block's
registers, so it leaves the wire and the neighbour's register to the top.
The minimum delay of every budget is 0. The budgets are given below.

======================================= ==== ======== ========== =========== ================
Ports                                   Dir  Clock    func (ns)  shift (ns)  Block keeps (ns)
======================================= ==== ======== ========== =========== ================
``s_axis_tdata``, ``s_axis_tvalid``     in   clk      0.40       0.40        0.60
``pa_code``, ``pa_phase``, ``pa_valid`` out  clk      0.45       0.45        0.55
``fb_i``, ``fb_q``                      in   clk      0.50       0.50        0.50
``ring_in_data``, ``ring_in_frame``     in   ring_clk 1.60       1.60        2.40
``ring_out_data``, ``ring_out_frame``   out  ring_clk 1.60       1.60        2.40
``scan_in[14:0]``, ``scan_out[14:0]``   both clk      0.20       2.00        ..
``scan_in[15]``, ``scan_out[15]``       both ring_clk 0.80       2.00        ..
``scan_en``, ``test_mode``              in   clk      0.20       2.00        ..
``rst_n``, ``ring_rst_n``               in   none     1.00 bound 10.00 bound ..
======================================= ==== ======== ========== =========== ================

6.2 Port registers
------------------

Every data port passes one buffer between its pin and its register, and the
input ports may pass hold buffers too. The registers are listed below.

==================== ===================================================================
Ports                Port registers
==================== ===================================================================
``s_axis_*``         ``u_forward.u_axis_in.st00_*`` (amplitude, phase, 3θ, 5θ, valid),
                     the input port register of stage 0
``pa_*``             ``u_forward.u_code_out.st17_code``, ``st17_phase``, ``st17_valid``,
                     the output port register of stage 17
``fb_i``, ``fb_q``   ``u_est.u_capture.feedback_i``, ``feedback_q``
``ring_in_*``        ``u_ring_node`` byte registers
``ring_out_*``       ``u_ring_node.ring_out_data``, ``ring_out_frame``
``rst_n``            first stages of ``u_core_reset_sync`` and
                     ``u_ring_regs.u_core_status_sync``
``ring_rst_n``       first stages of ``u_config_reset_sync`` and ``u_ring_reset_sync``
==================== ===================================================================

6.3 Slack at the ports
----------------------

The worst slack of each interface, timed flat on run 17's netlist and SPEF
with the hand-off SDC, is given below in ps. In func mode it agrees with the
worst port path of the same interface in run 17's sign-off within 0.7 ps at
FF. At SS the ``clk`` ports read up to 1.9 ps above sign-off on the outputs
and up to 1.9 ps below it on the inputs, because the two count the ``clk``
budgets from different registers (section 6.4). The ``ring_in_*`` hold
slack at SS reads 4.8 ps below the least that sign-off lists, because
sign-off lists only the worst path of each endpoint. The worst hold path of
``ring_in_data[7]`` ends at ``u_ring_node.write_address[7]_reg``, whose own
worst hold path starts inside the block.

================== =========== ========== =========== ==========
Ports              Setup SS    Hold SS    Setup FF    Hold FF
================== =========== ========== =========== ==========
``s_axis_*``       19.9        53.1       264.7       10.2
``fb_*``           196.3       45.6       330.2       11.3
``pa_*``           322.0       108.9      415.1       57.1
``ring_in_*``      1,451.3     129.8      1,837.3     19.9
``ring_out_*``     2,017.7     102.6      2,158.0     10.2
``scan_in``        518.9       29.9       636.5       10.7
``scan_out``       537.8       95.9       642.3       41.9
================== =========== ========== =========== ==========

The west stream has the least setup slack, because its input register must
also zero the bubbles and form the 3θ and 5θ sums. The least hold slack at
FF, 10.2 ps, is on ``ring_out_data[7]``, ``ring_out_frame`` and
``s_axis_tdata[18]``, and ``scan_in[6]`` follows at 10.7 ps.

6.4 Using the timing models
---------------------------

Each view has a late model (``hrpd_MODE_CORNER.lib``), which times setup,
and an early model (``hrpd_MODE_CORNER_min.lib``), which times hold. Both
must be read for the same corner, the late one as the maximum library and
the early one as the minimum library (in OpenSTA ``read_liberty -max`` and
``read_liberty -min``). Read alone, the late model times output hold with
its late clock-to-output delay and reads it optimistic.

The models were written with one corner loaded and without port drivers. To
time them at the top, each port delay of the hand-off SDC moves from its
reference register to the ``hrpd`` clock pin by the register's arrival in
``hrpd_*.clocks``: a ``-max`` delay by the late arrival and a ``-min`` delay
by the early one, later for an input and earlier for an output. The clock
pins are then taken as ideal, as the models assume. The reference registers
of the hand-off SDC are ``u_est.u_basis.u_weight_rotator.st14_x[9]_reg``
for ``clk`` in func, ``u_forward.u_trim_mult.st10_amplitude[4]_reg`` for
``clk`` in shift and ``u_ring_regs.g3_read[10]_reg`` for ``ring_clk``.
Their arrivals in the views of run 17 are given below.

===== ====== ============ ========== =========
Mode  Corner Clock        Early (ps) Late (ps)
===== ====== ============ ========== =========
func  SS     ``clk``      259.9      302.1
func  SS     ``ring_clk`` 96.9       112.0
func  FF     ``clk``      167.5      193.5
func  FF     ``ring_clk`` 63.4       73.4
shift SS     ``clk``      271.4      313.2
shift SS     ``ring_clk`` 96.9       112.0
===== ====== ============ ========== =========

Each mode's SDC is written in one session with both corners loaded, so its
registers can differ from those of sign-off, which resolves the budgets for
each corner on its own. In both modes of run 17 sign-off counts from
``u_forward.u_code_out.st07_phase[5]_reg`` at SS and
``u_est.u_basis.u_replica_rotator.st14_x[0]_reg_clone`` at FF for ``clk``,
and from ``u_ring_regs.g3_read[10]_reg`` at SS and
``u_ring_regs.g3_read[9]_reg`` at FF for ``ring_clk``. In func mode the
flat port slacks of section 6.3 show what the difference amounts to. In
shift at SS it is larger. On the data ports of run 17, flat timing with the
hand-off SDC reads input hold up to 11.4 ps and output setup up to 14.7 ps
above sign-off, and output hold up to 11.4 ps and input setup up to 14.7 ps
below it.

Every arc of the models is fitted to the block's own timing, flat on
``hrpd.v`` and the SPEF with the hand-off SDC and its 5% derates, at the
``BUFx4`` port drivers and 5 fF port loads of that SDC. A constraint arc
moves by the difference between the two, and a clock-to-output table is
scaled by the derate of its side (1.05 late, 0.95 early) about the delay at
5 fF and moved to meet flat timing there. The models therefore carry the
block's derates. The chip's own derates must not be applied to the ``hrpd``
cell again (``set_timing_derate -cell_delay`` of 1.0 on it), though they
apply to the top's cells and wires as usual.

The reset ports keep the hand-off SDC's 1 ns bound without clock latency.
Their setup arcs are fitted to that bound and hold no clock insertion, so
``rst_n`` and ``ring_rst_n`` must be timed with the same latency-free bound
and with no clocked input delay. The clock-tree arcs, which give the
insertion delay of section 5.2, are the tool's own and carry no derate.

The margins that the models need at the top are the largest differences
between their port slacks and the block's flat slacks. They were measured by
the ``make views-check`` of run 17 on its own views. The table below gives,
for each interface, the largest amount by which a model reads slack above
flat timing, in ps, at the 0.1 ps resolution of the port tables. Each figure
holds for setup and for hold.

========================================== ======= ======= ========
Interface                                  func SS func FF shift SS
========================================== ======= ======= ========
West stream (``s_axis_*``)                 0.0     0.0     0.0
East PA drivers (``pa_*``)                 0.0     0.0     0.1
South feedback (``fb_*``)                  0.0     0.0     no path
North ring (``ring_in_*``, ``ring_out_*``) 0.0     0.0     0.0
Test (``scan_*``)                          0.0     0.0     0.0
Resets (``rst_n``, ``ring_rst_n``)         0.0     0.0     0.0
========================================== ======= ======= ========

Every figure but one is 0.0, and the east outputs' setup in shift reads
0.1 ps above flat timing. No port reads slack below flat timing, so the
models carry no margin of their own. The figures hold at the SDC's drivers
and loads only. With 20 fF on every output in place of 5 fF, the func SS
models of run 10's database read output setup up to 1.7 ps optimistic and
output hold up to 1.3 ps pessimistic, because the scaling does not follow
the slew of the output stage exactly. That trial has not been repeated
since. The input constraint arcs are scalars fitted at the ``BUFx4`` driver,
so a weaker driver at the top is not covered either. Any slack read through
the models rests on an abstract and is an estimate, so chip sign-off should
time the block flat, from ``hrpd.v`` and the SPEF with the hand-off SDC.

In shift mode sign-off clocks every register, because its clock-gate views
pass the clock while the test enable is held at 1. Its shift timing of run
17 gives an arrival at 8,545 register clock pins (8,126 on ``clk`` and 419
on ``ring_clk``). OpenSTA with the kit's libraries, which the views are
built with, passes only the falling edge through such a gate. The shift
models and any flat timing with the kit's views therefore leave the
registers behind the 18 clock gates without a clock (5,059 flops and 8 SRAM
clock pins in run 17), and the feedback ports have no arcs there. The reset
bound still reaches those registers in flat timing, and the models give it
to the reset port's tightest arc of the same transition. In run 17 these are
the ``clk`` arcs of ``ring_rst_n`` rising and falling. The func models give
unclocked paths of ``rst_n`` rising and falling to its ``ring_clk`` arcs in
the same way, and of ``ring_rst_n`` falling to its ``ring_clk`` arc at SS
and its ``clk`` arc at FF.

7 Forward stream and latency
============================

A sample is presented on the west port in every cycle, and a cycle with
``s_axis_tvalid`` low is a bubble. There is no ready signal. The sample
presented in cycle n is loaded into the input port register at the end of
cycle n, and its codes, phase word and valid leave the output port register
in cycle n + 18.

The forward latency is L = 17 cycles, counted from the ``clk`` edge that
loads the input port register to the edge that loads the output port
register. It is frozen (doc/specification.rst, section 14) and the same for
every sample and every configuration. The front end must set its
envelope-to-phase alignment to these 17 cycles, plus the one cycle from its
pins into the input port register. ``pa_phase`` is the θ of the same sample
and leaves with its codes. A bubble leaves as zero codes, a zero phase word
and ``pa_valid`` low.

The codes follow doc/specification.rst, section 5: ``pa_code[10p+9:10p]`` is
the 10-bit code of LO phase p·45°. Coefficients change only at a switch,
which applies to one sample and every later one (doc/specification.rst,
section 6).

The bench of run 17's sign-off measured 17 cycles for every sample, with a
spread of 0. The RTL of run 17 holds the registered LMS write, which loads
the shadows and ``tok_c`` one cycle after the commit and the readout
snapshot two cycles after it, and one copy of the stage-14 amplitude
register for each pair of phases (doc/specification.rst, sections 7.1, 7.8
and 7.9). These and the registered reset copies of section 8 leave the
forward latency unchanged.

8 Resets
========

Each reset port enters two-flop synchronizers, and both clocks must run
during reset. ``rst_n`` must stay low for at least 32 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles. At power-up both must be
low together. On ``clk`` the core and core config resets reach their loads
through registered copies of the synchronizer, which add one edge
(doc/specification.rst, section 3.2). In test mode the resets bypass their
synchronizers and the copies.

The sequence at the ports is given below. E1 to E4 are the first four
rising edges of the named clock after the reset port falls, and F1 to F4
after it rises.

=================================== ==========================================================
Event                               Cycle
=================================== ==========================================================
``pa_*`` zero                       from E4 of ``clk`` after ``rst_n`` falls
First sample accepted               the sample registered at F4 of ``clk`` after ``rst_n``
                                    rises
Held ring write applied             at F4 of ``clk`` after ``rst_n`` rises at the earliest
Ring refuses writes (reason 0)      writes decided from E3 of ``ring_clk`` after ``rst_n``
                                    falls, up to F2 of ``ring_clk`` after it rises
``ring_out_frame`` low              from E3 of ``ring_clk`` after ``ring_rst_n`` falls
First ring byte read                the first framed byte after a frame-low cycle sampled at
                                    F3 or later of ``ring_clk`` after ``ring_rst_n`` rises
Core configuration at reset         from E4 of ``clk`` after ``ring_rst_n`` falls
=================================== ==========================================================

What each reset does alone is given below.

================= ===================================================== ==================================
Reset alone       Clears                                                Keeps
================= ===================================================== ==================================
``rst_n``         forward pipeline, estimation side, weight, trim and   ring registers, including the
                  coefficient shadows and actives; the delay estimate   weight copies
                  returns to ``DELAY_INIT``
``ring_rst_n``    ring node, ring registers and the core copies of the  weights, trims, coefficients;
                  configuration, which stops adaptation                 the forward path runs on
================= ===================================================== ==================================

After ``rst_n`` alone the codes stay zero until the host writes the weights
again and sends ``SWITCH``. A write that the ring accepted before the core
reset is applied after it ends.

9 Control ring
==============

The four instances form one ring. ``ring_out_data`` and ``ring_out_frame``
of each instance drive ``ring_in_data`` and ``ring_in_frame`` of the next,
and the host closes the ring at both ends. Every node passes one byte and
its frame bit a ``ring_clk`` cycle through a register, so each instance adds
one cycle. A packet is five framed bytes followed by at least one frame-low
cycle (doc/interface.rst, section 4). A header with hop count h is executed
by the (h + 1)-th instance that it reaches, so the instances need no strap.

All ring pins lie on M5 between x = 18.96 and 20.78 um on the north edge.
Connected directly, two neighbours have these hold margins: at FF the
sender's ``ring_out_*`` slack of 10.2 ps plus the receiver's ``ring_in_*``
slack of 19.9 ps plus the wire delay, less the lateness of the receiver's
``ring_clk`` against the sender's (section 6.3, run 17). Each slack already
holds the 100 ps hold uncertainty. Setup has over 1.4 ns at every corner.

10 Scan
=======

The block is fully scanned with 16 chains of SDFH flops, stitched by
location: 15 on ``clk`` and one on ``ring_clk``. In shift mode ``scan_en``
and ``test_mode`` are 1 and both clocks run at 100 MHz. SDFH has only an
inverted output, so each flop inverts the data, and a chain of odd length
returns the shifted pattern inverted. The chains of run 17 are given below
with the x position of their input and output pins on the north edge.

===== ============ =============== ================ ====== ================
Chain Clock        Input           Output           Length Pins at x (um)
===== ============ =============== ================ ====== ================
0     ``clk``      ``scan_in[0]``  ``scan_out[0]``  541    117.360, 117.456
1     ``clk``      ``scan_in[1]``  ``scan_out[1]``  542    117.552, 117.648
2     ``clk``      ``scan_in[2]``  ``scan_out[2]``  542    117.744, 117.840
3     ``clk``      ``scan_in[3]``  ``scan_out[3]``  541    117.936, 118.032
4     ``clk``      ``scan_in[4]``  ``scan_out[4]``  542    118.128, 118.224
5     ``clk``      ``scan_in[5]``  ``scan_out[5]``  542    118.320, 118.416
6     ``clk``      ``scan_in[6]``  ``scan_out[6]``  542    118.512, 118.608
7     ``clk``      ``scan_in[7]``  ``scan_out[7]``  541    118.704, 118.800
8     ``clk``      ``scan_in[8]``  ``scan_out[8]``  542    213.360, 213.456
9     ``clk``      ``scan_in[9]``  ``scan_out[9]``  542    213.552, 213.648
10    ``clk``      ``scan_in[10]`` ``scan_out[10]`` 542    213.744, 213.840
11    ``clk``      ``scan_in[11]`` ``scan_out[11]`` 541    213.936, 214.032
12    ``clk``      ``scan_in[12]`` ``scan_out[12]`` 542    214.128, 214.224
13    ``clk``      ``scan_in[13]`` ``scan_out[13]`` 542    214.320, 214.416
14    ``clk``      ``scan_in[14]`` ``scan_out[14]`` 542    214.512, 214.608
15    ``ring_clk`` ``scan_in[15]`` ``scan_out[15]`` 419    20.880, 20.976
===== ============ =============== ================ ====== ================

The chains hold 8,545 flops. A shift through all 16 chains of run 17's final
netlist passes in the project's scan-shift simulation, and so does the
capture cycle. No chain ends on a synchronizer's first stage.

``scan_en`` and ``test_mode`` must change only while both clocks run at the
10 ns shift period, and at least 10 ns before the next edge of either clock.
Both sign-off modes hold them constant, and the flow bounds their paths to
10 ns on that condition (doc/specification.rst, section 3.4).

11 Known behaviours
===================

The trims creep after the loop has converged. The LMS update truncates
towards minus infinity, so a small negative error always moves a trim up by
one step. In the bench's ``workload`` case (43,000 cycles, ten iterations,
passed on the RTL of run 06, before the registered LMS write), the trims
still moved by one or two steps in every iteration from the fifth on, and
trim 6 rose from 214 to 217 over the last five iterations. One trim step
changes S_p by at most 4 (A/1024 with A below 4096), a quarter of a code
step, so a code moves by at most one step at a time.

After ``rst_n`` the codes are zero until the weights are written and
switched (section 8). ``s_axis_tdata[31:28]`` are ignored.

12 Status of the figures
========================

Run 17 gave ``SIGNOFF PASS`` with 28 groups passed, and six groups did not
apply (``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record``). Every project check of ``make signoff`` passed as well. The
least setup slack is 11.4 ps in func at SS, on an internal path from
``u_est.u_seq.slot_shift[1]_reg_clone5`` to
``u_est.lag[0].u_interp.outer_early_product[0][17]_reg``, and every port
has positive slack (section 6.3). Hold is met in both modes at every corner,
by 6.9 ps at FF at the least, on an internal scan path into
``u_est.u_capture.pack[0].data[49]_reg``. No pin exceeds the slew or
capacitance limit (worst slew 0.283 ns against 0.32 ns at SS, worst load
18.7 fF against 23.0 fF at FF).

The SRAM has only a typical Liberty view, which stands in at SS and FF under
a 10% derate. The power, the SRAM share of it and the IR drop are therefore
estimates, and so is the timing of every path through an SRAM. No port
path passes through one.

The views of run 17 were read back by ``make views-check``, which passed.
KLayout read the GDS, OpenROAD read the LEF and each model in a one-instance
wrapper, and OpenSTA read each SDC against ``hrpd.v`` and the SPEF. The
comparison failed on models with one arc moved by 5 ps, as it must, in
``make views-check-test`` on run 17's views. ``hrpd_physical.v`` was not
read back, no model was written at TT or for shift at FF, and the abstract
was not used in a chip-level placement.
