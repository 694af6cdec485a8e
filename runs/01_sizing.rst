.. ===========================================================================
.. 01_sizing.rst  First synthesis and the choice of N_LAG
.. ===========================================================================

=====================================
Run 01: first synthesis and N_LAG
=====================================

The full RTL was synthesized by ``make synth`` (flow/synth.tcl, ASAP7 LVT at SS,
Booth multipliers and prefix adders) first at the planned ``N_LAG`` = 3 and
then at 1. The estimation side alone was also synthesized at every value from 1
to 5 with the same script. Counts are mapped cells, macros included.

The per-unit counts of the top at ``N_LAG`` = 3, from build/flow/synth_units.rpt,
are summarized below.

================================== =========
Part                               Cells
================================== =========
forward path                       30,918
estimation side                    62,517
coefficient bank, ring, syncs      3,991
top glue                           64
total                              97,490
================================== =========

That netlist still had the first LMS unit (6,660 cells), which was then cut to
about 4,380 by computing one trim a cycle.

One replica lag (interpolator and correlator) costs about 10,900 cells, against
the plan's 8,500, and the forward path 30,900 against 20,000. The estimation
side alone gave the totals below.

======== ================ ===================================================
N_LAG    hrpd_est cells   hrpd cells
======== ================ ===================================================
1        44,585           79,647 measured
2        53,330           about 88,300
3        61,060           about 96,000 (97,490 measured with the first LMS)
4        73,258           about 108,200
5        83,958           about 118,900
======== ================ ===================================================

The plan sets ``N_LAG`` to the value whose cell count comes nearest 49,000, so
the built value is 1. Its synthesized netlist has 79,647 cells, 7,954 of them
flip-flops, and 15,871 um² of area including the eight macros (5,618 um²). The
plan's 49,000 cells and 5,900 um² of logic are exceeded by about 60% and 75%.
The locked ceiling is 98,000 cells, and the size check allows 1.5 times that.

With one lag the tracker compares ratios across captures (doc/specification.rst
section 7.7), which the bench covers in the ``estimation_edges``,
``ratio_edges`` and ``tracker`` runs.
