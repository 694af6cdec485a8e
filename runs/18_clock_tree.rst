.. ===========================================================================
.. 18_clock_tree.rst  Clock tree settings for power
.. ===========================================================================

=================================
Clock tree settings for power
=================================

1 Tree of release 1.1
=====================

Release 1.1 dissipates 61.3 mW at the sign-off workload, 6.7 mW of it in the
clock network. Its tree is built by ``clock_tree_synthesis`` with a BUFx24
root, BUFx12 and BUFx12f buffers and the builder's own sink clustering. The
builder builds one tree from the ``clk`` port for the ungated registers and
the macro gates, and one behind each of the three estimation gates, so a
gated register sits two or three levels deeper than an ungated one.

Every trial below starts from one placed database, ``3_5_place.odb`` of a
rebuild of release 1.1, and runs the clock tree stage of commit 56f930a
(flow/cts.tcl and flow/backend_setup.tcl) with one thread, changing only the
options of ``clock_tree_synthesis``. Each built database is read by
``scripts/clock_tree.tcl`` (cells, levels and load of the tree, power at TT)
and ``scripts/clock_report.tcl`` (arrivals, spread and port registers at SS
and FF). Both use the placement estimate of the wires.

``scripts/clock_tree.tcl`` takes TT power with every clock net at its own
clock's activity, so the gated branches count as always running. Its figure
is therefore above the 6.7 mW of the workload, which has the estimation side
gated most of the time, and it serves to compare trees. The clock network is
OpenSTA's clock group: tree buffers, dummy loads and gates with the switching
of the nets that they drive.

The tree of release 1.1 reads as follows at TT. Of its 8.4 mW, the 759 clk
buffers take 7.8 mW, and the 624 BUFx12, nearly all of them leaves, take
5.9 mW. Those leaves each drive 13 to 14 sinks on 20 to 30 um of wire, about
a third of a BUFx12's rated load. The 592 dummy loads, which the builder
hangs on leaf nets to even out the branch loads, take 0.3 mW of their own
and add about 1 pF of pin load to the leaf nets.

.. code-block:: text

   clock     kind    master                  count   internal  switching    leakage      total
   clk       buffer  BUFx12_ASAP7_75t_L        624     3029.1     2888.1       2.41     5919.6
   clk       buffer  BUFx24_ASAP7_75t_L         87      848.1      567.4       0.67     1416.2
   clk       dummy   INVx1_ASAP7_75t_L         118       19.5        0.0       0.03       19.5
   clock     level  nets   fanout  max_fan    wire_um    wire_fF     pin_fF
   clk           9   328     13.4       19       9975     1347.9     2545.7
   clk          11   301     14.1       18       6383      862.4     2348.9
   clock_tree: clock nets 24047 um, wire 3249.3 fF, pins 6617.8 fF
   clock_tree: clock network 8445.5 uW at TT

2 Trials
========

The trials change the options in the following table. The builder's own
clustering chose 10 sinks within 50 um for the ungated and correlator trees,
20 for the LMS and capture trees, and 30 for ``ring_clk``.

===== ================================= ===================== ===========
Trial Buffers                           Sink clustering       Dummy loads
===== ================================= ===================== ===========
1.1   BUFx24 root, BUFx12, BUFx12f      the builder's own     added
A     BUFx24 root, BUFx4, BUFx6f, BUFx8 the builder's own     added
B     BUFx24 root, BUFx12, BUFx12f      30 sinks within 60 um none
C     BUFx24 root, BUFx12, BUFx12f      the builder's own     none
F     BUFx24 root, BUFx12, BUFx12f      30 sinks within 50 um none
===== ================================= ===================== ===========

The results are given in the next table. Power and slew are at TT,
arrivals at the flops (mean and spread) and port-register offsets from the
mean at SS and FF, and slack from the stage's own ``report_corners`` lines
before and after its repair, which aims at a 15 ps setup margin.

==================================== ============== ============= ============== ============== ==============
Figure                               1.1            A             B              C              F
==================================== ============== ============= ============== ============== ==============
Clock network at TT (uW)             8,445.5        8,693.6       5,191.0        7,698.1        5,068.3
clk buffers BUFx24, x12, x12f, x8    87, 624, 48, 0 56, 0, 0, 902 47, 275, 24, 0 87, 624, 48, 0 32, 276, 32, 0
ring_clk buffers                     37             46            17             37             17
Dummy loads                          592            776           0              0              0
Clock wire and pin load (pF)         3.25, 6.62     3.34, 6.46    3.05, 4.96     3.21, 5.58     3.04, 4.94
clk levels at the flops              9 to 11        9 to 10       8 to 10        9 to 11        8 to 10
Worst flop clock slew, clk (ps)      22.3           55.1          75.1           20.5           63.7
Worst flop clock slew, ring_clk (ps) 30.0           23.4          226.9          27.2           226.9
clk mean arrival SS, FF (ps)         332.5, 209.1   349.7, 212.8  312.8, 197.0   330.3, 207.8   316.6, 199.1
clk spread SS, FF (ps)               45.0, 45.8     51.1, 43.3    51.1, 47.5     47.4, 47.2     49.9, 46.8
clk port registers SS (ps)           −16.5, +8.5    −16.7, +3.3   −20.6, +5.9    −16.3, +7.5    −23.1, +11.6
ring_clk spread SS (ps)              48.9           53.2          82.4           48.5           82.4
Setup WNS SS before repair (ps)      −88.9          −83.5         −70.7          −82.7          −69.7
Setup WNS SS after repair (ps)       +14.9          +14.1         +14.7          +14.2          +14.2
Hold WNS after repair, SS, FF (ps)   +8.8, +4.7     +8.0, +4.7    +10.0, +5.0    +9.8, +4.9     +5.4, +5.0
Hold buffers from repair             1,909          1,864         1,806          1,887          1,837
Design area after repair (um²)       17,828         17,848        17,648         17,770         17,646
==================================== ============== ============= ============== ============== ==============

Setup TNS is zero after repair in every trial, and every trial passes
``scripts/clock_report.tcl``. The macro clock pin ``u_est.u_fb0.u_ram/clk``
reads 168.2 ps of slew at TT in every trial, because its ICGx2 stands about
58 um from the pin (section 4).

Smaller buffers (A) do not save power. The builder sizes its clusters by the
buffer's maximum load, so BUFx8 leaves took 902 buffers for the 624 BUFx12 of
release 1.1, and the dummy loads grew to 776. Larger clusters (B and F) save
the most, up to 3.4 mW, because they halve the leaf buffers and drop the
dummy loads with their 1 pF of pin load. They break the clock slew limit, though. The
fixed clusters put the far clones of ``u_ring_regs.held_data`` into one
``ring_clk`` leaf that spans some 200 um, where the builder's own choice keeps
them apart, and the 30-sink clk leaves reach 63.7 to 75.1 ps. Leaving the
clustering to the builder but the diameter open (30 sinks, diameter chosen by
the builder) gave 200 um clusters on the ungated tree and setup −95.2 ps,
hold −157.5 ps before repair. That trial ran on a working copy of the stage
that moved 15 launch registers before repair, so it is not in the table.
Building ``ring_clk`` in a second ``clock_tree_synthesis`` call with its own
clustering stops with ``[ERROR CTS-0065] Normalized values in the LUT should
be in the range [1, 1023]``, so options can't be set per clock.

Dropping the dummy loads (C) keeps the builder's tree and saves 0.75 mW,
8.8%. The register spread grows by 2.4 ps at SS and 1.4 ps at FF, the port
registers stay within −16.4 and +7.5 ps of the mean against the 30 ps limit,
repair ends at the same slack, and flop clock slew stays under 28 ps.

3 Settings
==========

flow/cts.tcl builds the tree as in trial C, adding ``-dont_use_dummy_load``
to the options of release 1.1. The larger clusters stay out until a setting
is found that holds flop clock slew under the 60 ps limit at TT. A next trial
is 20 sinks within 40 um for clk, which would still take about a third of the
leaf buffers away.

4 Not checked, and weaknesses
=============================

- Every figure rests on the placement estimate. No trial was taken through
  global routing, extraction or sign-off, and the clock wires of the
  estimate use the fitted clock RC of flow/backend_setup.tcl.
- TT power counts every gated branch as running, and the workload figure of
  the change is not measured. The saving at the workload will be smaller
  than 0.75 mW by the gated share of the dummy loads.
- Slack after repair is held at the repair's 15 ps margin in every trial, so
  it cannot rank the trees. The slack before repair and the repair effort
  (hold buffers, area) are given for that.
- Trial F's repair reads hold +5.4 ps at SS against +9.8 ps for C. This was
  not traced.
- The macro gate of ``u_est.u_fb0`` stands about 58 um from its macro's clock
  pin (GCLK at 174, 72 um, pin at 145, 43 um), and the pin reads 168.2 ps of
  slew at TT in the placement estimate, against the specification's rule
  that each gate stands beside its macro's clock pin. The other macro pins
  were not examined one by one.
- ``scripts/clock_tree.tcl`` fails on a database without a tree
  (``STAGE=3_5_place``: ``FAIL no clock buffer in 3_5_place``), and that was
  run. It is a report, not a check, and is run by hand::

     env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 FLOW_OUT=build/flow THREADS=1 \
       STAGE=4_1_cts openroad -no_init -no_splash -exit scripts/clock_tree.tcl
