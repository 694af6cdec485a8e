.. ===========================================================================
.. 23_closing_run_1_3.rst  Run 16, the closing run of release 1.3
.. ===========================================================================

=====================================
Run 16: closing run of release 1.3
=====================================

Run 16 built the RTL of commit ecaf6ff with the flow and constraints of
release 1.2.1. ``make gds THREADS=12`` ran in a clean clone of ecaf6ff
beside the checkout from 01:29 to 02:27. The clone was then brought to
commit 1c11af3, which adds the model, cases, checks and documents of the
same change, and ``make signoff THREADS=12`` ran there from 02:28. No
digest of a stage input changed between the two commits (all nine digests
of synthesis to detailed placement were recomputed and left unchanged), so
make rebuilt no stage and the sign-off read the database of the first
command. The pending list was empty.

1 The change
============

Two faults of the estimation side were found by simulating the RTL of
6fb4501 against the specification.

1.1 A DELAY_INIT write in cycle a
---------------------------------

The coefficient bank registers ``delay_init_write`` once after the write
is applied, and the LMS unit chose between "at once" and "at the commit"
on the sequencer's running state of that later cycle. A write applied in
cycle a, the last idle cycle, was therefore held until the commit of the
iteration that started at a + 2, which captured at the old offset and
committed 192 cycles early in the failing case (d = 64 before, 1600
written). The sequencer now registers its idle state (``was_idle``), and
the unit applies a write at once when the sequencer was idle in the apply
cycle. The bench case ``core_reset`` holds the failing input: a write of
0x0640 decided at E1 of ``ring_clk`` after ``rst_n`` falls, held through a
core reset of 33 cycles and applied in cycle a. The model requires d = 1600
with o = 200 for the iteration that starts at a + 2, the settle count and
ratios reloaded in a + 1, and the commit at S + 4360.

1.2 Delay tracking on a reference that does not repeat
------------------------------------------------------

The tracker compared metrics of the replica correlators. Over one capture
of a reference that does not repeat, the fundamental and the other
harmonic correlate with the harmonic basis about as strongly as the
harmonic itself, differently in each capture, and they stay when the
replicas cancel the harmonic. The one-lag rule, which compared two
captures, stepped at random, and every rule walked a converged loop away,
since its residual never fell to the noise that the threshold assumes.

The repair tracks the fundamental, which the feedback always carries. The
on-time lag still correlates the replica basis for the LMS unit, the other
lags correlate the weight basis, and the tracker takes the weight
correlator's metric at the on-time lag. With one lag the lags follow
c mod 3 and a comparison pairs capture c with c − 1; with two lags σ
follows the parity of c and the odd capture compares with the even one
before it. Both captures of a comparison run at the same d, and with one
lag the capture at −1 commits g, φ and the trims unchanged. The replica
energy accumulator is gone. The first plan switched whole captures to the
weight basis one capture in three. Its review (``doc/design_review.rst``,
section 6) showed that the stored partner could come from before a step
(D1, D2) and that more lags then tracked no faster than one (D5), and the
rules were changed before the layout run.

1.3 Function results
--------------------

The RTL matched the model bit for bit on every bench case at ``N_LAG`` = 1
and in ``make nlag-check`` at 2 to 5 (``every run passed``). ``signoff run
--only lock,design,bench,coverage,mutants`` passed with 27 of 30 mutants
caught and 16 of 20 in control logic. Two tests were added for survivors of
the new draw: ``gated_reset`` resets the core in test mode after a commit
that changed the codes (mutant 11, the test-mode term of a reset copy), and
``ratio_edges`` compares an early metric whose exponent has bit 2 set with
a late one whose exponent has not (mutant 0, the normalizer's bit 2).

``make tracker-check`` ran the problem's two cases on the model alone, at
``N_LAG`` 1 to 5 on eight streams each (case (a): only the tracker moving,
start 10 to 14 eighths from D, 100 iterations; case (b): both replica loops
closed, start at D, 150 iterations, ``DELAY_THRESH`` 27 or 28, eight times
the receiver noise's metric)::

  summary case a N_LAG=1: 8 of 8 passed, iterations to 4 eighths 16 to 31
  summary case a N_LAG=3: 8 of 8 passed, iterations to 4 eighths 5 to 8
  summary case b N_LAG=1: 8 of 8 passed, error -3 to +3
  tracker_check: 80 runs, 0 missed, 319 s

On the model of 6fb4501 the same check missed 55 of 80 runs, and ``make
tracker-check-test`` requires that miss.

The new cases fail on the RTL of 6fb4501. ``core_reset`` stops at
``core cycle 16419 pa_code[0] expected 0xf got 0x0``, the launch of the
capture that follows the write. ``tracker`` stops at core cycle 4651 with
``N_LAG`` = 1, where the old RTL still updates the trims at lag −1, so the
first mismatch there does not isolate the tracker. Built with ``N_LAG`` = 3,
the old RTL first differs at ring cycle 1190, where ``DELAY`` reads 183
against the expected 185: the old tracker stepped away from the loop delay
196, the new one toward it.

2 Flow
======

The flow, constraints and settings are those of run 15. The stages gave the
figures below (SS setup, worst hold of SS and FF, the flow's own view).

============ ======== ======== ===== ======== === ==========
Stage        WNS (ps) TNS (ns) Hold  Overflow DRC Area (um²)
============ ======== ======== ===== ======== === ==========
detail place -78.3    -10.0    ..    ..       ..  17,027
clock tree   +0.8     0.0      +4.6  ..       ..  17,408
global route +5.2     0.0      +9.0  0        ..  17,470
detail route +12.4    0.0      -10.3 ..       0   17,470
ECO round 1  +13.7    0.0      +5.2  ..       0   17,497
============ ======== ======== ===== ======== === ==========

The placed database was worse than run 15's (-23.6 ps, TNS -0.7 ns). Its
worst paths are the interpolator's tap select from ``slot_phase`` and
``slot_shift`` into the multipliers, the weight rotator's stage 11 and the
trim multiplier's stage 15, none of which the change touches, so the
difference is one of global placement on the smaller netlist. The same
stages at 4 and at 12 threads gave the same -78.3 ps. The clock-tree stage
repaired it to +0.8 ps and global routing ended at +5.2 ps with no
overflow, as in run 15. The ECO routed no clock net again (437 kept) and
its open check found none of 84,249 signal nets open. The final stage's own
report reads hold -0.4 ps at FF after fill; sign-off, on its own
extraction, reads +5.2 ps.

3 Sign-off
==========

Sign-off passes::

  SIGNOFF PASS hrpd: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

with setup +13.7 ps at SS, hold +5.2 ps at FF, 53.960 mW at the workload
(54.285 mW in run 15), clock pin slew 56.0 ps at TT (limit 60), port
register skew 40.6 ps on ``clk`` (limit 50) and 62.8 ps on ``ring_clk``
(limit 200), IR drop 1.01%, 83,749 placed cells and 8,445 clock pins (8,437 flops and 8 SRAM pins).
Every project check of ``make signoff`` passed: open check and its test on
a cut copy, clock report, scan shift (16 chains, 8,437 flops), reset
X-check, stage slack (23.1 ps at stage 3 to 214.1 ps at stage 6), SLVT
share (9.0% of 83,749 cells), exception count (6 path exceptions and 4
constants, none inside one clock), the floorplan check on ``6_final``
(``rows and cells clear of the macro halos``) and its test, views and
views-check. ``signoff run signoff/hrpd.toml --release`` on the same
database, with its own output folder, then gave::

  SIGNOFF PASS hrpd: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

with ``record`` passing 19 of 19 items against runs/signoff.csv, which run
16's ``make signoff-full`` wrote.

4 Not checked
=============

- The tracker's convergence and hold are measured on the model. The RTL
  follows the model on the bench cases, which run at most 83,123 cycles.
- The tracker's behaviour on a single tone and its settled error from the
  interpolator's gain (design review D3 and D4) are not changed.
- ``make mutant-proofs`` was not run on this RTL. Mutants 9, 22 and 28
  survive and were judged equivalent at the ports by reasoning only.
- Idle power (``make power-profile``) was not measured on run 16.
- The recovery stage was not run.
- The 97 east pins (``pa_*``) lie 1.056 um further south than in run 15,
  which changes the abstract; the cause in the floorplan's pin placement
  was not traced. The hand-off SDC reads shift SS input hold up to 12.9 ps
  more optimistic than sign-off (doc/integration.rst, section 6.4).
