.. ===========================================================================
.. 05_eco_rounds.rst  Second full pass: port buffers, ECO rounds, register
..                    names
.. ===========================================================================

=====================================================
Runs 05 and 06: port buffers, ECO rounds and sign-off
=====================================================

Run 04 left four sign-off groups failing (runs/04_full_pass.rst). This
record gives the fixes that its report called for, the ECO experiments on
run 04's routed database, run 05 (stopped after the clock tree) and run 06,
the full ``make signoff`` from a clean clone.

1 Causes read from run 04b and their fixes
==========================================

======================== ====================================================
Miss in run 04b          Cause and fix
======================== ====================================================
rtl, 118 registers       Yosys merged the write ports of the register arrays
                         ``trim_new`` (hrpd_lms) and ``st14_*`` (hrpd_trim_
                         mult) into words of four elements, so the flop of
                         element 1, bit 0 was named ``trim_new[0][10]``, and
                         sign-off paired it with the RTL's element 0, bit 10.
                         The netlist was equivalent (equiv passed). Synthesis
                         now runs ``memory -nowiden`` after ``proc``
                         (flow/synth.tcl): every flop keeps its element's
                         name. Cell count unchanged (79,639).
electrical, port buffers 32 scan ports that stitching added met logic
                         directly. flow/repair.tcl now runs
                         ``buffer_ports -inputs -outputs`` (82 input and 122
                         output buffers in run 06).
electrical, slew         289 pins over 320 ps at SS: one TIELO for every
                         constant 0 (4.3 ns) and small overs from the step to
                         extracted wires (0.32 to 0.36 ns). Tie cells are
                         split in the floorplan stage (129 TIELO in run 06);
                         the ECO stage repairs slew and capacitance on the
                         extracted wires with 10% margins.
crossings                Cloning copied a synchronizer's second stage, now
                         excluded (flow/clone.tcl). The ``other`` entry for
                         the resets in shift mode matched nothing, because
                         sign-off searches no crossings in shift; it is
                         removed (signoff/hrpd.toml).
slack                    The ECO stage's repair stopped with RSZ-0074. It now
                         works in rounds (section 2).
======================== ====================================================

2 ECO experiments on run 04's routed database
=============================================

Each was run by hand on a copy of run 04's ``5_2_route.odb`` with
``THREADS=6``.

- Extracting in the ECO session and writing the database afterwards loses
  the router's patches (run 04a). The ECO stage now extracts in a session of
  its own (flow/extract.tcl) and never extracts before it writes.
- ``global_route`` on the routed database followed by
  ``global_route -start_incremental`` and ``estimate_parasitics
  -global_routing`` let the repair run, but the estimate read hold 18.5 ps
  better than the extraction, and a margin of that size found 6,310 hold
  endpoints. The experiment was stopped.
- Reading the extracted SPEF for both corners over the estimate replaces the
  estimate on every net, and the resizer falls back to the estimate only on
  the nets it changes. The slack before repair then equals the extracted
  slack (-37.2 ps setup, -28.1 ps hold at SS). Hold repair with a 5 ps margin
  inserted 47 buffers, and setup repair reached +5.0 ps on that view.
- One full round (repair_design, hold, setup, hold; legalization of new and
  resized cells only; reroute) on run 04's database: 1,030 instances added,
  resized or moved; detailed routing 22 min 47 s on 6 threads (peak 27.9 GB),
  0 violations. Extracted after: setup -22.8 ps at SS (9 endpoints, all from
  ``u_est.u_seq.slot_shift[0]_reg_clone`` into the interpolator), hold +22.5
  ps at SS and +3.5 ps at FF.

.. code-block:: text

   eco round 1 before repair ss: setup WNS   -37.2 TNS    -2451.6, hold WNS   -28.1 TNS      -28.7
   eco round 1 before repair ff: setup WNS   274.6 TNS        0.0, hold WNS    -9.6 TNS      -56.3
   eco: 0 DRC violations after routing again
   eco after repair ss: setup WNS   -22.8 TNS      -87.4, hold WNS    22.5 TNS        0.0
   eco after repair ff: setup WNS   262.5 TNS        0.0, hold WNS     3.5 TNS        0.0

- A second round on that result stopped in repair_design with RSZ-0074 (a
  global route that reached 24 of a net's 25 pins). With the global routes
  left out and the placement estimate as the fallback, the second round
  repaired (195 instances, 426 wires removed) and was stopped before routing.
  The committed ECO stage is this form, in up to two rounds (ECO_ROUNDS),
  each a session that make starts.

3 Run 05 (stopped after global routing)
=======================================

Commit b5c48c4 and 87b1062, ``make signoff THREADS=8`` in a clean clone.
Repair ran with a 20% slew and 10% capacitance margin, and the clock tree
stage with margins of 25 ps setup and 15 ps hold.

=========================== ============= ============ ============== ==========
Stage                       Setup WNS SS  Setup TNS    Hold WNS       Area (um²)
=========================== ============= ============ ============== ==========
Clock tree, after repair    -72.4         -1.92 ns     +31.5 (SS),    17,894
                                                       +14.6 (FF)
Global route                -96.8         -4.67 ns     +14.4 (SS)     17,894
=========================== ============= ============ ============== ==========

The worst path ran from the core reset synchronizer through the ring write's
``apply`` term and the LMS commit to the trim shadows, and 17 repeaters in
series on the LMS write enable took 300 ps of it: the slew margin had
lengthened that chain from 4 buffers in run 04. The 15 ps hold margin took
1,075 hold buffers (run 04: 134). The run was stopped in detailed routing;
the margins were taken back to none at repair and 15 ps setup, 5 ps hold at
the clock tree (commit 78892b5).
