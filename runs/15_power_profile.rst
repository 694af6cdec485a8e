.. ===========================================================================
.. 15_power_profile.rst  Power breakdown of release 1.1 before routing
.. ===========================================================================

=====================================================
Run 15: power profile of release 1.1 by stage
=====================================================

1 Method
========

Sign-off gives the block's power only at the final database and only as
totals by class and a table of instances. ``make power-profile`` measures
any stage database under any bench case, so that a change can be judged at
placement or global routing, and it breaks the figure down. It runs
``scripts/power_profile.sh`` in four steps:

1. ``scripts/power_profile_netlist.tcl`` writes the database's netlist,
   without the tap cells.
2. Yosys models every kit cell from the TT Liberty of each threshold voltage.
   It cannot read the ICG's state table, so the script adds its own model of
   the clock gate (a latch open while ``CLK`` is low, then an AND). Verilator
   5.046 builds the locked testbench on that netlist with the project's SRAM
   model under ``scripts/power_profile_tb.sv``, which only writes a SAIF file
   of every net of ``dut``. The build is kept while the netlist and models are
   unchanged. The run must end with ``BENCH PASS``. The bench holds
   ``scan_en``, ``test_mode`` and the scan inputs low.
3. ``scripts/power_profile.tcl`` reads the TT Liberty of LVT, RVT and SLVT
   and the SRAM's Liberty in OpenROAD, with ``constraints/func.sdc`` and
   propagated clocks. Parasitics are estimated from placement, or from global
   routes at ``5_1``, or read from a SPEF, which a routed database must have.
   Every pin of every net takes the simulated toggle rate and duty.
4. ``scripts/power_profile.py`` writes the tables (TSV) and a summary.

A pin counts as annotated only where the rate that OpenSTA uses is the
simulated rate of its net within 1%, or a constant, and the run fails above
5% of pins without one. The rate is compared rather than the origin that
OpenSTA reports, because OpenSTA keeps the SDC clock's rate on an ungated
clock pin and derives a clock gate's output from its enable, whatever is set
on them. The script also fails on a missing file, a failed build or
simulation and any SAIF or activity line that it cannot parse.
``make power-profile-test`` shows it failing on a missing case, a truncated
SAIF, a copy of the workload with one expected code changed in cycle 4,999
(``MISMATCH core cycle 4999 pa_code[0]``, ``BENCH FAIL: 1 mismatches``) and an
activity file of 999 nets (98.89% of pins unannotated).

The databases are those of the release 1.1 reference build (commit 56f930a,
whose RTL and flow are those of 23ffb13), copied to a build folder of this
run. The scripts are those of commit 0ba000c. The commands were::

  make power-profile FLOW_OUT=<copy> POWER_STAGE=4_1_cts THREADS=3
  make power-profile FLOW_OUT=<copy> POWER_STAGE=4_1_cts POWER_CASE=idle THREADS=3
  make power-profile-test FLOW_OUT=<copy> POWER_STAGE=4_1_cts THREADS=3
  make power-profile FLOW_OUT=<copy> POWER_STAGE=3_5_place THREADS=3
  make power-profile FLOW_OUT=<copy> POWER_STAGE=5_1_global_route THREADS=3
  make power-profile FLOW_OUT=<copy> POWER_STAGE=6_final POWER_SPEF=<copy>/6_final.spef THREADS=3

The simulation build takes about 6.5 minutes on three threads, the workload
run 49 s and the power session about one minute.

2 Result at the clock tree
==========================

The workload run on ``4_1_cts.odb`` passes (``BENCH PASS``, 43.0 us) and
annotates all but 1,522 of 297,886 pins (0.51%). The unannotated pins are
the outputs of the 592 dummy clock loads that CTS leaves unconnected and 930
pins on the SRAM read data nets (the ``rd_out`` pins and the readout gates
that they drive). OpenSTA reports those as ``unknown`` although the
simulation gives them toggles, so the read data nets carry no switching
power. 5,530 ungated clock pins take the clock's rate, which the simulation
confirms.

The total by class is given below. The SRAM macros are at their Liberty
power.

===================== ====== ============ ============= =========== ==========
Class                 Cells  Internal mW  Switching mW  Leakage mW  Total mW
===================== ====== ============ ============= =========== ==========
Clock tree buffers    1,388  3.763        3.072         0.006       6.842
Clock gates           11     0.008        0.034         0.000       0.042
Sequential            8,486  8.832        1.608         0.034       10.475
Combinational         75,929 7.285        6.925         0.115       14.325
SRAM macros           8      5.269        0.000         1.031       6.300
Total                 85,822 25.158       11.640        1.187       37.985
===================== ====== ============ ============= =========== ==========

Sign-off adds the specification's 3 mW to each macro (the limits' ``[power]
macro_mw``), which gives 61.985 mW at this stage against sign-off's 61.3 mW
on the final database. The macros' own Liberty power is 0.78 to 0.81 mW each.

The clock network is split in the next table. The register clock pins are
the internal power of the 8,486 registers recomputed with every other pin of
theirs still. The class table counts that power as sequential.

============================ ====== ========= =======
Part                         Cells  Total mW  Share
============================ ====== ========= =======
Tree buffers and inverters   1,388  6.842     18.0%
Clock gates                  11     0.042     0.1%
Register clock pins          8,486  6.700     17.6%
Clock network                       13.584    35.8%
============================ ====== ========= =======

By threshold voltage, LVT cells take 29.698 mW, SLVT 1.986 mW and the macros
6.300 mW. The database has no RVT cell. Internal power is 66.2% of the
total, switching 30.6% and leakage 3.1%.

The units below are those of the layout picture.

============================== ====== =========
Unit                           Cells  Total mW
============================== ====== =========
Forward path                   30,985 13.373
SRAM macros                    8      6.300
Basis generators               12,178 3.736
Lag correlators                10,761 2.166
Weight correlator, energies    10,404 2.310
LMS unit                       4,356  0.147
Delay tracker                  4,509  0.086
Readout, capture, sequencer    2,471  0.838
Ring node and registers        1,926  0.133
Coefficient bank               2,448  0.817
Clock tree and top buffers     5,776  8.077
============================== ====== =========

The tree's 1,388 cells are 781 buffers, 15 delay buffers and 592 dummy
loads. The ``clk`` tree has 12 levels from the root. Levels 10 and 11 hold
961 of its cells and 5.6 mW of its power, and level 12 holds 256 dummy loads
(0.12 mW). The 668 BUFx12 take 4.953 mW (7.4 uW each) and
the 92 BUFx24 1.337 mW (14.5 uW each). The ``ring_clk`` tree has 5 levels and
0.13 mW.

3 Stages
========

The workload was measured at each stage of the same build, as listed below.
The totals carry the macros' Liberty power.

================= ===================== ========= ============= ============
Stage             Parasitics            Total mW  Clock net mW  Unannotated
================= ===================== ========= ============= ============
3_5_place         placement estimate    29.527    5.259         1.39%
4_1_cts           placement estimate    37.985    13.584        0.51%
5_1_global_route  global routes         38.414    13.788        0.51%
6_final           extracted (TT)        37.271    13.433        0.51%
================= ===================== ========= ============= ============

At placement one port driver reaches every clock pin, and the first run gave
163.8 mW, 142.5 mW of it in the registers, from a clock slew of several
nanoseconds. The script now gives every clock load the mean sink slew of the
tree at ``4_1_cts`` (14.7 ps at TT) before the tree is built, so that figure
leaves the tree out and is fit only for the data path. It also flags 3,114
gated clock pins at placement, which OpenSTA times at a rate that it derives
from the gate's enable rather than at the simulated one. Their clock power is
low by about 1.6 mW against ``4_1_cts``. From the clock tree on, no gated pin
is flagged.

4 Final database against sign-off
=================================

On ``6_final.odb`` with its extracted SPEF, the profile gives 37.271 mW with
the macros' Liberty power, or 61.271 mW with 3 mW per macro added. Sign-off's
instance table of the same database (its ``power`` step in this build) sums
to 37.348 mW, or 61.348 mW with the macros' figure, against the 61.3 mW of
release 1.1. Both read the same extraction. Every one of the 86,521
instances of the profile is in that table, and its 392,843 further rows
(fillers and taps) are at zero. The differences below are sign-off's figure
less the profile's, over the matched instances.

============================== ============ =====================================
Part                           Difference   Cause
============================== ============ =====================================
8 SRAM macros                  +0.069 mW    switching power on ``rd_out``
Readout gates on the read data +0.007 mW    input activity of those nets
Every other instance           +0.001 mW    a few toggles on quiet nets
Total                          +0.077 mW    0.21% of sign-off's figure
============================== ============ =====================================

The kit's Liberty gives ``rd_out`` a ``rising_edge`` arc from ``clk`` and no
function, and OpenSTA then treats the read data as the output of a register
whose activity it does not know. It does so with a SAIF as well as with set
activities. Sign-off's own session gives those nets their simulated activity.
The profile leaves them at zero and lists them as unannotated. 14,335
instances differ by more than 1%, almost all of them on nets that toggle a
few times in the run. For example g71325, an INVx4 that drives
``u_forward.st13_token_w`` (4 toggles in the simulation), takes twice
sign-off's internal and switching power. The likely cause is the transitions
out of the simulator's initial state in the first cycles, which differ
between the two runs, but it was not traced further. Together these
instances account for under 0.01 mW.

5 Idle case
===========

The idle case (4.4 us, forward path streaming, adaptation never enabled)
passes on the ``4_1_cts`` netlist and gives 24.840 mW with the macros'
Liberty power (1.232 mW), or 48.840 mW with 3 mW per macro added. The clock
network takes 9.774 mW of it (tree 4.848 mW, register clock pins 4.920 mW).
The case starts with its reset, so the figure includes those cycles.

6 Not checked
=============

- Glitches are not counted, because the simulation has no delays.
- The SRAM read data nets take no activity (930 pins, 0.08 mW at the final
  database, above).
- At placement the tree is missing and the gated clock pins are flagged
  (section 3).
- The workload's reset and first cycles are inside its average.
- The idle case was run on ``4_1_cts`` only.
