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
58 um from the pin (section 6).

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

3 Far sinks of a leaf
=====================

In trial F the ``ring_clk`` leaf ``clknet_leaf_13_ring_clk`` holds 30 sinks
on one row at y = 79 to 82 um: 20 ring registers at x = 12 to 29 um, the five
``u_ring_regs.held_data`` registers at x = 74 to 88 um and their five clones
at x = 185 to 217 um, with the leaf buffer at x = 62 um. The builder formed
exactly 14 clusters for the 419 ``ring_clk`` sinks, 30 each, and the 50 um
diameter did not hold for this one. The same happens on ``clk`` with moderate
clusters: trial G (20 sinks within 40 um) reads 178.9 ps at
``u_est.u_track.ratio_track.energy_key[2]_reg/CLK``. Why the builder lets
the diameter go was not traced.

flow/cts.tcl now splits such leaves after the tree is built. A leaf with a
sink more than 60 um from its buffer is cut along x into groups of at most
50 um. The group nearest the buffer stays, and every other group gets a
copy of the leaf buffer at its centre, driven from the leaf buffer's own
input net so that it keeps its level. A first version hung the copies on
the leaf net itself, which left the long wire on the leaf, and the
``held_data`` registers still read 75.4 ps. On trial F's built database the
split makes four groups and gives the following lines.

.. code-block:: text

   cts: 4 far sink groups split from their leaves
   clock     kind   sinks min_lvl max_lvl  gated    slew_ps  worst_pin
   clk       flop    8067      8     10   4089       49.6  u_est.u_lms.trim_new[1][6]_reg/CLK
   ring_clk  flop     419      3      3      0       24.7  u_ring_regs.weight[50]_reg/CLK

4 Second trials
===============

The second trials run as in section 2, with one thread each, from the same
placed database and commit 56f930a's stage. Every trial adds
``-dont_use_dummy_load`` to the options of release 1.1 and sets the
clustering below. Trials marked "split" also run the leaf split of
section 3 before ``detailed_placement``. Column C is the committed setting
of section 2.

==================================== ============== ============= ============= ============== ==============
Figure                               C              G             H             F, split       H, split
==================================== ============== ============= ============= ============== ==============
Sink clustering                      the builder's  20 in 40 um   24 in 45 um   30 in 50 um    24 in 45 um
Far sink groups split                none           none          none          4              3
Clock network at TT (uW)             7,698.1        6,065.5       5,491.5       5,080.3        5,503.2
clk buffers BUFx24, x12, x12f        87, 624, 48    39, 412, 40   24, 342, 48   32, 278, 32    24, 343, 48
ring_clk buffers                     37             25            21            19             23
Worst flop clock slew, clk (ps)      20.5           178.9         60.3          49.6           59.2
Worst flop clock slew, ring_clk (ps) 27.2           70.5          182.4         24.7           20.9
clk spread SS (ps)                   47.4           90.0          89.4          49.9           89.4
clk port registers SS (ps)           −16.3, +7.5    −20.0, +7.7   −16.5, +16.7  −23.3, +11.3   −16.8, +16.4
ring_clk port registers SS (ps)      −9.9, +38.5    −7.5, +33.7   −7.8, +65.2   −8.6, +67.0    −9.4, +65.4
Setup WNS SS before repair (ps)      −82.7          −68.1         −72.4         −69.7          −72.4
Setup WNS SS after repair (ps)       +14.2          +11.1         +13.4         +14.2          +13.4
Hold WNS after repair, SS, FF (ps)   +9.8, +4.9     +10.9, +4.8   +7.5, +5.0    +5.3, +4.7     +5.1, +5.0
Hold buffers from repair             1,887          1,873         1,855         1,850          1,860
Design area after repair (um²)       17,770         17,691        17,670        17,648         17,670
==================================== ============== ============= ============= ============== ==============

``scripts/clock_report.tcl`` passes on every trial. The 89 to 90 ps clk
spread of G and both H trials comes from a few early or late registers
(minimum 260.8 ps at SS in H against a mean of 315 ps), which were not
traced.

5 Settings
==========

flow/cts.tcl builds the tree with 30 sinks within 50 um, no dummy loads
and the leaf split (F with the split). It is the only trial that holds flop
clock slew at or under 50 ps at TT on both clocks, which leaves 10 ps of the
60 ps limit for the step to extracted wires. The tree falls from 7,698 to
5,080 uW at TT, with 37 fewer hold buffers and the same setup slack after
repair. The clk port registers stay within −23.3 and +11.3 ps of the mean
at SS.

Two figures are worse than the committed setting. Hold after repair reads
+5.3 ps at SS against +9.8 ps and +4.7 ps at FF against +4.9 ps, both at the
repair's 5 ps margin, as in release 1.1 (+4.7 ps at FF). The ``ring_clk``
port registers reach +67.0 ps from the mean at SS against +38.5 ps. The
ring ports have 1.6 ns budgets on a 4 ns period, and the committed setting
was already past 30 ps there.

6 Not checked, and weaknesses
=============================

- The 49.6 ps of the chosen setting is 0.4 ps under the 50 ps goal, and
  the slew does not fall steadily with the cluster size (H reads 59.2 ps
  with the split). It rests on this netlist, so the slew is to be read
  again once the nine new clock gates are in.
- The split moves sinks by distance only. It keeps the level, but the
  copies are not balanced against their sibling leaves, and no trial with
  the split was taken past this stage.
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
