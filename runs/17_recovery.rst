.. ===========================================================================
.. 17_recovery.rst  Threshold-voltage recovery stage after the ECO
.. ===========================================================================

=====================================================
Run 17: threshold-voltage recovery after closure
=====================================================

1 Stage
=======

Release 1.1 dissipates 61.3 mW at the workload against the goal of 55.0 mW.
A new stage, ``make recover`` (flow/recover.tcl), stands between the ECO and
the final stage: it reads ``5_3_eco`` with its extraction at SS and FF,
moves gates to a slower threshold in place and writes ``5_4_recover``, which
flow/finish.tcl now reads. Each gate goes one step at a time, SLVT to LVT
and LVT to RVT. The kit's L, SL and R views of every one of its 212 cells
have the same size, pins and routing obstructions and differ only in their
implant layers. The stage compares them for each master that it swaps and
uses ``swapMaster``, so no wire moves and no net is routed again.

Flops, clock tree cells, clock gates, macros and dont-touch instances keep
their masters. A swap is kept only while the worst setup slack through the
cell stays at least 6.0 ps at SS and its hold slack at SS and FF at least
7.5 ps, or at its own figure before the swap where that was lower. Cells
are swapped in groups by slack (300, 150, 80, 40, 20 and 6 ps), and each
group is checked at once. Cells that miss a margin are taken back half at a
time, from the least slack before the swap, until none misses, and stay
candidates for the groups below. A new slew or capacitance violation takes
back the swap of the net's driver and of the drivers before it. After each
group the design's worst setup and hold may not fall below the lower of
the margin and their figure before the stage. Swapped cells on and beside
the worst path are taken back until they hold. A last pass after a full
timing update checks every swapped cell again.

The written database is then extracted and judged in a session of its own
by flow/recover_check.tcl, which fails on a floor missed by more than
0.5 ps, a new electrical violation, an RVT cell below the setup margin,
a change in the port constraints' reference registers, or a difference of
more than 0.5 ps from the stage's own view. ``make recover-check-test``
builds a copy of ``5_4_recover`` with every gate at RVT and requires the
check to refuse it. The stage writes ``recover.rpt`` with the swaps by
master, the cells by threshold, the timing before and after and the TT
power before and after.

2 Margins
=========

The swaps keep every wire, so each swapped path is timed on the extraction
that sign-off repeats. The margins are nevertheless those of a path whose
nets could be routed again: the gap from global routes to extraction
measured on run 10 (runs/11_eco_view.rst, section 1) was +5.6 ps in setup
and +7.3 ps in hold at its 95th percentile, rounded up to 6.0 and 7.5 ps.
The ECO's repair view differed from extraction by 8.6 ps in round 1 and
3.3 ps in round 2 of run 12. Those figures concern nets that the ECO routed
again and do not apply to an in-place swap.

3 Run
=====

The stage ran by hand (``THREADS=2``) on a copy of ``5_3_eco.odb`` of the
release 1.1 reference build, whose RTL and flow are those of 23ffb13, with
the scripts of the commit that adds this record, less two later changes
to the wording of its report. It took 22 min of wall
time on a loaded machine, 17.7 min of them up to the written database. Its
own lines:

.. code-block:: text

   recover before ss: setup WNS     5.0 TNS        0.0, hold WNS    15.8 TNS        0.0
   recover before ff: setup WNS   272.6 TNS        0.0, hold WNS     8.2 TNS        0.0
   recover: 76628 candidates; excluded: flop 8486 {clock gate} 11 macro 8 {clock tree} 1388
   recover: pass 1, threshold 300.0 ps: 24898 swapped, 24897 kept, taken back 0 for timing, 1 electrical, 0 floor; ...
   recover: pass 1, threshold   6.0 ps: 16291 swapped,   878 kept, taken back 15412 for timing, 1 electrical, 0 floor; ...
   recover: final check: 0 cells back to their own master; setup 6.1 ps, hold 8.1 ps, 1061 s
   recover_check: PASS 5_4_recover: setup 6.1 ps, hold 8.1 ps, no RVT cell below 6.0 ps, reference registers as before

The stage moved 61,215 cells: 59,734 from LVT to RVT, 710 from SLVT to RVT
and 771 from SLVT to LVT. XNOR2x2 (9,518), INVx1 (6,721), XOR2x2 (4,520),
AND2x2 (4,506) and AO21x1 (4,203) lead the list. The table below gives the
database before and after, setup at SS and hold at FF from the flow's
extraction.

========================== ============ ============
Figure                     5_3_eco      5_4_recover
========================== ============ ============
Setup WNS at SS            +5.0 ps      +6.1 ps
Hold WNS at FF             +8.2 ps      +8.1 ps
Slew and capacitance pins  0            0
SLVT cells                 5,056        3,575
LVT cells                  81,457       22,494
RVT cells                  0            60,444
SLVT share                 5.8%         4.1%
========================== ============ ============

Setup improves because the RVT inputs load their drivers with about 4%
less capacitance, and no path below the margin carries a swapped cell. A
session with the FF Liberty alone, as a sign-off corner reads it, gives
hold +8.18 ps before and +8.11 ps after.

4 Power
=======

``recover.rpt`` gives the TT estimate with the timer's default activity.
Its absolute figure (403.2 mW) has no meaning for the block, because the
default input activity runs through the XOR-rich datapath. Only the change
is used. ``make power-profile`` (runs/15_power_profile.rst) measured both
databases under the workload with their extractions. The table below sets
them side by side, in mW.

========================== ========== ========== ==========
Figure                     5_3_eco    5_4_recover Change
========================== ========== ========== ==========
TT, default activity       403.170    388.860    -14.310
TT leakage, default        1.182      1.123      -0.059
Workload, combinational    13.917     13.101     -0.816
Workload, sequential       10.322     10.298     -0.024
Workload, block total      37.271     36.430     -0.841
Workload with 3 mW a macro 61.271     60.430     -0.841
========================== ========== ========== ==========

The stage saves 0.84 mW at the workload, 2.3% of the block's own power and
about an eighth of the 6.3 mW that the goal asks. RVT lowers the internal
power of a gate by about 5% and its pin capacitance by about 4%, and the
combinational logic that it may slow takes only 13.9 mW of the 37.3 mW.
The clock network (13.4 mW) and the macros are out of its reach. The goal
is not met by this stage and stays in signoff/pending.

5 Findings
==========

The swap loop was developed on the reference build's ``5_1_global_route``
with its global-route estimate written to SPEF and read back, and on
``4_1_cts``. Four findings shaped the stage.

- Under ``estimate_parasitics -placement`` a swap dropped the estimate of
  the nets at the cell, and the clock reached a swapped flop 3.5 ps early.
  Parasitics read from SPEF are kept across ``swapMaster`` (the swapped
  flop's clock net kept its 5.03 fF). The stage works only on extraction.
- After many thousands of swaps the timer's incremental worst slack went
  stale. It read -499.0 ps at ``u_est.u_basis.u_replica_rotator.st14_x[15]_reg/SI``,
  whose path report gave +813.6 ps, and a full update gave -22.8 ps for the
  design. The floors are therefore judged after a full update, and the
  written database in a new session.
- With flops swapped, a fresh session of the swapped ``5_1`` database read
  hold at the west stream 13.4 ps lower at FF than the session that made the
  swaps. The port constraints take as reference the register nearest the
  mean clock arrival when the SDC is read, and the flops' 3% smaller clock
  pins moved the arrivals enough to choose another one with a different FF
  arrival. Flops therefore keep LVT, as the plan has them, and the check
  requires the same reference registers. Excluding them gave up about 10% of
  the TT estimate's saving.
- A path that touches no swapped cell can still move through slew passed on
  from cells further away (0.08 ps in one trial), so a floor may be missed
  by up to 0.5 ps, and the report gives by how much. None was missed on
  ``5_3_eco``.

Every backend stage now reads the RVT Liberty at SS and FF, as do
flow/setup.tcl, the views' model and flat-timing scripts, so that the
stages after this one time RVT cells. OpenROAD marks the RVT Liberty cells
dont-use (ORD-2056) wherever the database has no RVT master, and lists all
of them in the log. The kit's RVT FF Liberty of the simple cells is a later
release than its SS one, and the timer warns (STA-1111) that XOR2, XNOR2
and HA arcs without a condition are missing from the SS cells. It then
uses the conditional arcs at FF, which gave the same hold as the FF-only
session above.

6 Downsizing
============

Downsizing is left to an earlier stage. A smaller drive changes the
footprint in this kit. Apart from the clock inverters, the clock gates and
two fractional inverters that the flow bans, no two drives of one function
share a footprint, so every downsized cell would need legalization and an
incremental route of its nets. The ECO's incremental route is written into
flow/eco.tcl and would have to be moved into a shared file first. It peaked
at 28.3 GB in the reference build's second round, on a machine of 47 GB
shared with other runs.
The rerouted nets would also need the global-route margins of section 2,
which a swap does not. ``repair_timing -recover_power`` at the global-route
stage is the natural place and was not tried.

7 Final stage
=============

flow/finish.tcl on ``5_4_recover`` first stopped at the fill::

  [ERROR DPL-0050] No fillers found for RVTN.

The placer fills a gap beside an RVT cell only with a filler of the same
implant, so the stage now lists the RVT fillers as well. It then placed
388,063 fillers, and its report reads setup +6.1 ps at SS with no
violation, 86,521 instances and 59.9% utilization, as in release 1.1.
scripts/vt_share.tcl on ``6_final`` gives the following lines.

.. code-block:: text

   LVT      22494   26.0%
   SLVT      3575    4.1%
   RVT      60444   69.9%
   vt_share: SLVT at 4.1% of 86513 cells, within 25%

flow/gds.py streamed the DEF with 243 distinct cells (182 in release 1.1),
each found in the kit's GDS.

8 Not run or not checked
========================

- ``make recover`` and ``make recover-check-test`` were not run through
  make, because the digest chain would rebuild the reference build from
  clock-tree synthesis on. The stage, the check, the test and the final
  stage ran by hand with the recipes' commands, and ``make -n`` shows those
  recipes. The test's check failed as required, on six counts, among them::

    recover_check: FAIL setup -489.07 ps at SS below its floor of 4.99 ps
    recover_check: FAIL 45475 RVT cells below the setup margin, the worst u_est.lag[0].u_interp.g17276 at -489.07 ps
- No sign-off ran on a recovered database, so DRC and LVS with RVT cells
  and fillers beside LVT and SLVT ones are not checked. No view, scan
  shift, clock report or exception count ran on it either.
- The stages before this one were not rerun with the RVT Liberty read.
- The default-activity TT figure is an estimate without meaning in
  absolute terms. The workload figures rest on the typical-only SRAM
  model and are estimates as well.
