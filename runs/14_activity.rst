.. ===========================================================================
.. 14_activity.rst  Register and SRAM activity, workload and idle
.. ===========================================================================

==========================================
Register and SRAM activity at the workload
==========================================

Release 1.1 dissipates 61.3 mW at the workload (run 12). The next release
recovers power by clock-gating register groups that hold their value most of
the time and by clocking each macro only in cycles in which it is read or
written. This record gives the activity that chooses those groups, from the
RTL of release 1.1 under the locked testbench.

1 Method
========

``scripts/register_activity.py`` elaborates the RTL with Yosys
(``read_slang``, the clock gates and macros kept as cells) and takes every
flop as a register group, named by its instance path and register, with the
clock that reaches it: ``clk``, ``ring_clk`` or one of the 11 instances of
``hrpd_clock_gate``. It then builds the locked testbench under a probe top in
Verilator 5.046 (``-j 2``) and runs one case. The probe reads every group half
a period after each edge of its own clock, and counts a load in a core cycle
when any bit has changed since the last sample. It also counts the edges
through each gate and, for each macro, the wrapper's gate enable, ``ce_in``,
writes and reads half a period ahead of the edge that takes them. The script
fails when a tool is missing, the build or simulation fails, the testbench
does not print ``BENCH PASS``, a count is missing, or a group that it expects
is not in the design. ``scripts/test_register_activity.sh`` shows it failing
on a missing case, on a register name that is not in the design and on a copy
of the idle case with one expected code bit flipped (``BENCH FAIL: 1
mismatches``).

Both cases were run at commit 81d1b2e, whose RTL is that of release 1.1
(23ffb13), with these commands and ``--out`` or ``ACTIVITY_OUT`` set to a
build folder of their own::

  python3 scripts/register_activity.py workload
  python3 scripts/register_activity.py idle
  bash scripts/test_register_activity.sh

The design holds 616 groups of 8,362 flop bits in the RTL. The columns of the
script's table are defined below. Every share is of the core cycles of the
case.

============= ================================================================
Column        Meaning
============= ================================================================
Clock %       cycles with an edge at the group's clock pin (25% for ring_clk)
Loads         cycles in which at least one bit of the group changed
Load %        Loads as a share of the core cycles
Idle %        Clock % less Load %, the clocked cycles without a load
Toggle %      changed bits per cycle as a share of the group's bits
============= ================================================================

Groups are sorted by Idle % in whole percent, and by width among equals.

2 Workload
==========

The workload runs 43,000 core cycles (42,999 clock edges) with ten completed
iterations and passes the testbench. The top of the table is below::

  Rank Group                               Bits Clock  Clock %  Loads  Load %  Idle % Toggle %
  1    u_forward.u_trim_mult.st14_scale     112 clk     100.00     10    0.02   99.98     0.00
  2    u_coef_bank.weight_shadow             96 clk     100.00      8    0.02   99.98     0.00
  3    u_forward.u_trim_mult.st14_weight     96 clk     100.00      1    0.00  100.00     0.00
  4    u_coef_bank.commit_trim               80 clk     100.00     84    0.20   99.80     0.01
  5    u_coef_bank.snapshot_trim             80 clk     100.00      9    0.02   99.98     0.00
  6    u_coef_bank.trim_shadow               80 clk     100.00      9    0.02   99.98     0.00
  7    u_forward.u_trim_mult.st14_trim       80 clk     100.00      9    0.02   99.98     0.00
  8    u_coef_bank.commit_g3                 16 clk     100.00     17    0.04   99.96     0.01
  9    u_coef_bank.commit_g5                 16 clk     100.00     14    0.03   99.97     0.01
  10   u_coef_bank.commit_phi3               16 clk     100.00     17    0.04   99.96     0.02
  11   u_coef_bank.commit_phi5               16 clk     100.00     14    0.03   99.97     0.01
  12   u_coef_bank.delay_thresh              16 clk     100.00      2    0.00  100.00     0.00
  13   u_coef_bank.g3_shadow                 16 clk     100.00      3    0.01   99.99     0.00
  14   u_coef_bank.g5_shadow                 16 clk     100.00      3    0.01   99.99     0.00
  15   u_coef_bank.phi3_shadow               16 clk     100.00      3    0.01   99.99     0.00
  16   u_coef_bank.phi5_shadow               16 clk     100.00      3    0.01   99.99     0.00
  17   u_coef_bank.snapshot_g3               16 clk     100.00      3    0.01   99.99     0.00
  18   u_coef_bank.snapshot_g5               16 clk     100.00      3    0.01   99.99     0.00
  19   u_coef_bank.snapshot_iteration        16 clk     100.00     10    0.02   99.98     0.00
  20   u_coef_bank.snapshot_phi3             16 clk     100.00      3    0.01   99.99     0.00

The bit-weighted summary by clock is the following.

====================== ====== ======= ====== ====== ======== ========= =========
Clock                  Bits   Clock % Load % Idle % Toggle % Load <10% Load <50%
====================== ====== ======= ====== ====== ======== ========= =========
clk                    3,943  100.00  56.67  43.33  20.90    1,302     1,364
ring_clk               414    25.00   0.09   24.91  0.03     414       414
u_est.u_capture_gate   264    50.03   29.45  20.58  8.63     2         264
u_est.u_readout_gate   2,897  49.24   44.20  5.04   16.44    45        2,897
u_est.u_update_gate    844    0.61    0.09   0.52   0.03     844       844
====================== ====== ======= ====== ====== ======== ========= =========

Of the 3,943 bits on the ungated ``clk``, 1,302 (33.0%, or 15.6% of all flop
bits) load in fewer than 10% of cycles and 1,364 (34.6%) in fewer than 50%.
By unit, the 1,302 bits are the coefficient bank (665, all below 0.1%), the
trim multipliers (432: the 288 bits of ``st14_scale``, ``st14_weight`` and
``st14_trim``, and ``st15_product_slice2`` at 6.1%), the replica gain (72),
the stage-1 coefficient registers (33), the sequencer (35), the 34 switch
tokens, 17 stage valid bits and the reset fan-out (14).

The macros are listed below, in cycles out of 42,999. "Clocked" counts edges
through the macro's gate and includes the 42 cycles in which the core reset
holds it open. "On, no ce" is gate enable without ``ce_in``, and "ce, off" is
``ce_in`` while the gate is closed.

========= ======= ======= ===== ===== ===== ========= =======
Macro     Gate on Clocked ce_in Write Read  On, no ce ce, off
========= ======= ======= ===== ===== ===== ========= =======
u_ref0    10,752  10,794  5,376 2,816 2,560 5,376     0
u_ref1    10,427  10,468  5,213 2,653 2,560 5,214     0
u_ref2    10,240  10,282  5,120 2,560 2,560 5,120     0
u_ref3    10,240  10,282  5,120 2,560 2,560 5,120     0
u_fb0     10,752  10,794  5,376 2,816 2,560 5,376     0
u_fb1     10,403  10,444  5,201 2,641 2,560 5,202     0
u_fb2     10,240  10,282  5,120 2,560 2,560 5,120     0
u_fb3     10,240  10,282  5,120 2,560 2,560 5,120     0
========= ======= ======= ===== ===== ===== ========= =======

3 Idle
======

The idle case (``+test=idle``, 4,400 core cycles) switches in the workload's
converged weights, trims and coefficients and then streams random samples, one
a cycle, with random receiver words and adaptation never enabled. It passes
the testbench with 4,396 core and 1,097 ring checks and 4,339 samples
matched. Its summary by clock is the following.

====================== ====== ======= ====== ====== ======== ========= =========
Clock                  Bits   Clock % Load % Idle % Toggle % Load <10% Load <50%
====================== ====== ======= ====== ====== ======== ========= =========
clk                    3,943  100.00  63.68  36.32  29.10    1,131     1,145
ring_clk               414    25.01   0.20   24.81  0.06     414       414
u_est.u_capture_gate   264    0.95    0.09   0.87   0.04     264       264
u_est.u_readout_gate   2,897  0.95    0.01   0.94   0.00     2,897     2,897
u_est.u_update_gate    844    0.95    0.00   0.95   0.00     844       844
====================== ====== ======= ====== ====== ======== ========= =========

Every gate opens only in the 42 reset cycles, and no macro sees ``ce_in``. The
ungated ``clk`` bits then load in 63.7% of cycles and toggle at 29.1%, against
56.7% and 20.9% at the workload, because the random amplitudes move the high
product slices that the workload's narrow envelope leaves still
(``st15_product_slice2`` loads in 81% of cycles here and in 6.1% at the
workload).

4 Findings
==========

- Every macro gate is open in twice as many cycles as its ``ce_in``, within
  one cycle (for example 10,240 against 5,120), because the wrapper's enable stays high
  through the whole capture or readout pass while the macro is accessed every
  second cycle. Gating each macro with its own ``ce_in`` halves the macro
  clock edges (83,294 to 41,646 over the eight macros) and removes the 42
  reset edges as well.
- About a third of the ungated ``clk`` bits hold their value in more than
  99.8% of cycles: the coefficient bank's shadows, snapshots and commit
  registers, the configuration registers, the trim multipliers' stage-14
  weight, trim and scale, and the stage-1 and replica-gain coefficient copies.
  Each has a local load condition (a ring write, a commit, a snapshot or the
  switch token) that can serve as a gate enable.
- ``u_coef_bank.commit_trim`` and ``commit_g3`` to ``commit_phi5`` (144 bits)
  load in every cycle without an enable, so they follow the LMS unit's working
  values (84 loads of ``commit_trim``) although only the value of the commit
  cycle is used (10 commits).
- The 414 ``ring_clk`` bits are clocked in 25% of core cycles and load in
  0.09% of them, weighted by bits.
- The capture and readout gates are open in 50.0% and 49.2% of cycles and their
  datapath registers load in up to 49.3% and 47.8%, so the unit gates follow
  the work closely at the workload. The estimation side is busy in almost
  every cycle of the workload, which leaves the unit gates little to recover
  there. The update gate is open in 0.61% of cycles.

5 Not checked
=============

No power figure was computed. The counts are of the RTL, whose 8,362 flop bits
differ from the 8,486 scan flops of run 12's netlist by the cloned and
synthesized registers, and a flop whose output is never read is dropped by the
elaboration. Verilator is two-state, so no unknown value is counted. The idle
case is not in the sign-off bench list and was run only with Verilator. The
case files were regenerated into a separate folder and compared with
``tests/cases``, every folder equal, in place of ``make cases-check``.
