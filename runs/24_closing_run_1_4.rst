.. ===========================================================================
.. 24_closing_run_1_4.rst  Runs 17 and 18, the closing runs of release 1.4
.. ===========================================================================

===========================================
Runs 17 and 18: closing runs of release 1.4
===========================================

Run 17 built the RTL of commit 97a5356 with the flow and constraints of
release 1.2.1. ``make gds THREADS=12`` ran in a clean clone of 1ccc540 beside
the checkout from 04:50 to 05:56. The clone was then brought to commit
af4d92c, which changes only the cases and their generator, and ``make
signoff THREADS=12`` ran there from 05:58. No input of a flow stage differs
between the two commits, so make rebuilt no stage and the sign-off read the
database of the first command. Run 18 is the sign-off of the release: one
``make signoff THREADS=12`` in a clean clone of a98e083, from 06:26, which
built every stage from the checkout, and ``signoff run --release`` on its
database. The pending list was empty in both.

1 The change
============

1.1 Cause
---------

The tracker compared M = min(abs(Re C) + abs(Im C), 2^40 − 1) of its
correlations. That sum depends on the phase of C as well as on its
magnitude. With the reference's spectrum centred at a carrier offset f0,
the phase of the fundamental's correlation turns by 2π·f0/8 for each eighth
of lag (2.8° at f0 = 1/16), so M dips where that phase crosses a multiple
of 90° and has local maxima away from the loop delay, at places that the
PA's phase sets. On the model of f1eeda8, runs of the problem's kind (loop
delay 160 to 240 eighths, start 10 to 14 eighths off, carrier ±1/16, PA
phase drawn over the circle) missed 15 of 40 at +1/16 and 10 of 40 at
−1/16, at every ``N_LAG`` from 1 to 5 including 3, and none at zero offset.
The same runs with an exact abs(C) in place of M missed none.

1.2 Repair
----------

M is now the magnitude of C (doc/specification.rst, section 7.6). The parts,
inverted when negative, are folded into 0 to 45°, four vectoring rotations
by atan(2^−i) follow, one a cycle, and x − x/8 − x/64 cancels their gain of
1.1637. Over the circle M lies within −0.19% and +0.004% of abs(C), and it
stays below 2^40 at the largest input. The model's ``metric()`` and the RTL
agreed on 3,000 vectors with the extremes included, checked in a scratch
unit bench. Four rotations were chosen over three, whose ripple of 0.8%
also converged in the same model runs, to keep the ripple well under the
correlation's fall of about 2.8% an eighth.

Each lag has its own unit. The tracker now samples the correlations at
S + o + 4146 (4150 before), 40 cycles after they are final, and takes 12
cycles with one or two lags and 8 with more, so its estimate is ready at
S + o + 4158, two cycles before the commit. A first version with two
rotations a cycle had about 1.1 ns of carry chain in one stage at SS, in a
synthesis of the module alone, and was replaced by one rotation a cycle
before any layout. An exploratory placement at eight threads, of the RTL
before 97a5356 removed a hold enable from the rotation registers, gave
−34.6 ps, with the tracker's fold at −27.5 ps among the usual forward-path
endpoints.

1.3 Function results
--------------------

The RTL matched the model bit for bit on every bench case at ``N_LAG`` = 1
and on ``workload``, ``tracker`` and ``ratio_edges`` at 2 to 5. ``signoff
run --only lock,design,bench,coverage,mutants`` passed with the survivors of
release 1.3 (9, 22 and 28 over all modules, 90, 104, 105 and 108 in control
logic). ``make mutant-tests`` passed (the design passes and each of the
seven mutants fails).

The bench holds twelve runs at most, so the new case is a second segment
of ``ratio_edges``: after a core reset the loop closes on the autoregressive
reference moved off zero frequency by 1/16 of the sample rate (loop delay
181 eighths, PA phase 0.40 rad, estimate from 169). Every comparison must
step toward the loop delay, and in the first one the old metric, computed
from the recorded correlations, must step away. On the model of f1eeda8 the
generator stops with ``ratio_edges: offset capture 1 steps from 169 to 168
against the loop delay 181``. The RTL of f1eeda8 fails the new case::

  MISMATCH ring cycle 4511 ring_out_data expected 0xaa got 0xa8
  BENCH FAIL: 10 mismatches, stopped at ring cycle 9739

which is the ``DELAY`` read after the first comparison, 168 against 170.

``make tracker-check`` now runs twelve streams a lag count with carrier
offsets 0, ±1/32 and ±1/16 and the PA phase drawn for each stream::

  summary case a N_LAG=1 f0 +-1/32 +-1/16: 8 of 8 passed, iterations to 4 eighths 16 to 28
  summary case a N_LAG=5 f0 +-1/32 +-1/16: 8 of 8 passed, iterations to 4 eighths 2 to 4
  summary case b N_LAG=1 f0 +-1/32 +-1/16: 8 of 8 passed, error -2 to +3
  tracker_check: 120 runs, 0 missed, 545 s

``make tracker-check-test`` passed: the model of 6fb4501 misses 11 of 12
streams, and the model of f1eeda8 misses stream 108 (f0 = −1/16, ψ = 3.13
rad, ending 5 eighths off) while its four zero-offset streams pass. Case (b)
keeps the PA phase within 60°, because with the estimate held at the loop
delay the replica loops diverged at 1.6 rad and beyond.

The change was reviewed against the requirements and the plan
(doc/design_review.rst, section 7). The review found four documentation
faults (E1 to E4), which are fixed, and no fault of the function.

2 Flow
======

The flow, constraints and settings are those of run 16. The stages gave the
figures below (SS setup, worst hold of SS and FF, the flow's own view).

============ ======== ======== ===== ======== === ==========
Stage        WNS (ps) TNS (ns) Hold  Overflow DRC Area (um²)
============ ======== ======== ===== ======== === ==========
detail place -28.0    -1.0     ..    ..       ..  17,287
clock tree   +5.6     0.0      +4.8  ..       ..  17,664
global route +5.1     0.0      +9.0  0        ..  17,721
detail route -3.6     -0.0     -10.0 ..       0   17,721
ECO round 1  +11.4    0.0      +6.9  ..       0   17,750
============ ======== ======== ===== ======== === ==========

The placed database is better than run 16's (−78.3 ps) and within the
project's −50 ps guide. Its worst endpoints are the basis rotators and the
forward path's power chain and rotator, as in earlier runs. The tracker's
rotation and scale registers follow at −24.3 and −23.8 ps, and the clock
tree stage repaired every endpoint. The detail route row is the ECO's
extracted view before repair. The ECO routed 1,684 nets in 11.5 minutes and
its open check found none of 86,354 signal nets open. The final stage's
own report reads hold +2.0 ps at FF after fill; sign-off, on its own
extraction, reads +6.9 ps.

3 Sign-off
==========

Run 18 reproduced run 17 at every stage (the same slack at detail place,
ECO and final, the same netlist, byte for byte) and in every figure of
sign-off's report.json but the RTL simulation's run time, so runs/signoff.csv
is the same from both. Sign-off passes::

  SIGNOFF PASS hrpd: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

with setup +11.4 ps at SS, hold +6.9 ps at FF, 53.880 mW at the workload
(53.960 mW in run 16), clock pin slew 59.0 ps at TT (limit 60), port
register skew 34.1 ps on ``clk`` (limit 50) and 50.1 ps on ``ring_clk``
(limit 200), IR drop 0.98%, 79,472 synthesized and 85,854 placed cells.
Every project check of ``make signoff`` passed: open check (86,354 signal
nets) and its test on a cut copy, clock report, scan shift (16 chains,
8,545 flops), reset X-check, stage slack (21.6 ps at stage 5 to 212.4 ps
at stage 6), SLVT share (5.8% of 85,854 cells), exception count (6 path
exceptions and 4 constants, none inside one clock), the floorplan check on
``6_final`` (``rows and cells clear of the macro halos``) and its test,
views and views-check. ``signoff run signoff/hrpd.toml --release`` on run
18's database, with its own output folder, then gave::

  SIGNOFF PASS hrpd: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

with ``record`` passing 19 of 19 items against runs/signoff.csv. The same
command on run 17's database gave the same verdict.

The capture cycle of the scan shift simulation left 30 flops unknown (none
in run 16). They are all of ``u_est.u_readout.unpack[1].word``, the readout
register that loads the SRAM read data, which the macro model leaves
unknown without a prior access. The random load enabled that load in this
run, and the chain contents changed with the added flops.

4 Not checked
=============

- The tracker's convergence and hold are measured on the model. The RTL
  follows the model on the bench cases, which run at most 83,123 cycles.
- The settled error from the interpolator's gain (design review D3 and E4)
  is unchanged. Carrier offsets beyond ±3/16 were not made to converge;
  at ±1/4 the model's runs missed every time.
- The replica loops' need for a receiver phase within about 90° is seen in
  model runs only and is not stated in the specification.
- ``make mutant-proofs`` was not run on this RTL. Mutants 9, 22 and 28
  survive and were judged equivalent at the ports by reasoning only.
- Idle power (``make power-profile``) was not measured on run 17.
- The recovery stage was not run.
- The clock pin slew is 59.0 ps against the limit of 60 ps, 1 ps of margin.
- The 97 east pins (``pa_*``) lie 0.768 um further north than in run 16,
  0.288 um south of run 15. Their band starts at the forward band's south
  edge, which the floorplan sizes from the synthesized netlist (79.38 um in
  run 16, 80.19 um in run 17, from the PPL-0067 lines of the floorplan
  logs), and ``pa_code[0]`` takes the first pin slot above it in both runs.
  The position was not pinned.
