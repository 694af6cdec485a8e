.. ===========================================================================
.. specification.rst  Lodwar-HRPD block specification
.. ===========================================================================

================================
Lodwar-HRPD block specification
================================

1 Design
========

Lodwar-HRPD is the harmonic-rejection predistorter of one transmit chain of a
multiphase digital polar transmitter. The forward path turns each polar sample
into eight 10-bit phase-cell codes in a fixed number of core cycles. It adds
third- and fifth-harmonic replicas, whose complex coefficients are adapted, to
the amplitude times each phase's weight and trim. The estimation side captures
the reference samples and the feedback receiver's samples in eight SRAM macros,
correlates them in a readout pass and updates the coefficients, the trims and
the loop-delay estimate through shadow registers. A daisy-chained register ring
on its own clock configures the block and reads its state.

The block is one flat level, ``hrpd``, closed in ASAP7 at a 1.0 GHz core clock.
The transceiver carries four instances, one for each transmit chain, with the
digital front end to the west and the phase-cell drivers to the east.

The number of replica lags is the top-level parameter ``N_LAG`` (1 to 5). Every
value elaborates and has a defined behaviour (section 7.7). The built value is
given in section 13.

2 Ports
=======

The ports, their edges and budgets, the ring packet format and the register
map are given in doc/interface.rst. TDATA carries A in bits 27:16 (unsigned,
Q0.12) and θ in bits 15:0 (unsigned, in turns). ``pa_code[10p+9:10p]`` is the
code of LO phase p·45°.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The two clocks are asynchronous to each other.

============ ============ ============ ==================== ===========================
Clock        func         shift        Uncertainty          Logic
============ ============ ============ ==================== ===========================
``clk``      1.000 ns     10 ns        8 ps hold, 30 ps     forward path, estimation,
                                       setup                coefficient bank, core side
                                                            of the crossings
``ring_clk`` 4.000 ns     10 ns        100 ps hold and      ring node, ring register
                                       setup                file
============ ============ ============ ==================== ===========================

The modes are ``func`` and ``shift``. The sign-off SDC of ``shift`` holds
``scan_en`` and ``test_mode`` at 1, and sign-off clocks every register in
both modes, the gated ones included (8,641 clock pins in ``shift``). The
flow's SDC leaves both ports free, because with the kit's ICG view OpenSTA
passes only the falling edge through a gate whose test enable is held at 1,
and the flow would otherwise neither time nor hold-repair the shift paths of
gated registers.

3.2 Resets
----------

Each reset port enters two-flop synchronizers, and the logic behind them is
reset synchronously. Both clocks run during reset. The core reset and the core
config reset do not drive their loads from the synchronizer. Its last stage
loads one register copy for each group of loads (``hrpd_reset_fanout``), every
copy on the same edge, so every unit enters and leaves reset on the same cycle
and no reset net spans the block. The ring reset drives its loads from the
synchronizer (``hrpd_reset_sync``), because the ring clock's 4 ns period leaves
its tree ample time. The reset ports and their synchronized copies are the
following.

=================== ============== ========================================================
Synchronized reset  Source         Resets
=================== ============== ========================================================
core reset          ``rst_n``      forward pipeline, estimation side, coefficient bank
                    on clk         (weight, trim and coefficient shadows and actives), the
                                   core side of the crossings except an outstanding
                                   snapshot request
core config reset   ``ring_rst_n`` core copies of the ring's configuration registers
                    on clk         (section 8.2)
ring reset          ``ring_rst_n`` ring node, ring register file, ring side of the
                    on ring_clk    crossings
core status         ``rst_n``      not a reset but the ring's view of the core reset,
                    on ring_clk    which refuses writes
=================== ============== ========================================================

The copies are listed below. Each copy feeds only the registers and gate
enables of its group. The write apply term and the cancel term of the
coefficient bank must stop in the cycle after E2, as the ring expects, so they
read a held reset instead. It is the synchronizer's last stage ORed with a
copy of its own, asserted from E2 and released at F3, and it loads nothing
else. No other control term (commit, counter increment) carries a reset,
since every register that it loads is cleared by its own copy first.

=================== ===================================================================
Copy                Loads
=================== ===================================================================
core head           token registers of the forward path, input port register,
                    distribution registers and active φ3, φ5 (``hrpd_axis_in``,
                    ``hrpd_fwd_head``)
core gain           active g3, g5 (``hrpd_replica_gain``)
core trim           active weights and trims (``hrpd_trim_mult``)
core code           valid chain of stages 2 to 16 and the output registers
                    (``hrpd_code_out``)
core estimation     sequencer, capture, readout, the unit and macro clock-gate enables
core update         LMS unit (iteration count, capture number, settle count, d) and
                    delay tracker
core bank           weight, trim and coefficient shadows, LMS write register,
                    snapshot request (with the config bank copy)
core held           write apply term
config bank         core copies of the configuration registers, snapshot request
                    (with the core bank copy)
config held         write apply term and cancel term (``adapt_stop``)
=================== ===================================================================

``rst_n`` must be held low for at least 32 ``clk`` cycles and ``ring_rst_n``
for at least 4 ``ring_clk`` cycles. Data registers of the forward path carry
no reset, because the input register presents bubbles during reset and 32
cycles flush the pipeline.

Let E1 to E4 be the first four rising ``clk`` edges after ``rst_n`` falls and F1
to F4 the first four after it rises. The synchronizer's last stage changes at
E2 and F2, and the copies at E3 and F3. The table gives, for each reset alone,
the cycle at which each port stops and accepts again. Ring-side edges are
counted on ``ring_clk`` in the same way.

===================== ========================== ============================================
Reset alone           Port                       Behaviour
===================== ========================== ============================================
core (``rst_n``)      ``pa_code``, ``pa_phase``, zero from E4 until the first accepted sample
                      ``pa_valid``               leaves stage 16
core (``rst_n``)      ``s_axis_tdata``,          the sample registered at F4 is the first
                      ``s_axis_tvalid``          accepted, earlier ones are ignored
core (``rst_n``)      ``fb_i``, ``fb_q``         read only by captures, the first of them in
                                                 the first iteration that starts after F4
                                                 (section 7.1)
core (``rst_n``)      ring writes                refused (reason 0) from E3 to F2 of
                                                 ``ring_clk``, and a write accepted before E3
                                                 is applied by the core at F4 at the earliest
core (``rst_n``)      ring reads                 served throughout
ring (``ring_rst_n``) ``ring_out_frame``         low from E3 of ``ring_clk``
ring (``ring_rst_n``) ``ring_in_data``,          the first framed byte after a frame-low
                      ``ring_in_frame``          cycle sampled at F3 of ``ring_clk`` or later
                                                 is the first read
ring (``ring_rst_n``) core configuration         reset values from E4 of ``clk``, a running
                                                 iteration cancelled in the cycle after E2,
                                                 writes applied again from F4 of ``clk``
ring (``ring_rst_n``) forward and estimation     unaffected, apart from the cancel
                      ports
===================== ========================== ============================================

Each unit leaves reset in the state below. A register left out is a data
register that carries no reset.

=================== =================================================================
Unit                State when its copy is released
=================== =================================================================
forward path        no token in flight, every valid bit low, input register empty,
                    active weights, trims and coefficients zero
coefficient bank    weight, trim and coefficient shadows zero, no LMS write registered,
                    an outstanding snapshot request kept until the ring acknowledges
                    it, write acknowledge as the ring's request sets it, configuration
                    copies kept (core reset) or at their reset values (config reset)
sequencer           idle
LMS unit            iteration count and capture number c 0, settle count loaded from
                    ``SETTLE``, delay estimate d loaded from ``DELAY_INIT``, no
                    ``DELAY_INIT`` write pending
delay tracker       stored ratios cleared, no comparison in flight
capture, readout    idle, no window open
ring node           idle, waiting for a frame-low cycle (ring reset)
ring register file  reset values of section 8 (ring reset), kept (core reset)
=================== =================================================================

A core reset alone clears the forward pipeline, the estimation side and the
weight, trim and coefficient shadows and actives, so the codes are zero until
the ring writes the weights and commands a switch. The delay estimate returns
to the core copy of ``DELAY_INIT``. The ring keeps its registers and refuses
writes from the edge at which it sees the core reset (two ``ring_clk`` edges
after ``rst_n`` falls) until two edges after ``rst_n`` rises.

A ring reset alone returns the ring node to idle, resets the ring register file
and, through the core config reset, the core copies of the configuration
(section 8.2), which also clears ``adapt_enable`` and cancels a running
iteration. The core keeps its weights, trims and coefficients and runs on.

A crossing's request and its held data leave reset only when no transfer is
outstanding, so a reset on one side never cuts a transfer in half. A write that
the ring accepted before the core reset is applied after the core reset ends.

In test mode (``test_mode`` = 1) every copy, both held resets and the ring
reset follow their port directly, so the tester controls reset in the capture
cycle without the synchronizers. The core status (``STATUS[0]`` and the
reason-0 refusals) stays synchronized. After a scan test the copies hold chain
data, so both resets must be asserted as at power-up before the block runs in
``func``.

3.3 Clock gating
----------------

Every clock gate is an ``hrpd_clock_gate`` wrapper, an ICG cell whose test
enable is ``scan_en``, so every gated register shifts in scan. Each gate
enable has the reset of its registers ORed in, so the gated registers are
clocked through the whole reset.

The register-group gates and the macro gates below keep their registers'
own load conditions in the RTL, so they only remove clock edges at which the
registers would hold, and nothing changes at the ports. Two groups have no
load enable of their own, so that no enable mux lengthens their paths, and
load only through their gate. The LMS write values of the coefficient bank
(``commit_*``) are clocked only by the edge after an LMS write, and the
shadows read them only in the cycle after that edge. The weight-plus-trim sums
of stage 14 load at every gated edge, and between those edges their inputs do
not change.

The estimation side is clock-gated when idle. Three gates feed the capture
logic, the readout datapath and the LMS unit. The sequencer enables each of
them one cycle before the unit is needed. Their datapaths have no load
enables, so their registers stop where they are when the gate closes, and
their results are read only while the unit runs. Each macro has its own gate beside
its clock pin, enabled only in the cycles in which the macro is read or
written (its ``ce_in``), so a macro sees a clock edge only for an access.

Register groups that hold in most cycles of streaming have gates of their own,
one for each group and its load condition. They are listed in the table
below. A token term is the switch token of the stage ahead of the group.

======================================== ================================================== ===== ==============================================
Gate                                     Registers                                          Flops Enable
======================================== ================================================== ===== ==============================================
``u_coef_bank.u_commit_gate``            LMS write values ``commit_*``                      144   LMS write, core reset
``u_coef_bank.u_shadow_gate``            weight, trim and coefficient shadows               240   registered LMS write, write apply, core reset
``u_coef_bank.u_config_gate``            core copies of the configuration                   56    write apply, config reset, core reset
``u_coef_bank.u_snapshot_gate``          held snapshot data                                 171   snapshot taken, core reset
``u_forward.u_fwd_head.u_phi_gate``      active φ3 and φ5, stage 1                          32    coefficient token, core reset
``u_forward.u_replica_gain.u_gain_gate`` active g3 (stage 5) and g5 (stage 7)               32    coefficient tokens, core reset
``u_forward.u_trim_mult.u_scale_gate``   active weights and trims, and their sums, stage 14 288   both tokens, core reset and the cycle after it
======================================== ================================================== ===== ==============================================

The sums of stage 14 take the cleared weights and trims one cycle after the
core reset clears them, so their gate stays open for that cycle as well.

3.4 Timing constraints
----------------------

The constraints in ``constraints/`` are arranged by clock and interface. Each
sign-off mode file (``func.sdc``, ``shift.sdc``) sets the two periods and the
reset bound, holds ``scan_en`` and ``test_mode`` by case analysis and then
reads ``clocks.sdc``, ``interfaces.sdc`` and ``crossings.sdc``. No multicycle
path, clock group or ``-datapath_only`` bound is used, and no exception of
either sign-off mode acts on a path launched and captured by one clock.

Every path exception stands in ``crossings.sdc``. The table gives the
endpoints that each one covers in run 12's final database, as counted by
``make exception-count`` (scripts/exception_count.tcl). The script reads each
mode on ``6_final.odb`` without parasitics, holds the exceptions back, and
collects the endpoints of the paths that match each exception's ``-from`` and
``-to`` objects, setup paths for a maximum delay and hold paths for a
``-hold`` false path. The totals equal the 4,858 excepted endpoints that
sign-off recorded for run 12 (run 10: 1,036 and 3,818).

================= ============================== ======= ======= ==============================================
SDC line          Exception                      func    shift   Reason
================= ============================== ======= ======= ==============================================
crossings.sdc:17  maximum delay 1 ns, clock      339     339     Write request and snapshot acknowledge are
                  latency ignored, ``ring_clk``                  synchronized in the core. The held address and
                  to ``clk``                                     data are decoded into registers that load while
                                                                 the synchronized request is low, so they must
                                                                 settle within one core period.
crossings.sdc:19  no hold check, ``ring_clk``    339     339     The clocks are asynchronous and share no edge.
                  to ``clk``
crossings.sdc:27  maximum delay 1 ns, clock      173     173     Write acknowledge, snapshot request and held
                  latency ignored, ``clk`` to                    snapshot data are synchronized or qualified in
                  ``ring_clk``                                   the ring, so only their skew is bounded.
crossings.sdc:29  no hold check, ``clk`` to      173     173     The clocks are asynchronous and share no edge.
                  ``ring_clk``
crossings.sdc:40  maximum delay from ``rst_n``   9       1,396   In ``func`` the ports reach the first stages of
                  and ``ring_rst_n``, clock                      the four reset synchronizers and the bypass
                  latency ignored, 1 ns in                       gates that ``test_mode`` holds. In ``shift``
                  ``func`` and 10 ns in                          the bypass takes them to the registers
                  ``shift``                                      directly, under the 10 ns shift clock.
crossings.sdc:42  no hold check from ``rst_n``   9       1,396   Asynchronous inputs have no launching edge.
                  and ``ring_rst_n``
Total                                            1,042   3,816
================= ============================== ======= ======= ==============================================

Sign-off counts ten exceptions in run 12, the six above and the four
constants below.

================= ========================= ================================================
SDC line          Constant                  Reason
================= ========================= ================================================
func.sdc:12       ``scan_en`` = 0           Scan shift is off.
func.sdc:14       ``test_mode`` = 0         The reset synchronizers are used, not bypassed.
shift.sdc:12      ``scan_en`` = 1           Every scan mux selects its scan input.
shift.sdc:14      ``test_mode`` = 1         The reset synchronizers are held in their bypass.
================= ========================= ================================================

The same run checks that no exception reaches inside a clock. Every path that
an exception matches is launched and captured by different clocks or starts
at an unclocked reset port. With the exceptions applied, ``clk`` keeps 16,743
endpoints of its own in ``func`` and 7,916 in ``shift``, and ``ring_clk``
keeps 844 in each, exactly as many as without them, and none of these is
bounded by a delay exception. The count runs in OpenSTA with the kit's ICG
view, which passes only the falling edge through a gate whose test enable is
held at 1, so its ``shift`` figure for ``clk`` leaves out the gated
registers that sign-off times. ``make exception-count-test``
adds an exception that matches nothing and a multicycle path inside ``clk``
to ``func.sdc``, and the script fails on both.

The flow's own ``flow.sdc`` adds one exception, which no sign-off mode reads.
Line 24 bounds every path from ``test_mode`` and ``scan_en`` to 10 ns,
because the tester changes both ports only under the 10 ns shift clock. In
run 06's final database it covers 9,657 endpoints, 8,900 of them captured by
``clk`` from the ports' input delay on ``clk``, so it is an exception inside
``clk``. The evidence for it is the test port assertion of the scan shift
testbench (scripts/scan_shift_tb.sv, ``make scan-shift``). After its shift
check, the bench loads every chain, drops ``scan_en`` for one capture cycle of both
clocks and unloads the chains, with both clocks at the shift period. The
assertion checks every change of ``scan_en`` and ``test_mode`` in the run and
fails it when any edge of ``clk`` or ``ring_clk`` comes less than 10 ns after
a change, or when no change was seen. On run 06's final netlist it checked 4
changes (both ports set before the first clock edge, then the fall and the
rise of ``scan_en`` around the capture), and the next rising edge came at
least 17.5 ns (``clk``) and 22.5 ns (``ring_clk``) after each.
``make scan-shift-test`` shows it failing when ``scan_en`` falls 2 ns before
a ``clk`` edge and when the monitor sees no change. Note that the assertion
holds the bench's own test sequence to the bound, and that both sign-off
modes hold the two ports constant, so a change of ``scan_en`` between capture
and shift is timed against the bound by the flow alone.

4 Numeric formats
=================

Products truncate (arithmetic shift right, towards minus infinity). ``>>>`` below
is that shift. Codes round half up and then saturate. The table gives every
datapath quantity.

=========================== ========= ========= ==========================================
Quantity                    Width     Signed    Definition
=========================== ========= ========= ==========================================
A                           12        no        TDATA[27:16], Q0.12; 0 for a bubble
θ                           16        no        TDATA[15:0], turns/65536; 0 for a bubble
θ3, θ5                      16        no        (θ + 2θ) mod 2^16, (θ + 4θ) mod 2^16
A2                          16        no        (A·A) >>> 8
A3                          16        no        (A2·A) >>> 12
A4                          16        no        (A2·A2) >>> 16
A5                          16        no        (A4·A) >>> 12
g3, g5                      16        no        replica gain, Q0.16
φ3, φ5                      16        no        replica phase, turns/65536
α3, α5                      16        no        (θ3 + φ3) mod 2^16, (θ5 + φ5) mod 2^16
M3, M5                      14        no        (g3·A3) >>> 18, (g5·A5) >>> 18
x3, y3, x5, y5              16        yes       rotator outputs (section 5.2)
w_p                         12        no        nominal weight of phase p (ring-owned)
t_p                         10        yes       trim of phase p (LMS-owned)
s_p                         14        yes       w_p + t_p
P_p                         26        yes       A · s_p
proj_p(x, y)                18        yes       section 5.3
S_p                         20        yes       (P_p >>> 10) + proj_p(x3,y3) + proj_p(x5,y5) + 8
code_p                      10        no        clamp(S_p >>> 4, 0, 1023)
I, Q feedback               12        yes       ``fb_i``, ``fb_q``
interpolated feedback       14        yes       section 7.4
weight basis bw             16+16     yes       CORDIC of (A·4, 0) by θ
replica basis bk            16+16     yes       CORDIC of (Ak >>> 2, 0) by (kθ + φk) mod 2^16
correlation C               40+40     yes       section 7.5
basis energy E              40        no        section 7.5
delay estimate d            11        no        eighths of a sample, 0 to 2047
=========================== ========= ========= ==========================================

5 Forward path
==============

5.1 Function
------------

A sample is presented on the west port in every cycle, valid or not. The input
register (stage 0) holds A, θ, θ3, θ5 and the valid, with A, θ, θ3 and θ5
zeroed when TVALID is low. The output register (stage L) holds the eight codes,
the phase word θ and the valid of the same sample. Sample n, presented in
cycle n, is on ``pa_*`` in cycle n + 1 + L. L is constant (section 13), and the
forward path accepts one sample in every cycle.

For each sample and each phase p = 0 to 7::

    M3 = (g3·A3) >>> 18              M5 = (g5·A5) >>> 18
    (x3, y3) = rotate(M3, α3)        (x5, y5) = rotate(M5, α5)
    P_p = A · (w_p + t_p)
    S_p = (P_p >>> 10) + proj_p(x3, y3) + proj_p(x5, y5) + 8
    code_p = clamp(S_p >>> 4, 0, 1023)

A bubble has A = 0 and so gives zero codes, a zero phase word and a low
``pa_valid``.

5.2 Rotator
-----------

``rotate(M, α)`` is shared by the forward path and the basis generator. It is a
16-bit CORDIC in rotation mode with 12 iterations and uncompensated gain
(about 1.6468).

1. Quadrant: q = ((α + 8192) mod 65536) >>> 14 and r = α − 16384·q, taken as a
   signed value in −8192 to 8191.
2. Pre-rotation by q·90°: (x0, y0) is (M, 0), (0, M), (−M, 0) or (0, −M) for q
   = 0, 1, 2, 3, and z0 = r.
3. For i = 0 to 11, with d_i = +1 when z_i ≥ 0 and −1 otherwise::

       x_{i+1} = x_i − d_i·(y_i >>> i)
       y_{i+1} = y_i + d_i·(x_i >>> i)
       z_{i+1} = z_i − d_i·atan_i

   with atan_i = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5.
4. The result is (x12, y12). x and y are 16-bit two's complement and never
   overflow, because M < 2^14.

The direction bits d_i depend only on α, so ``hrpd_cordic_angle`` computes them
ahead of the vector path.

5.3 Projection
--------------

The constant 1/√2 is the fixed shift-and-add
c(s) = (s >>> 1) + (s >>> 3) + (s >>> 4) + (s >>> 6) + (s >>> 8). With
u = c(x + y) and v = c(y − x), the projection of (x, y) on LO phase p·45° is
given in the table below.

===== ====== ====== ====== ====== ====== ====== ====== ======
p     0      1      2      3      4      5      6      7
===== ====== ====== ====== ====== ====== ====== ====== ======
proj  x      u      y      v      −x     −u     −y     −v
===== ====== ====== ====== ====== ====== ====== ====== ======

5.4 Stages
----------

The stages are cut from west to east. The table is the current cut; the
measured per-stage slack is in runs/.

======= ======================= ==============================================================
Stage   Module                  Work
======= ======================= ==============================================================
0       ``hrpd_axis_in``        bubble zeroing, θ3 and θ5 pre-adds, input port register
1       ``hrpd_fwd_head``       distribution registers of A and θ, α3 and α5 (φ used here)
1-6     ``hrpd_power_chain``    A2 partial products and sum, then A3 and A4, then A5
2-8     ``hrpd_cordic_angle``   quadrant and the 12 direction bits of each rotator
5-8     ``hrpd_replica_gain``   M3 (g3 used in stage 5) and M5 (g5 used in stage 7)
9-14    ``hrpd_cordic_rotator`` pre-rotation and 12 iterations, two a stage
2-16    ``hrpd_trim_mult``      A delay line, w_p + t_p in stage 14, P_p in stages 15 and 16,
                                with one copy of the stage-14 A for each pair of phases
15-16   ``hrpd_phase_project``  proj_p of both replicas
L = 17  ``hrpd_code_out``       sum, rounding and saturation into the output port register,
                                with the phase word and valid carried from stage 2
======= ======================= ==============================================================

Every multiply is split into 4-bit slices of one operand, registered, and summed
in the next stage. Sample n, presented in cycle n, is on ``pa_*`` in cycle
n + 18.

6 Coefficient bank and switch
=============================

Every coefficient (w_p, t_p, g_k, φ_k) has a shadow register, which is written,
and an active register in each stage that consumes it, which the forward path
uses. A switch copies shadows into actives through a token that travels with
one sample, so every coefficient changes at exactly one sample.

The token has two bits.

============== ====================== =================================================
Token bit      Launched by            Copies
============== ====================== =================================================
``tok_w``      ring ``SWITCH`` write  the weight shadows
``tok_c``      LMS unit after an       the trim and coefficient shadows; a ring
               update, or ring         ``SWITCH`` sets it only while ``adapt_enable`` is
               ``SWITCH``              0 in the core
============== ====================== =================================================

A launch in cycle t tags sample t, the sample presented on the west port in
cycle t. A ``SWITCH`` write applied by the core in cycle x launches its token in
cycle x + 1, and is never held. A shadow write applied in cycle x changes the
shadow at the end of cycle x. Sample t and every later sample use the new values; every earlier
sample uses the old ones. Tokens launched in different cycles are independent.
A token launched in cycle t occupies stages 0 to L−1 in cycles t+1 to t+L. A
shadow write that a token in flight would copy is held until no such token
occupies stages 0 to L−1, and is then applied in the first free cycle. Ring
writes to weights wait for ``tok_w`` tokens and ring writes to trims and
coefficients for ``tok_c`` tokens. The LMS unit never meets a token of its own
kind in flight, because its updates are an iteration apart.

The ring owns the weight shadows and the LMS unit owns the trim and coefficient
shadows. A ring write to a trim or coefficient is refused while ``adapt_enable``
is 1 in the ring (doc/interface.rst section 4.2). Clearing ``adapt_enable`` cancels the running
iteration at once, so no later LMS write or switch follows it (section 7.8).
The LMS write of a commit is applied in the next cycle, and a ring write that
follows the clearing write needs a whole crossing, so the two writers are never
applied in one cycle. The LMS write takes precedence if they are.

7 Estimation side
=================

7.1 Iteration
-------------

While ``adapt_enable`` is 1 the estimation side runs iterations back to back.
Captures are numbered c = 0, 1, 2 and so on from the core reset, and capture c
works on harmonic k = 3 when c is even and k = 5 when c is odd. The capture
number is the 16-bit iteration count and wraps with it, so the ``N_LAG`` = 1
lag pattern of section 7.7 restarts at the wrap. An iteration captures, reads
out, updates and switches.

Let S be the first cycle of capture and o = d >> 3 the offset, with d the delay
estimate at S. The schedule is fixed.

====================== ===================================================================
Cycle                  Event
====================== ===================================================================
a                      ``adapt_enable`` is 1 in the core and the sequencer is idle
a + 1                  gates enabled (prepare)
S = a + 2              capture starts
S + n, n < 2048        reference sample n is sample S + n (A, θ, valid after zeroing)
S + o + n, n < 2048    feedback sample n is (``fb_i``, ``fb_q``) presented in that cycle
S + o + 2048 onwards   readout, correlation, delay tracking and LMS computation
U = S + o + 4160       commit, with d, c, the iteration count and the settle count
                       updated at the end of the cycle
U + 1                  LMS write of trims and coefficients into the shadows at the end
                       of the cycle, and ``tok_c`` launch, which tags sample U + 1;
                       next capture starts here when enabled
U + 2                  snapshot loaded at the end of the cycle
U + 3                  snapshot request high
====================== ===================================================================

The figure ``iteration_cycles`` is the launch cycle less S, o + 4161, which is
4416 at o = 255. Registering the LMS write added one cycle to it (4415 before).

7.2 Capture and macros
----------------------

Reference words (valid, A, θ; 29 bits in a 32-bit half) fill ref0 to ref3 and
feedback samples (Q in bits 27:16 and I in bits 11:0 of a half) fill fb0 to fb3.
Sample n is in macro n[10:9] of its group, at address n[8:1], in the half n[0]
(bits 31:0 for even n). A word is written once its second sample is present.

The macro model is the project's own (tb/models/fakeram_256x64.sv): a write
replaces the word, the read data is the old word and appears after the clock,
and the read data is unknown after a clock edge without ``ce_in``. The macro's
clock runs only in access cycles (section 3.3), in the core reset and in scan
shift, so in normal operation its read data changes only at an access, and
after a reset it stays unknown until the first access. The readout registers
the read data in the cycle after a read and ignores it otherwise.

7.3 Readout
-----------

The readout reads each group every second cycle and unpacks one sample a cycle.
It keeps a window of six feedback samples, so that correlation covers reference
samples n = 2 to 2044, whose windows lie inside the capture at every lag.

7.4 Interpolation
-----------------

With the delay fraction f = d & 7 and a lag λ in eighths, let q = f + λ,
i = floor(q / 8) and j = q mod 8. For reference sample n the interpolated
feedback is, separately for I and Q::

    y[n] = (h0(j)·fb[n+i−1] + h1(j)·fb[n+i] + h2(j)·fb[n+i+1] + h3(j)·fb[n+i+2]) >>> 10

with the Catmull-Rom taps in 1/1024 below.

==== ===== ===== ===== =====
j    h0    h1    h2    h3
==== ===== ===== ===== =====
0    0     1024  0     0
1    −49   987   93    −7
2    −72   888   232   −24
3    −75   745   399   −45
4    −64   576   576   −64
5    −45   399   745   −75
6    −24   232   888   −72
7    −7    93    987   −49
==== ===== ===== ===== =====

7.5 Correlators and energy
--------------------------

Each correlator sums, over n = 2 to 2044, the complex product of interpolated
feedback y and a conjugated basis b, in 40-bit accumulators::

    Re C += (yI·bI + yQ·bQ) >>> 2
    Im C += (yQ·bI − yI·bQ) >>> 2

The lag correlators use the lags of section 7.7, with bk at the lag nearest
on-time and bw at every other lag. The weight correlator uses bw and the
interpolated feedback of the lag nearest on-time in the same capture (lag 0
when it is measured). The weight energy is Ew = Σ ((bwI² + bwQ²) >>> 3) over
the same n. The basis uses φk as held by the LMS unit at S.

7.6 Metrics and ratio comparison
--------------------------------

The metric of a lag is M, which follows abs(C) whatever the phase of C. Each
part of C is inverted when it is negative (−p − 1 for a part p < 0), and the
larger of the two starts as x, the smaller as y. Four vectoring rotations
follow, for i = 1 to 4::

    y ≥ 0:   x, y = x + (y >>> i), y − (x >> i)
    y < 0:   x, y = x − (y >>> i), y + (x >> i)

and M = x − (x >> 3) − (x >> 6). The rotations have a gain of 1.1637, which
the last step cancels, so that M lies within 0.2% of abs(C) at any phase
(beyond the rounding of a few LSBs) and stays below 2^40. Each lag has a
magnitude unit of its own, which folds C in the cycle that the tracker
starts and then rotates once a cycle, so M is ready six cycles later.

Two ratios Na/Da and Nb/Db are compared through 16-bit mantissas. For v > 0,
e(v) is the index of its leading one and m(v) its 16 bits from the leading
one down (v shifted so that m lies in 2^15 to 2^16 − 1). Then Pa = m(Na)·m(Db) with ea = e(Na) + e(Db), and
Pb = m(Nb)·m(Da) with eb = e(Nb) + e(Da). a is larger when ea ≥ eb + 2, or when
ea = eb + 1 and 2·Pa > Pb, or ea = eb and Pa > Pb, or ea = eb − 1 and
Pa > 2·Pb. b is larger in the mirrored cases, and otherwise they are equal. A
zero denominator makes the comparison undecided, and a zero numerator loses to
any non-zero one.

7.7 Lags and delay tracking
---------------------------

Lag −1 is early, 0 on-time and +1 late. The delay is tracked on the
fundamental, which the feedback always carries and the replicas never cancel.
The on-time lag correlates bk for the LMS unit, and every other lag correlates
bw (section 7.5). The tracker compares metrics of the fundamental, Mw(0) of
the weight correlator at the on-time lag and M(λ) of the lag correlators at
the others. With ``N_LAG`` = 1 and 2 it compares ratios of two consecutive
captures, which are taken at the same d, and with more lags the lags of one
capture. A step is taken only when the larger of the two compared outer
metrics is at least ``DELAY_THRESH``·2^16, so that a loop without feedback
holds its estimate. A step of two also needs Mw(0) to reach that threshold.
The estimate is then d = clamp(d + step, 0, 2047).

======= =============================== ===============================================
N_LAG   Lags of capture c               Step
======= =============================== ===============================================
1       −1, +1, 0 for c mod 3 = 0, 1, 2 at c mod 3 = 1, compare Mw(+1)/Ew with the
                                        stored Mw(−1)/Ew of capture c − 1; −1 if
                                        early is larger, +1 if late
2       0 and σ, σ = −1 when c is even, at odd c, compare M(+1)/Mw(0) with the
        else +1                         stored M(−1)/Mw(0) of capture c − 1
3       −1, 0, +1                       compare M(−1) with M(+1)
4       −1, 0, +1 and 2σ, σ = −1 when   ±2 toward 2σ if M(2σ) > Mw(0) and Mw(0)
        c >> 1 is even, else +1         reaches the threshold, else as for 3
5       −2 to +2                        ±2 toward the larger outer lag if it exceeds
                                        Mw(0) and Mw(0) reaches the threshold, else
                                        as for 3, also when M(−2) = M(+2)
======= =============================== ===============================================

With ``N_LAG`` = 1, Mw is the metric of the weight correlation at the
capture's own lag. The stored ratio is cleared by the core reset and by a
write of ``DELAY_INIT``, and a comparison without a stored partner takes no
step. With ``N_LAG`` = 1 a capture at lag −1 leaves g, φ and the trims
unchanged, so that both captures of a comparison run with the same
coefficients.

The tracker needs feedback that carries the fundamental above the threshold,
and a reference whose fundamental decorrelates within a few samples, so that
the metric falls measurably with each eighth away from the loop delay.
Whether the reference repeats, the state of the replicas, the PA's phase and
a carrier offset of up to a sixteenth of the sample rate either way do not
matter, because the metric is the magnitude of the correlation, whose peak
they do not move. A carrier offset only adds up to one eighth of settling
error through the interpolator's gain, as given below. The estimate
moves one eighth a comparison, or two with four or five lags while the outer
lag is the larger, and a comparison falls in every third capture with one
lag, every second with two and every capture with more.

The figures below come from ``make tracker-check`` (120 model runs on the
autoregressive reference of model/README.rst, with carrier offsets of 0,
±1/32 and ±1/16 of the sample rate and the PA's phase drawn over the full
circle). Started 10 to 14 eighths off, the estimate came within half a sample
in 16 to 28 iterations with one lag, 11 to 19 with two, 5 to 9 with three,
3 to 6 with four and 2 to 4 with five, and then stayed within three eighths
of the loop delay. Started at the loop delay with both replica loops
converging, it stayed within three eighths too. Those runs keep the PA's
phase within 60°, since the replica loops themselves diverge beyond about
90° (model/README.rst, section 4). The interpolator's gain falls by 3.5%
from phase 0 to phase 4 on this reference, so the estimate can settle up to
two eighths off the loop delay, three with a carrier offset. The fall grows with the distance of the
spectrum from zero frequency, to 4% at 3/16 of the sample rate and 12% at a
quarter for a single tone. Model runs of the same kind converged at ±1/8 and
±3/16 and did not at ±1/4.

7.8 LMS update
--------------

The commit cycle is U = S + o + 4160. In it the LMS unit commits the values
below, unless its settle count is non-zero. With ``N_LAG`` = 1 a capture at
lag −1 commits gk, φk and the trims unchanged::

    C* = replica correlation of the lag nearest on-time
    gk = clamp(gk − (Re C* >>> STEP_G), 0, 65535)
    φk = (φk − (Im C* >>> STEP_PHI)) mod 2^16
    εr = Re Cw − (Ew >>> TARGET_SHIFT)      εi = Im Cw
    t_p = clamp(t_p − (proj_p(εr, εi) >>> STEP_TRIM), −512, 511),  p = 0 to 7

proj_p here is the projection of section 5.3 on full-width values. The write is
registered, so the shadows take exactly the values of cycle U at the end of
cycle U + 1. A ``tok_c`` launch in cycle U + 1 tags sample U + 1, which is the
first sample to use the new values. The token occupies stages 0 to L−1 in
cycles U + 2 to U + 18. The settle count is loaded from ``SETTLE`` at
the end of the core reset and at a ``DELAY_INIT`` write, and each iteration with
a non-zero count decrements it, writes nothing and launches no token. The
delay estimate, the capture number c, the iteration count and the settle count
update at the end of cycle U in every iteration that is not cancelled. The
next iteration, which can start in U + 1, therefore works on the other harmonic,
whose g and φ the write leaves unchanged.

A write that clears ``adapt_enable``, applied by the core in cycle x, returns
the sequencer to idle from cycle x + 1. Every event of the running iteration in
cycle x or later is cancelled, so an iteration whose commit falls in cycle x or
later writes nothing, launches nothing and sends no snapshot. A commit in a cycle
U before x is not undone. Its LMS write and token in U + 1 and its snapshot in
U + 2 follow also when x is U + 1 or U + 2. Only the core reset clears them. A
core reset asserted in cycle U + 1 leaves no LMS write, token or snapshot, and
one asserted in cycle U + 2 leaves the snapshot request low.

A ``DELAY_INIT`` write applied in a cycle in which the sequencer is idle,
cycle a included, is applied at once. The iteration that starts at S = a + 2
then captures at the written delay, with the settle count reloaded and no
stored ratio. A write applied while the sequencer runs, from cycle a + 1 to
U, is applied at the commit in place of the tracker's result, and one applied
in U itself at the next commit. The core reset also loads d from the core copy
of ``DELAY_INIT``.

7.9 Snapshot
------------

At the end of cycle U + 2 (S + o + 4162) the core loads the snapshot data and
sets its snapshot request, which is high from cycle U + 3. The data is g3, φ3,
g5, φ5 and t0 to t7 from the shadows, which hold the LMS write by then, and d
and the iteration count of completed iterations (16 bits) as they stand in
cycle U + 1. The data is held stable until the handshake completes. The ring
captures them into its read registers. A snapshot due while the previous one
is still crossing is skipped.

8 Control ring
==============

8.1 Ring node
-------------

The ring node passes one byte and frame bit a ``ring_clk`` cycle through a
register. Each node decrements the hop count, and the node that sees zero
executes the command, so the four instances need no strap. Reads are served
from ring-domain registers. Writes cross to the core, and the core's state
crosses back as a snapshot after each iteration. The packet format, the status
byte, the refusals and the register map are given in doc/interface.rst
section 4.

8.2 Crossings
-------------

The crossings are four-phase request and acknowledge handshakes (``hrpd_sync``)
with the data held stable and captured as a qualified crossing.

=========== =========== ============================== ===============
From        To          Signal                         Scheme
=========== =========== ============================== ===============
ring_clk    clk         write request                  synchronizer
ring_clk    clk         write address and data         qualified
clk         ring_clk    write acknowledge              synchronizer
clk         ring_clk    snapshot request               synchronizer
ring_clk    clk         snapshot acknowledge           synchronizer
clk         ring_clk    snapshot data                  qualified
``rst_n``   ring_clk    core status                    synchronizer
ports       both        ``rst_n``, ``ring_rst_n``      reset
=========== =========== ============================== ===============

Every synchronizer has exactly two flops. The handshake registers follow the
rules below, evaluated at each edge of their own clock. The first rule that
holds wins. ``req_sync`` and ``ack_sync`` are the synchronized copies of the
other side's register.

================================ ================================================
Register                         Next value
================================ ================================================
write request (ring)             0 if ``ack_sync``; 0 if ring reset; 1 when a
                                 write is accepted, with address and data loaded
write acknowledge (core)         0 if not ``req_sync``; 1 when the write is
                                 applied
snapshot request (core)          0 if ``ack_sync``; 0 if core reset and core
                                 config reset together; 1 when a snapshot is
                                 loaded outside core reset and neither the
                                 request nor ``ack_sync`` is high (else it is
                                 skipped)
snapshot acknowledge (ring)      0 if not ``req_sync``; 1 if the acknowledge is
                                 low and the ring is not in reset, capturing the
                                 data into the read registers
================================ ================================================

The core applies a write in the first cycle in which ``req_sync`` is high, the
acknowledge is low, neither the core reset nor the core config reset is
asserted and section 6 allows it. The write crossing counts as busy in the ring
while its request or ``ack_sync`` is high. Held address, data and snapshot data
are loaded only, never reset, so a reset cannot change them under a transfer. The core copies of ``CTRL``, the step and
shift registers, ``SETTLE``, ``DELAY_THRESH`` and ``DELAY_INIT`` are reset by
the core config reset, not by the core reset.

9 Test
======

The design is fully scanned. Flops are synthesized as DFFHQN cells and swapped
to SDFH cells of the same threshold voltage after floorplanning. Chains are
stitched by location, 15 on ``clk`` and one on ``ring_clk``. SDFH has only an
inverted output, so a chain inverts at every flop. No chain ends on a
synchronizer's first stage. The scan ports stand in the RTL with ``scan_out``
tied low.

10 Floorplan, power and clock
=============================

The outline is 2:1 with its long side west to east, at 54% utilization of
cells and macros. The macros stand along the south edge in four face-to-face
pairs, the reference pairs west and the feedback pairs east, with a 12 um
channel inside each pair and a 10 um gap in the middle of the south edge for the
feedback pins. The forward path fills the north band in stage order from west
to east, and the estimation datapath the band between the macros and the
forward path, split by synthesized area. The ring node is at the north-west
corner. West and east pins are on M4, north and south pins on M5.

The grid has M1 and M2 rails, M5 vertical and M6 horizontal straps, and M8
horizontal and M9 vertical straps; M7 carries only vias. The M9 straps are the
block's power pins, and IR drop is taken with feed points on them at a 40 um
pitch. The ``clk`` root is at the middle of the north edge.

11 Budgets
==========

A forward stage at SS has 1,000 ps less 30 ps of uncertainty, about 40 ps of
skew, 95 ps of loaded scan-flop clock-to-output, 35 ps of setup and 15 ps of
derate on the unshared clock path, which leaves about 785 ps, or about 750 ps
of logic and wire after the 5% derate. A 16-bit CORDIC iteration takes about
290 ps, so a stage holds two. The input port register has 600 ps after its
400 ps budget, the feedback port register 500 ps and the code outputs 550 ps.
The ring ports have 2.4 ns of their 4 ns.

12 Verification
===============

The reference model (model/) is bit-exact with the RTL in every output and every
cycle. The testbench drives ``clk`` with rising edges at multiples of the period
T and ``ring_clk`` with rising edges at 4kT + T/2, and changes inputs a quarter
of their clock's period after its rising edge, so that every crossing has a
fixed latency in simulation.

13 Built configuration
======================

======================== ========
Item                     Value
======================== ========
``N_LAG``                1
Forward latency L        17
======================== ========

13.1 Planned size
-----------------

The first plan estimated 47,500 synthesized cells at ``N_LAG`` = 1 and about
49,000 placed cells, uncertain by about 40%. Synthesis of the frozen RTL gives
about 80,000 cells at ``N_LAG`` = 1, the smallest value that the design
accepts, with every function as specified and no padding. The planned size is
therefore corrected to about 80,000 synthesized cells and about 86,000 placed
cells, which adds taps, port buffers, the clock tree and repair. The ceiling of
98,000 placed cells stands. The table gives each unit's planned and
synthesized count from run 11 (commit bf9e5b6, ``synth_units.rpt``).

=========================================== ======= ===========
Unit                                        Planned Synthesized
=========================================== ======= ===========
Forward path (``u_forward``)                20,000  30,865
  trim multiplier (``u_trim_mult``)                 10,931
  power chain (``u_power_chain``)                   5,364
  replica gain (``u_replica_gain``)                 3,825
  two angle units and two rotators                  6,052
  code output (``u_code_out``)                      2,392
  phase projection (``u_phase_project``)            1,547
  input register, head and glue                     754
Estimation base (``u_est`` without lags)    17,000  33,587
  basis generator (``u_basis``)                     11,978
  weight correlator and energies                    10,391
  delay tracker (``u_track``)                       4,485
  LMS unit (``u_lms``)                              4,355
  capture, readout, sequencer, macro gates          2,378
Each replica lag (interpolator, correlator) 8,500   10,700
Coefficient bank, ring, crossings, resets   2,000   4,597
Total at ``N_LAG`` = 1                      47,500  79,749
=========================================== ======= ===========

14 RTL freeze
=============

The RTL is frozen. The last change before the freeze registered the held-word
decodes of the coefficient bank, which left every port's cycle behaviour as it
was. A later RTL change needs a reason from a timing or sign-off report, a
review finding or a failing test. The frozen netlist and its outline are given
below. The outline is the one that 54% utilization gives the frozen netlist at
2:1, with flip-flops counted at the size of their scan twins.

Two changes followed the freeze, both for run 06's timing. The LMS write and
its values are registered in the coefficient bank before they reach the 144
trim and coefficient shadows, because the write enable was the placed worst
path (−67.7 ps, from the core reset through the commit into every shadow). The
trim multiplier keeps one copy of its stage-14 amplitude for each pair of
phases, because the single register was the routed worst endpoint (−3.8 ps at
SS). L is unchanged. The LMS write, its token and the snapshot move one cycle
later (section 7.8) and every other cycle stays as it was. The changes add 193
flip-flops, which the netlist figures below do not include.

A third change followed run 10's sign-off, where every failing setup endpoint
(−13.2 ps at SS) was launched by the core reset synchronizer through a buffer
tree of 641 sinks and 750 ps. The core reset and the core config reset now
reach their loads through registered copies (section 3.2), and the write
apply, cancel and commit terms no longer wait on a reset tree. Every
core-side unit enters and leaves reset one ``clk`` edge later than before. L,
throughput, the iteration bound and all other port behaviour are unchanged.
The change adds 10 flip-flops.

A fourth change recovers power for release 1.2, from the breakdown of
release 1.1's final database (runs/20_power_release_1_1.rst). Each macro is
clocked only in the cycles in which it is read or written, and seven clock
gates stop the register groups that hold in most cycles (section 3.3). No
cycle at any port changes. The change adds seven ICG cells and one
flip-flop, the previous-cycle reset of the stage-14 gate.

A fifth change, for release 1.3, repairs the estimation side at two faults
that the bench showed against the requirements. A ``DELAY_INIT`` write is
judged by the sequencer state of the cycle that applied it, so a write
applied in cycle a takes effect before the capture (section 7.8). The delay
is tracked on the fundamental (section 7.7), because the replica correlation
that the tracker compared is left with only the leakage of the fundamental
and the other harmonic once the replicas converge, and that leakage changes
from capture to capture on a reference that does not repeat. The lags off
on-time correlate the weight basis, the one-lag tracker compares the weight
correlation of two consecutive captures, and the basis energy of the
replica basis is gone. L, the iteration schedule and the outline are
unchanged. The synthesized netlist has 2,283 cells fewer (77,578).

A sixth change, for release 1.4, makes the tracker's metric the magnitude of
the correlation (section 7.6). The sum abs(Re C) + abs(Im C) depends on the
phase of C, and with the reference's spectrum off zero frequency that phase
turns with the lag, so the sum had peaks away from the loop delay that the
tracker could settle on. Each lag's magnitude unit takes six cycles, so the
tracker starts at S + o + 4146, four cycles earlier than before and 40
cycles after the correlations are final, and its estimate is ready at
S + o + 4158. L, the iteration schedule, every port cycle and the outline
are unchanged. The synthesized netlist has 1,894 cells more (79,472).

============================== =====================================
Item                           Value
============================== =====================================
``N_LAG``                      1
Forward latency L              17 cycles
Synthesized cells              79,639 (15,887 um², macros included)
Die                            245.70 x 123.93 um, 30,449.6 um²
Core                           243.54 x 121.77 um, 29,655.9 um²
============================== =====================================
