.. ===========================================================================
.. 10_nlag_and_mutants.rst  Registered LMS write, N_LAG 2 to 5, mutants
.. ===========================================================================

=====================================================================
Record 10: registered LMS write, N_LAG 2 to 5 and surviving mutants
=====================================================================

Commit f28db3e registered the LMS write in the coefficient bank. The trim and
coefficient shadows now take the values of the commit cycle C at the end of
C + 1, the ``tok_c`` token of the update tags sample C + 1, and the snapshot
is loaded at the end of C + 2 with d as it stood in C + 1. This record gives
the model and bench work that followed, the closed-loop runs at ``N_LAG`` 2
to 5 on the RTL, and the tests and proofs for the four surviving mutants.

1 Model, cases and bench for the registered write
=================================================

The model applies an update's values to the shadows and launches its token
one cycle after the commit, loads the snapshot one cycle later than before
and takes d and the iteration count from the cycle before the load. A core
reset in C + 1 drops the write, and one in C + 1 or C + 2 drops the snapshot.
A cancel in C + 1 or C + 2 leaves both. ``iteration_cycles`` is o + 4161. A
unit test checks the launch at C + 1, the snapshot at C + 2 and the codes of
samples C and C + 1, and fails on the model of commit cbf9de4.

The case checks in tests/gen_cases.py now name the launch cycle where they
named the commit. ``switch_ownership`` also writes ``DELAY_INIT`` = 223 during
its first iteration, so that offset 27 keeps the later commits in core
cycles 4k + 2, which a ring write can reach. Its ``SWITCH`` is then applied
in the second commit cycle itself, and the ring token and the LMS token
leave together in C + 1 as one token with both bits. Before, the two tokens
were two cycles apart and the shared token was not exercised.
``gated_reset`` now also asserts a core reset in the cycle after a later
commit and reads the snapshot registers after it. The commit's iteration
count stands, no token and no snapshot follow, and the ring still returns
the snapshot before. The run grew from 11,900 to 16,400 cycles, and all
twelve runs now take 229,320 of the generator's 230,000. The testbench
needed no change.

The regenerated cases were run on the RTL before the change (f3a8f1d) and
on f28db3e. The table gives the outcome.

=========================================== ================= ==============
Check                                       f3a8f1d           f28db3e
=========================================== ================= ==============
Bench runs passing                          4 of 12 [1]_      12 of 12
``signoff`` bench items                     ..                16 of 16
Line coverage                               ..                99.8% (1,099 of 1,101)
Branch coverage                             ..                99.7% (355 of 356)
Mutants caught, all                         ..                26 of 30 (86.7%)
Mutants caught, control                     ..                18 of 20 (90%)
``iteration_cycles`` at offset 255          ..                4,416
Forward latency, spread (cycles)            ..                17, 0
=========================================== ================= ==============

.. [1] The four runs without adaptation (``core_reset``, ``ring_reset``,
   ``ring_access``, ``datapath_edges``) pass and the eight that commit an
   update fail, for example ``switch_ownership`` with ``BENCH FAIL: 10
   mismatches, stopped at core cycle 8912``.

The f28db3e column comes from ``signoff run signoff/hrpd.toml --only
lock,design,bench,coverage,mutants`` on the checkout of commit 346f89c. The
same run on d1398a6 and on 5f6dbe5, before the ``switch_ownership`` and
``gated_reset`` changes, gave the same figures. The survivors are the four mutants of before the change, under the
same numbers.

2 N_LAG 2 to 5 on the RTL
=========================

2.1 Outer-lag rule
------------------

With three lags a capture compares M(−1) with M(+1) and steps by one eighth
of a sample toward the larger. Two and four lags cannot use that rule,
because their outer lags depend on the capture, and early and late would
otherwise come from different harmonics (S4 of the design review). The
specification (section 7.7) gives the rule below, with σ = −1 when c >> 1
is even and σ = +1 otherwise, so that each harmonic alternates its side from
one capture to its next.

- Two lags: capture c measures lags 0 and σ. It compares M(σ)/M(0) with the
  stored M(−σ)/M(0) of the same harmonic's previous capture and steps toward
  the larger ratio, so each side is scaled by the on-time metric of its own
  capture. A capture without a stored partner takes no step.
- Four lags: capture c measures −1, 0, +1 and 2σ. It steps by two toward 2σ
  when M(2σ) exceeds M(0) and M(0) reaches the threshold, and otherwise
  compares M(−1) with M(+1) as with three lags.

Every step needs the larger compared metric to reach ``DELAY_THRESH``·2^16.

2.2 Runs
--------

``make nlag-check`` (tests/nlag_check.sh) generates the ``workload`` and
``tracker`` cases with the model at each ``N_LAG``, builds the unchanged
bench with ``hrpd #(.N_LAG(n))`` in a copy outside the checkout and runs
both. The case checks of tests/gen_cases.py hold at every value, with the
tracker's lag list taken from the model's schedule instead of the one-lag
pattern. All eight runs pass on the RTL of d1398a6 (44 s with four jobs).

The table gives the delay estimate over the ten workload iterations and the
steps of the tracker case, whose fourth capture reruns with a zero threshold
and whose fifth takes a ``DELAY_INIT`` write. The true delay is 195.

======= ================================== ================== ============ ======
N_LAG   Workload d, start to end           Two-eighth steps   Tracker      Bench
                                           (workload)         steps        runs
======= ================================== ================== ============ ======
2       192 192 192 193 194 195 196 197    none               −1, +1       2 of 2
        197 197 197
3       192 193 194 195 194 195 195 ...    none               −1, −1       2 of 2
        195
4       as for 3                           none               +2, +1       2 of 2
5       192 194 195 194 195 194 194 ...    +2 at iteration 0  −2, −2       2 of 2
        194
======= ================================== ================== ============ ======

Each pair of values was also crossed, running the cases of one ``N_LAG`` on
the bench built for another. Every pair fails in at least one of the two
runs, so the check tells every value from every other. Two crossings pass
and show what a single run leaves open: the ``tracker`` cases of 2 and 3
pass on each other's bench, and so do the ``workload`` cases of 3 and 4,
whose 2σ rule never fires in the workload.

The following is not covered at ``N_LAG`` 2 to 5: the other ten runs,
coverage, mutants and gate-level simulation, which sign-off runs at the
built value only. With two lags the workload settles at 197, two eighths
past the true delay, because the closed-loop settings are tuned for three
lags. This is a property of the loop settings and not a miss of the RTL,
which matches the model in every cycle.

3 Surviving mutants
===================

``signoff`` draws the same four survivors on f28db3e as before. The table
gives each and its outcome here.

====== ============================================== ======================= ==============
Number Change                                         Method                  Result
====== ============================================== ======================= ==============
27     hrpd_est_seq.sv, bit 1 of ``total - 3'd3``     directed run from a     killed
       stuck at 0 in the mod-3 sum of the capture     forced capture count
       count
21     hrpd_capture.sv, bit 6 of the feedback index   equivalence proof       proved
       set while the index holds                                              equivalent
10     hrpd_est.sv, ``valid_delay`` not cleared by    equivalence proof       proved
       the core reset or a cancel                                             equivalent
29     hrpd_readout.sv, feedback ``load`` set to      equivalence proof       proved with
       0001 by the core reset or a cancel             with one stated step    one stated
                                                                              step
====== ============================================== ======================= ==============

3.1 Mutant 27
-------------

The mod-3 sum adds the base-4 digits of j = c >> 1, and a stuck bit changes
the result only where its digit's running total reaches 5. For digits 1 to
6 that first happens at j = 14, 50, 194, 770, 3,074 and 12,290, all beyond
the 21 captures of ``estimation_edges``. The ``signoff`` report does not
name the digit, so all six are tested. Capture 32,764 has j = 0x3FFE, whose
total is 5 in every digit from 1 to 6, so a stuck bit in any of them moves
the capture from the on-time lag to the early lag.

No port sequence of bench length reaches the count, since the count only
advances at a commit and 32,764 iterations take about 137 million cycles.
The directed run therefore uses a bench force. tests/mutants/preset_tb.sv
wraps the unchanged testbench and forces ``u_est.u_lms.iteration_count`` to
32,764 just after the edge that ends core cycle 440, and releases it before
the next edge, while the sequencer is idle and before ``adapt_enable`` is
written. The model loads its capture number at the same edge
(``Scenario.capture_preset``) and refuses a preset while an iteration runs.
The state forced is one that the ports can reach: 32,764 iterations,
then ``adapt_enable`` cleared, the trims and coefficients written to zero,
the weights, ``SETTLE`` and ``DELAY_INIT`` written and ``SWITCH`` sent. The
``DELAY_INIT`` write clears the stored tracker ratios and reloads d and the
settle count. The case ``capture_preset`` (9,900 cycles, generated by ``make
mutant-tests`` outside the checkout) runs two iterations, captures 32,764
and 32,765, and reads both snapshots.

.. code-block:: text

   mutant_tests: original PASS, expected PASS (NOTE capture_preset: 9900 core and 2475 ring cycles, ...)
   mutant_tests: digit1 FAIL, expected FAIL (MISMATCH core cycle 4684 pa_code[0] expected 0x2a9 got 0x28f)
   ...
   mutant_tests: digit6 FAIL, expected FAIL (MISMATCH core cycle 4684 pa_code[0] expected 0x2a9 got 0x28f)
   mutant_tests: the design passes and every mutant fails

The same case fails on the design when the force is left out (the plain
bench, first mismatch at cycle 4684), so the force is what sets the count.
A force into the design is not allowed in the sign-off bench, so the run is
not one of its twelve and ``signoff`` still counts mutant 27 as a survivor.
The target takes 50 s with four jobs.

3.2 Mutant 21
-------------

The mutated bit reaches the feedback macros' address register only while
the capture is idle, and hrpd_est passes the capture address to a macro only
while the capture writes it. tests/mutants/capture_miter.sv puts
hrpd_capture against its mutant on shared inputs and asserts equal write
enables, gate enables and data at every cycle, and equal addresses in every
cycle in which a macro is written. SymbiYosys proves it with ``abc pdr``
from registers at zero. A copy that sets the same bit while the index
counts fails at step 3, which shows the miter sees an address change.

.. code-block:: text

   SBY [m21] summary: engine_0 (abc pdr) returned PASS
   SBY [m21] DONE (PASS, rc=0)
   SBY [m21_bad] summary:   failed assertion capture_miter._witness_.check_188 at capture_miter.sv:65.9-65.79 step 3
   SBY [m21_bad] DONE (FAIL, rc=2)

3.3 Mutants 10 and 29
---------------------

Both mutants leave something behind a cancel or a core reset: mutant 10
the two valid bits in front of the correlators, mutant 29 a load bit that
unpacks two stale feedback samples. The readout clock gate holds either
until the next iteration's readout opens at tick 2038, where they add terms
to the correlators and energies before the first window of that readout
clears the sums at tick 2062. Nothing that reaches an output uses the sums
before tick 4139.

A plain miter did not decide. SymbiYosys with ``abc pdr`` on two copies of
hrpd_est (8,000 latches, 179,000 AND nodes) proved no output in 25 minutes,
and abc's signal correspondence on the same AIG did not finish in 10.

The proofs that decided use tests/mutants/est_miter.sv, two copies of
hrpd_est with ``scan_en`` at 0, registers from zero and the macros cut out
(est_cut.py). The macros' read data are one shared free input, which holds
because the miter asserts that both copies give every macro the same gate
enable, chip enable, write enable, write data and address. The miter
asserts what the coefficient bank takes: ``lms_write``, ``snapshot_load``,
d and the iteration count in every cycle, and the LMS values in the cycle of
``lms_write``. Before the proof the RTLIL is changed in three ways:

- gate_to_enable.py turns each latch clock gate into the enable of the flops
  that it clocks, which is what the gate does at a rising edge.
- merge_pairs.py merges every register pair that the mutant cannot change,
  with an assertion that both copies load the same value in every cycle,
  which carries the equality through the induction. The registers that the
  mutant can change stay in both copies, each with a lemma that the copies
  agree while the sequencer runs from a given tick on (2050 for the valid
  bits, 2063 for the sums, 4140 to 4152 for the LMS datapath stage by
  stage, and for mutant 29 2045 to 2058 along the feedback unpacking, the
  window and its valid bits).
- Correlator and energy terms, the rotator outputs and the tracker's next
  delay are left free, since the proof needs only their equality, and their
  load checks stay.

est_miter.sv adds three lemmas on the design copy that the induction
needed: the tick counts only once the capture is aligned, the feedback
readout is idle outside ticks 2048 to 4110, and it counts from tick 2049.
The first attempt without them failed induction on a tick that stood still
and on a clear two ticks early, both in unreachable states. smtbmc with
yices then proves every assertion by k-induction at depth 16.

For mutant 29 one step is taken as given and not proved by the tool. The
mutant copy's interpolator, products and terms are the same enable-free
pipeline as the design's, loaded in every running cycle from tick 2038, so
they agree one stage after their input does: 2059, 2060, 2061 and 2062
behind the window, whose agreement from 2058 is a proved lemma. The proof
gives them the design's values from those ticks and any value before. Kept
as lemmas instead, the two copies' multipliers stopped the solver at step
10 of 16 (no result in 20 minutes, and in 10 with the readout lemmas). A
separate proof of the step alone, two interpolators and correlators behind
windows assumed equal, gave no result in 20 minutes either.

.. code-block:: text

   SBY [m10/sby] summary: Elapsed clock time [H:MM:SS (secs)]: 0:03:05 (185)
   SBY [m10/sby] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY [m10/sby] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY [m10/sby] DONE (PASS, rc=0)
   SBY [m29/sby] summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:58 (178)
   SBY [m29/sby] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY [m29/sby] DONE (PASS, rc=0)
   SBY [est_bad/sby] summary: engine_0 (smtbmc yices) returned FAIL for basecase
   SBY [est_bad/sby] DONE (FAIL, rc=2)

The check ``est_bad`` gives the LMS unit of one copy a delay estimate that
resets to ``DELAY_INIT`` with bit 0 inverted, which the harness must and does
fail, on the load check of the merged ``delay_estimate`` register. ``make
mutant-proofs`` runs all five in 6.2 minutes on one thread each.

4 Open
======

The items below were not run, not covered or not closed.

- ``signoff`` still counts four survivors (26 of 30). Its own proof of the
  whole block stops after 20 s, the proofs here do not feed back into it,
  and the directed run for mutant 27 forces a register, which the sign-off
  bench may not do.
- The proofs hold ``scan_en`` at 0, start from registers at zero, stop at
  the outputs of hrpd_est and cover ``N_LAG`` = 1. That the coefficient bank
  uses the LMS values only with ``lms_write``, and the pipeline step of
  mutant 29, were read from the RTL and not proved.
- ``make nlag-check``, ``make mutant-tests`` and ``make mutant-proofs`` are
  outside ``make ci``.
- Of the cycles that the registered write added, ``crossing_resets`` cancels
  in C + 2 by a ring reset (commit in 5409, cancel in 5411, snapshot
  loaded) and ``gated_reset`` resets the core in C + 1. No case cancels in
  C + 1 or resets the core in C + 2. A ring reset reaches C + 1 only when C
  is 2 mod 4.
- The rule that the snapshot takes d as of C + 1 has no case, and none can
  exist: a ``DELAY_INIT`` write in C + 1 finds the sequencer running (the
  next capture starts in C + 1, or a clearing write applied then idles it
  only from C + 2), so it waits and d changes no earlier than the end of
  C + 2.
- ``switch_ownership`` no longer has a ring token two cycles ahead of an LMS
  token. That case showed the weights only, because the trim and
  coefficient shadows still held the values that the actives had.
- Gate-level runs of the new cases were not run. They are part of ``make
  signoff``.
