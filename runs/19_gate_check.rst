.. ===========================================================================
.. 19_gate_check.rst  Checks of the clock-gate enables
.. ===========================================================================

===========================================
Record 19: checks of the clock-gate enables
===========================================

The power change of this branch clocks each SRAM macro only when its chip
enable or the core reset is high, and adds seven gates in front of register
groups that hold in most cycles (the specification, section 3.3). The locked
testbench sees only the ports, so three checks of the gates themselves were
added under tests/gates. Every figure below comes from commit aa223b4, whose
RTL is that of 16c6d50, run with ``THREADS=2``.

1 Gates found in the design
===========================

The checks take the gates from the elaborated hierarchy, so a new gate is
checked without an edit. Yosys reads the design with its hierarchy kept,
every ``hrpd_clock_gate`` instance is found by its module, and every flop and
memory is assigned to the top clock or the gate that clocks it. A flop on any
other clock, a latch outside a gate or a gate that clocks nothing stops the
check. A census bound into every gate of the simulated design must give the
same list. The register map found the 18 gates below, and its flop counts
match the table of section 3.3.

======================================== ===== ======= =========================================
Gate                                     Flops Class   Rule
======================================== ===== ======= =========================================
``u_coef_bank.u_commit_gate``            144   loaded  compared after each open edge
``u_coef_bank.u_shadow_gate``            240   hold    hold at every closed edge
``u_coef_bank.u_config_gate``            56    hold    hold at every closed edge
``u_coef_bank.u_snapshot_gate``          171   hold    hold at every closed edge
``u_forward.u_fwd_head.u_phi_gate``      32    hold    hold at every closed edge
``u_forward.u_replica_gain.u_gain_gate`` 32    hold    hold at every closed edge
``u_forward.u_trim_mult.u_scale_gate``   288   hold    hold at every closed edge
``u_est.u_ref0`` to ``u_fb3`` (8 gates)  ..    hold    memory holds, read data after an access
``u_est.u_capture_gate``                 264   idle    ports only, with the gate open
``u_est.u_readout_gate``                 2,898 idle    ports only, with the gate open
``u_est.u_update_gate``                  845   idle    ports only, with the gate open
======================================== ===== ======= =========================================

Three exceptions are listed in tests/gates/gate_check.sh, and each must match
the design or the check stops. The LMS write values (``commit_*``) have no
load enable and load only through their gate, as section 3.3 states. The
macro read data is unknown after an edge without ``ce_in`` (section 7.2).
The three estimation unit gates stop whole pipelines while the unit is idle.
With the idle list emptied, ``core_reset`` failed at cycle 1, where the
basis generator's angle stages behind the readout gate and the LMS counters
behind the update gate (``phase_counter``, ``pair_index``, ``project_index``,
``scaled_index``) change in the ungated copy while the gate is closed. The
ports stayed equal. Section 3.3 says that every gate removes only edges at
which its registers would hold, which is true of the seven new gates and the
macro gates but not of these three.

2 Lock-step simulation (``make gate-check``)
============================================

tests/gates/gate_miter_tb.sv drives the design and a renamed copy of it from
each case's stimulus files, with the bench's timing. In the copy every gate
is held open except the idle gates, which stay real, so both copies see the
same estimation side. After every ``clk`` edge the check compares all 636
registers and memories of the two copies and every output port. For each
gate whose enable was low at the edge, every register behind it in the
ungated copy must have kept its value. A second run of each case opens every
gate and compares the ports alone, which covers the idle gates. Verilator
gives the macro's unknown read data a fresh random value, so a read that used
it would differ between the copies. Both copies start from zeros.

Every case of tests/cases holds the core reset for 32 cycles or more, so the
check adds a copy of ``workload`` with ``rst_n`` low in cycle 30000 alone.
The stage-14 sums need their gate in the cycle after such a reset.

The check passed 26 runs in 65 s (50 s of it the Verilator build), over
272,307 core edges. The table gives, for each class, the closed edges
summed over the 13 cases and the mismatches.

======================================== ================ ================ ==========
Gate                                     Closed edges     Hold-checked     Mismatches
======================================== ================ ================ ==========
``u_commit_gate``                        271,245          ..               0
``u_shadow_gate``                        270,806          270,806          0
``u_config_gate``                        270,680          270,680          0
``u_snapshot_gate``                      271,240          271,240          0
``u_phi_gate``                           271,216          271,216          0
``u_gain_gate``                          271,138          271,138          0
``u_scale_gate``                         271,188          271,188          0
macro gates                              238,385–240,832  the same         0
``u_capture_gate`` (idle)                141,590          ..               0
``u_readout_gate`` (idle)                146,067          ..               0
``u_update_gate`` (idle)                 263,665          ..               0
======================================== ================ ================ ==========

3 Bad inputs (``make gate-check-test``)
=======================================

tests/gates/gate_check_test.sh runs the whole check on edited copies of the
RTL. Each must build and then fail with a line that names the broken gate.
A case without files must fail as well. All six did, in 396 s. The table
gives the first line that each one printed.

================ ============================================ =================================================================
Bad input        Edit                                         First line
================ ============================================ =================================================================
``phi_token``    ``token_c`` dropped from ``u_phi_gate``      ``HOLD MISMATCH cycle 569 u_forward.u_fwd_head.u_phi_gate closed,
                                                              u_forward.u_fwd_head.st01_phi3 held 0x0 but ungated loads 0x1000``
``macro_stale``  macro gate on the chip enable of the cycle   ``HOLD MISMATCH cycle 1229 u_est.u_ref0.u_clock_gate closed,
                 before                                       u_est.u_ref0.u_ram.memory[0] held 0x0 ...``
``scale_reset``  ``rst_previous`` dropped from ``scale_load`` ``HOLD MISMATCH cycle 30005 u_forward.u_trim_mult.u_scale_gate
                                                              closed, u_forward.u_trim_mult.st14_scale[0] held 0xc06 but
                                                              ungated loads 0x0``
``commit_write`` ``lms_write`` dropped from ``u_commit_gate`` ``MITER MISMATCH cycle 5411 u_coef_bank.u_shadow_gate
                                                              u_coef_bank.trim_shadow gated 0x0 ungated 0x36002cb2d2ca7ff3552f``
``readout_idle`` ``readout_enable`` dropped from              ``PORT MISMATCH cycle 5428``, with every gate open
                 ``u_readout_gate``
``missing_case`` a case name without files                    no verdict line
================ ============================================ =================================================================

``scale_reset`` fails only in the one-cycle reset case. Without that case it
passed every run. A gate held open in every cycle fails too, because every
gate must close at least once over the cases. This was seen once with all
eight macro gates held open (``8 gates never closed in any case``), but it
is not part of the test.

4 Proofs (``make gate-proofs``)
===============================

tests/gates/gate_proofs.sh proves each gated unit against the same unit with
its gates replaced by wires. The inputs are free, ``scan_en`` included, the
resets are high in the first cycle, flops start at zero, and memories start
equal. The gate latch and the flops behind it are rewritten as load enables
(tests/gates/gate_enables.py), which assumes an ideal ICG. Every output and
every register pair is asserted equal in every cycle. The LMS write values
are compared after their gate's open edges, and the macro's read data after
an access. The macro memory is compared at one free address that holds for
the whole trace, which stands for every address. Every proof closed by
k-induction at depth 4 with yosys-smtbmc and Yices, and each bad input gave a
counterexample. The whole script took 241 s.

=================== ============ ======= =====================================================
Unit                Result       Time    Bad input and its first failed assertion
=================== ============ ======= =====================================================
hrpd_fwd_head       proved       0 s     ``token_c`` dropped: ``st01_phi5``
hrpd_replica_gain   proved       53 s    ..
hrpd_trim_mult      proved       165 s   ``rst_previous`` dropped: ``st14_scale[0]``
hrpd_coef_bank      proved       3 s     ``commit_write`` dropped from the shadow gate: ``trim_shadow``
hrpd_sram_256x64    proved       0 s     gate on ``write_enable`` alone: ``read_data``
=================== ============ ======= =====================================================

5 Sign-off function groups
==========================

``signoff run signoff/hrpd.toml`` ran on 16c6d50 with ``--only bench`` and
then ``--only coverage,mutants``, each with its own ``--out`` folder::

  PASS  bench        16 of 16 items passed, 16 s
  PASS  coverage     3 of 3 items passed, 44 s
  PASS  mutants      2 of 2 items passed, 401 s

Coverage reached 99.8% of lines (1,106 of 1,108) and 99.4% of branches (358
of 360). The hold arm of the shadow block (rtl/hrpd_coef_bank.sv:311) is now
missed, because its gate opens only when the block loads or resets. Mutants
were caught at 90% (27 of 30) and 85% in control logic (17 of 20), against
90% and 90% at release 1.1. The survivors are 10, 22 and 28 in the whole
draw, and 90, 103 and 104 in control logic. Survivor 90 holds the gate of
macro fb1 open, which changes nothing at the ports. The gate check fails on
a gate that never closes (section 3), but it counts for neither sign-off
check. On
b49db65 an earlier draw left ``rst_previous`` stuck at 0 as survivor 99. The
bench has no one-cycle core reset, so it cannot catch that term, while the
gate check and the proof do. A one-cycle reset case in tests/cases would
answer it, and was not added here.

6 Not checked
=============

- The simulation runs with ``scan_en`` low and the test-mode reset bypass
  unused. Only the proofs let ``scan_en`` move.
- Both copies start from zeros, so power-up unknowns are not modelled here.
- The proofs treat the ICG as an ideal load enable, and the sign-off timing
  checks the latch itself. The proofs do not cover the estimation unit gates,
  and neither check covers ``N_LAG`` other than 1.
- The census of simulated gates was never seen failing, since no input makes
  Verilator and Yosys elaborate different gates.
- ``make mutant-proofs`` was not run. tests/mutants/capture_miter.sv and
  tests/mutants/est_cut.py still use the ``ram_enable`` port that this branch
  removed, and the capture miter no longer elaborates.
