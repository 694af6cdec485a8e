.. ===========================================================================
.. 16_closure_margin.rst  Setup at global route without the ECO
.. ===========================================================================

=======================================
Run 16: setup at global route, no ECO
=======================================

1 Cause
=======

Run 12 signed off at +5.0 ps of setup at SS, exactly the ECO's margin,
because its global-route stage ended at −35.5 ps (runs/13_closing_run.rst,
section 4). Run 13, the rebuild of release 1.1 at 56f930a with the flow of
23ffb13 (runs/20_power_release_1_1.rst), gave the same stage figures (−30.6 ps placed, +14.9 ps after the
clock tree, −44.5 and −35.5 ps at global route), so its databases stand in
for run 12's. All 37 failing endpoints of its global-route stage are
launched by ``u_est.u_seq.slot_shift[0]_reg_clone`` and captured in
``u_est.lag[0].u_interp``::

     2   16.0   59.0   24.7   24.7 ^ clk (in)
     1    4.2   14.6   38.0   62.7 ^ delaybuf_11_clk/Y (BUFx24_ASAP7_75t_L)
     7   27.7   29.4   46.9  345.5 ^ clkbuf_5_23__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
     6   11.1   21.3   44.5  389.9 ^ clkbuf_leaf_298_clk_regs/Y (BUFx12_ASAP7_75t_L)
                21.4    1.0  390.9 ^ u_est.u_seq.slot_shift[0]_reg_clone/CLK (SDFHx4_ASAP7_75t_SL)
     3    3.9   10.0   11.5  505.4 v u_est.lag[0].u_interp.g12865/Y (INVx11_ASAP7_75t_SL)
    51   58.8   19.5   26.6  532.1 v load_slew23137/Y (BUFx24_ASAP7_75t_SL)
     6    9.9   31.6  117.6  649.7 v wire23136/Y (BUFx24_ASAP7_75t_SL)
    14    8.4   18.3   28.4 1310.0 ^ clkbuf_leaf_193_u_est.lag[0].u_correlator.clk/Y (BUFx12_ASAP7_75t_L)
                18.9    1.7 1311.7 ^ u_est.lag[0].u_interp.outer_late_product[0][18]_reg/CLK (SDFHx1_ASAP7_75t_L)
                             -35.5   slack (VIOLATED)

Three things add up on this path. The clone drives the shift select to a
whole interpolator from one place, so the select reaches its far loads
through a chain of repair buffers. The launch clock arrives 79.2 ps after
the capture clock (section 3). And the stage repairs setup before its hold
buffers, legalization and incremental route, which took the worst endpoint
from the repair's own +5.0 ps to −35.5 ps with no later setup repair.

2 Clone copies by load count
============================

flow/clone.tcl (commit d4786df) still picks a register when its loads span
more than 40 um or it starts a failing path, but it no longer makes exactly
two copies. The loads are cut along the longer side of their box into
groups of at most 24, one copy for each group, and every copy is placed at
the middle of its group. On run 13's global-placed database the stage
cloned the same 296 registers into 441 copies (296 before), which adds 145
flops (8,631 against 8,486) and lengthens each core chain by 10 flops to
547 or 548. The loads of ``slot_shift[0]_reg`` are now split five ways and
those of ``commit_write_reg`` seven ways, at most 24 in each group.

Detailed placement then read −16.5 ps (TNS −0.45 ns), against −30.6 ps
(TNS −1.07 ns) in run 13, and the global-route stage of trial 16a read
−0.1 ps after its hold buffers, against −35.5 ps (section 5).

The split acts on the register's own net only. The interpolator inverts the
select in its own logic (``u_interp.g12865``), and the net behind that
inverter is not split. In trial 16d it still carries a BUFx24 with 46 loads
at 49.3 fF, on a path of +10.5 ps::

    14   13.2   16.7  449.3 v u_est.lag[0].u_interp.g12865/Y (INVx6_ASAP7_75t_SL)
    46   49.3   31.1  480.4 v load_slew23031/Y (BUFx24_ASAP7_75t_SL)
    32   36.8   47.3  527.7 v u_est.lag[0].u_interp.g12974/Y (AND2x6_ASAP7_75t_SL)

The message of d4786df says that this net is gone, and that the stage
inserted 1 hold buffer against 237. Both are wrong. The net remains as
shown, and the hold figure is the resizer's own line, which reads 1 in
trial 16a while the database gained 287 hold cells (section 5).

3 Clock arrival of the clone
============================

3.1 Cause in the tree
---------------------

The tree of release 1.1 has one net from the ``clk`` port to the macro and
unit gates, through three buffers, and one for the ungated registers, which
the builder's latency balancing starts with four delay buffers (120 ps).
The readout gate's tree follows its ICG. A path from an ungated register
into a gated unit therefore shares the port alone, and the 5% derate acts
on the whole of both trees (no reconvergence credit).

On run 13's global routes the two trees are balanced at their medians
(379.1 ps for the ungated registers, 372.7 ps behind the readout gate, late
arrivals at SS). The clone sits at the late end of its tree (390.9 ps)
and the captures near the early end of theirs. The clone's last two
levels take 46.9 and 44.5 ps against 28.4 and 28.4 ps on the capture side.
In the interpolator's region the ungated tree has one level-5 buffer whose
seven leaves span 42 um, and the clone's leaf drives only the five slot
clones and a dummy load (INVx8). Of the 79.2 ps between launch and capture,
about 44 ps is this skew and about 35 ps the derate.

On the tree of c42698f (no dummy loads, leaves of up to 30 sinks), trial
16d reads 360.9 ps at ``slot_shift[0]_reg_clone4`` against 309.8 ps at its
capture, 51.1 ps in all, of which about 18 ps is skew and about 33 ps the
derate. Again the port is the only shared point.

3.2 Launch-side trial, not kept
-------------------------------

A step after the tree moved each ungated register whose worst path ends
behind a gate, and whose clock arrives later than its capture's, onto a
buffer of its own tree within 25 um that arrives earlier, never ahead of
the capture, and only where the slack on its inputs paid for the move. The
following table gives its effect.

================================ ============== ============== ==============
Figure                           Without        With           Tree
================================ ============== ============== ==============
Registers moved                  ..             26, by 1 to    release 1.1
                                                12.6 ps
Clock tree, before repair (TNS)  −7.38 ns       −7.74 ns       release 1.1
Global route, before repair      −46.6 ps       −55.1 ps       release 1.1
Global route, after hold buffers −0.1 ps        +0.3 ps        release 1.1
Registers moved                  ..             15, none of    c42698f
                                                the slot ones
Global route, after hold buffers +3.5 ps        +3.4 ps        c42698f
================================ ============== ============== ==============

The step gains nothing, and it is not in the flow. Within 25 um of the
slot clones their tree holds only their own leaf and its parent, which
arrives 41 ps earlier, more than the launch is late on a like-for-like
basis. The derate part cannot be moved to the launch side at all, because
the slot registers' own inputs come from the LMS unit's gated tree through
the same unshared path (38.6 ps of input slack at global route in run 13,
19.0 ps after the clock tree). Only a tree in which a gated unit's ICG hangs
below part of the register tree, so that both share buffers, would cut the
derate. That is a change of the tree builder's structure and is left to
the clock tree settings (runs/18_clock_tree.rst).

4 Setup repair after the hold buffers
=====================================

flow/global_route.tcl (commit 159d3d5) now times the design again after
the hold buffers, legalization and incremental route, repairs setup with
the same 5 ps margin, legalizes in a second incremental session and times
once more. A final hold check follows. Hold is repaired again only if it
fails outright at either corner, because every buffer added there costs
setup. No second incremental session stopped on GRT-0229.

Trial 16c ran the new stage on run 13's clock-tree database::

   global route after hold repair ss: setup WNS   -35.5 TNS     -607.5, hold WNS    17.1 TNS        0.0
   [INFO RSZ-0094] Found 41 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 37 buffers.
   [INFO RSZ-0051] Resized 98 instances: 33 up, 0 up match, 0 down, 65 VT
   global route after setup repair ss: setup WNS     4.2 TNS        0.0, hold WNS    17.1 TNS        0.0
   global route after setup repair ff: setup WNS   261.1 TNS        0.0, hold WNS     9.0 TNS        0.0
   global_route: hold 9.0 ps after the setup repair

The final hold check did not repair in any trial. The database holds 2,166
hold cells at the end of trial 16c and of run 13's stage alike, so the
setup repair added none.

5 Results at global route
=========================

Each trial ran the flow scripts by hand at ``THREADS=2`` in its own folder,
from copies of run 13's databases. Trials 16a to 16c use flow/cts.tcl of
56f930a, trials 16d and 16e that of a7ae3eb (c42698f's tree), and every
trial the clone.tcl of d4786df and the global_route.tcl of 159d3d5. The
placement of 16a is also that of 16b, 16d and 16e.

===== =============================================================
Trial Change against run 13
===== =============================================================
16a   clone copies by load count, setup repair after the hold buffers
16b   16a with the launch-side step of section 3.2
16c   setup repair after the hold buffers only
16d   16a on c42698f's tree, the flow of commit 159d3d5
16e   16d with the launch-side step
===== =============================================================

The table gives each trial's figures. Setup is at SS and hold at FF, in ps,
from the flow's own lines. Hold cells are counted in the databases.

============================== ======== ======== ======== ======== ======== ========
Figure                         Run 13   16a      16b      16c      16d      16e
============================== ======== ======== ======== ======== ======== ========
Placed WNS                     −30.6    −16.5    −16.5    −30.6    −16.5    −16.5
Clock tree, after repair       +14.9    +14.2    +15.0    +14.9    +13.2    +13.2
Clock tree, hold               +4.7     +5.0     +5.0     +4.7     +5.0     +5.0
Hold cells after clock tree    1,909    1,953    1,951    1,909    1,832    1,832
Global route, before repair    −44.5    −46.6    −55.1    −44.5    −43.2    −44.7
After the hold buffers         −35.5    −0.1     +0.3     −35.5    +3.5     +3.4
End of stage, setup            −35.5    +5.1     +5.0     +4.2     +5.1     +5.1
End of stage, hold             +9.0     +9.0     +9.0     +9.0     +8.7     +8.2
Hold cells added at the stage  257      287      302      257      279      278
Failing endpoints at the end   37       0        0        0        0        0
Design area (um²)              17,870   17,856   17,857   17,874   17,679   17,679
Overflow                       0        0        0        0        0        0
============================== ======== ======== ======== ======== ======== ========

The flow at 159d3d5 ends the stage at +5.1 ps (trial 16d), and +3.5 ps
before its new setup repair, where run 13 ended at −35.5 ps. Both fixes
reach the margin alone on the tree of release 1.1: the copies leave −0.1 ps
for the repair, and the repair alone reaches +4.2 ps.

The stage inserts more hold cells with the copies (287 against 257 on the
same tree), and the clock tree stage 44 more. On c42698f's tree the two
stages together insert 2,111 against run 13's 2,166. The resizer's own
count of inserted hold buffers is not reliable: it printed 237, 1 and 279
where the databases gained 257, 287 and 279.

Each clock-tree stage took 8 to 12 min and each global-route stage 22 to
30 min at two threads. The memory of the sessions was not recorded.

6 Not run or not checked
========================

- No trial was routed in detail, so neither fix is measured on extracted
  parasitics, and the ECO was not run. Whether sign-off keeps more than the
  ECO's 5 ps margin is therefore open.
- The bound of 24 loads was the only value tried. A register whose net
  needs a BUFx24 is not picked by that test, only by its load count, and
  the select's inverted net inside the interpolator (section 2) is not
  split.
- The 145 added flops were not run through sign-off's equivalence, the scan
  shift simulation or the power profile. Their clock power is not measured.
- The trials used the RTL of 56f930a. The RTL now adds clock gates in the
  coefficient bank and the forward path, and no trial was made with it.
- The hand-off timing offset at the SS output ports (runs/09_views.rst,
  section 8) was not traced.
