.. ===========================================================================
.. interface.rst  Ports, registers and their timing
.. ===========================================================================

==========================
Lodwar-HRPD interface
==========================

1 Ports
=======

Ports are grouped by the edge that faces their peer. The table lists every port
of ``hrpd``.

==================== ===== ====== ========== ========= ==========================================
Port                 Dir   Width  Clock      Edge      Function
==================== ===== ====== ========== ========= ==========================================
``s_axis_tdata``     in    32     clk        west      [27:16] amplitude A, [15:0] phase θ
``s_axis_tvalid``    in    1      clk        west      sample valid; there is no TREADY
``pa_code``          out   80     clk        east      code of LO phase p in [10p+9:10p]
``pa_phase``         out   16     clk        east      delayed phase word
``pa_valid``         out   1      clk        east      delayed valid
``fb_i``, ``fb_q``   in    12     clk        south     feedback I and Q, one sample a cycle
``ring_in_data``     in    8      ring_clk   north     ring byte from the previous node
``ring_in_frame``    in    1      ring_clk   north     frame of the incoming byte
``ring_out_data``    out   8      ring_clk   north     ring byte to the next node
``ring_out_frame``   out   1      ring_clk   north     frame of the outgoing byte
``clk``              in    1      ..         north     core clock, 1.0 GHz
``rst_n``            in    1      async      north     core reset, active low
``ring_clk``         in    1      ..         north     ring clock, 250 MHz
``ring_rst_n``       in    1      async      north     ring reset, active low
``scan_en``          in    1      both       north     scan shift enable
``test_mode``        in    1      both       north     test mode; resets bypass their synchronizers
``scan_in``          in    16     both       north     chain inputs, [14:0] on clk, [15] on ring_clk
``scan_out``         out   16     both       north     chain outputs
==================== ===== ====== ========== ========= ==========================================

The port budgets are the specification's: 400 ps of input delay on the west
stream, 450 ps of output delay on the east codes, 500 ps on the south feedback
and 1.6 ns on the north ring ports, each counted from the mean clock arrival at
the port registers.

2 Forward stream
================

A sample is presented in every cycle. TDATA bits 31:28 are ignored. A cycle
with TVALID low is a bubble and leaves as zero codes, a zero phase word and a
low ``pa_valid``. Sample n, presented in cycle n, is registered at the end of
cycle n into the input port register and leaves on ``pa_*`` in cycle
n + 1 + L, with L = 17. The latency is the same for every sample and every
configuration, and one sample is accepted in every cycle.

Codes follow doc/specification.rst section 5. The coefficients that a sample
uses change only at a switch (section 5).

3 Feedback
==========

``fb_i`` and ``fb_q`` are sampled in every cycle into the feedback port
register. They are used only during a capture, where feedback sample n of an
iteration is the value presented in cycle S + o + n (doc/specification.rst
section 7.1).

4 Control ring
==============

4.1 Packets
-----------

The node passes one byte and frame bit a ``ring_clk`` cycle through a register,
so a byte sampled at one edge leaves in the next cycle. A packet is five framed
bytes, followed by at least one frame-low cycle.

===== ========== ==========================================================
Byte  Name       Content
===== ========== ==========================================================
0     header     [7] done, [6:4] hop count, [3:2] command (1 read, 2 write),
                 [1:0] forwarded unchanged
1     address    register address
2     data high  write data [15:8], or read data from the executing node
3     data low   write data [7:0], or read data
4     status     sent as 0x00, filled by the executing node
===== ========== ==========================================================

A header is the first framed byte after a sampled frame-low cycle. The node
changes bytes as they pass.

- A header with done set leaves unchanged, and so does the rest of its packet.
- A header with done clear and hop count 0 is executed by this node, and leaves
  with done set.
- Any other header leaves with its hop count less one.
- The executing node replaces bytes 2 and 3 of a read with the register value
  latched at the edge that samples byte 1, and byte 4 with the status.
- A write is decided at the edge that samples byte 4, so a packet that ends
  before byte 4 writes nothing. Its header and read data are still replaced.
- Bytes after byte 4 leave unchanged.

``ring_out_data`` is 0x00 in every cycle in which ``ring_out_frame`` is low.

4.2 Status
----------

The status byte is 0x01 for an executed command. A refused command returns
{0000, reason, 10}, with the reasons below. Where several apply, the first in
the table is given.

====== ====================================================================
Reason Refusal
====== ====================================================================
0      a write while the ring sees the core in reset
1      a write while an earlier write is still crossing
2      a write to TRIM, G3, PHI3, G5 or PHI5 while ``adapt_enable`` is 1 in
       the ring
3      an unknown, read-only or write-only address for the command, or a
       command other than read or write
====== ====================================================================

Reads are refused only for reason 3, and then return 0x0000.

4.3 Register map
----------------

Addresses and data are those of bytes 1 to 3. The ring holds a copy of every
configuration register for reads. An accepted write updates the ring copy at
the edge that samples byte 4 and crosses to the core. ``TRIM``, ``G3``,
``PHI3``, ``G5`` and ``PHI5`` have no ring copy, so a write to them leaves the
value read at the last snapshot.

======= ================= ====== ======== ==================================================
Addr    Name              Access Reset    Function
======= ================= ====== ======== ==================================================
0x00    ``CTRL``          rw     0x0000   [0] ``adapt_enable``
0x01    ``STATUS``        r      ..       [0] core in reset as the ring sees it, [1] write
                                          crossing busy
0x02    ``STEP_G``        rw     0x0014   [5:0] gain step exponent
0x03    ``STEP_PHI``      rw     0x0014   [5:0] phase step exponent
0x04    ``STEP_TRIM``     rw     0x0018   [5:0] trim step exponent
0x05    ``TARGET_SHIFT``  rw     0x0004   [5:0] fundamental target shift
0x06    ``SETTLE``        rw     0x0002   [3:0] iterations without update after a reset or a
                                          ``DELAY_INIT`` write
0x07    ``DELAY_THRESH``  rw     0x0010   [15:0] tracker threshold, in units of 2^16 of the
                                          metric, which is abs(C) within 0.2% at any phase
0x08    ``DELAY_INIT``    rw     0x00C0   [10:0] designed loop delay, in eighths of a sample
0x09    ``SWITCH``        w      ..       any write launches a ring token
0x10+p  ``WEIGHT[p]``     rw     0x0000   [11:0] weight shadow w_p; reads return the ring copy
0x18+p  ``TRIM[p]``       rw     0x0000   [9:0] trim shadow t_p; reads return the snapshot,
                                          zero-extended
0x20    ``G3``            rw     0x0000   g3 shadow; reads return the snapshot
0x21    ``PHI3``          rw     0x0000   φ3 shadow; reads return the snapshot
0x22    ``G5``            rw     0x0000   g5 shadow; reads return the snapshot
0x23    ``PHI5``          rw     0x0000   φ5 shadow; reads return the snapshot
0x28    ``DELAY``         r      0x0000   [10:0] snapshot of the delay estimate d
0x29    ``ITER``          r      0x0000   snapshot of the iteration count
======= ================= ====== ======== ==================================================

Unused bits read 0, and write data bits beyond a field are ignored. The ring
reset returns every ring register, the ring copies and the snapshot registers
to the values above.

5 Resets at the ports
=====================

Each reset is synchronized by two flops in each clock domain that uses it. On
``clk`` a registered copy of the synchronizer for each group of loads adds one
edge. E1 to E4 below are the first four rising edges of the named clock after
the reset port falls, and F1 to F4 after it rises.

================================ ================================================================
Event                            Cycle
================================ ================================================================
``pa_*`` are zero                from E4 of ``clk`` after ``rst_n`` falls
first sample accepted            the sample registered at F4 of ``clk`` after ``rst_n`` rises
ring refuses writes (reason 0)   writes decided from E3 of ``ring_clk`` after ``rst_n`` falls,
                                 up to F2 of ``ring_clk`` after it rises
``ring_out_frame`` low           from E3 of ``ring_clk`` after ``ring_rst_n`` falls
first ring byte read             the first framed byte after a frame-low cycle sampled at F3 or
                                 later of ``ring_clk`` after ``ring_rst_n`` rises. Framed bytes
                                 that arrive before that frame-low cycle are dropped, with
                                 ``ring_out_frame`` low and ``ring_out_data`` 0x00
core configuration at reset      from E4 of ``clk`` after ``ring_rst_n`` falls
held write applied               at F4 of ``clk`` after ``rst_n`` rises at the earliest
================================ ================================================================

``rst_n`` must stay low for at least 32 ``clk`` cycles and ``ring_rst_n`` for
at least 4 ``ring_clk`` cycles. At power-up both resets must be low together.

A core reset alone clears the forward pipeline, the estimation side and the
weight, trim and coefficient shadows and actives. The ring keeps its registers,
including the weight copies, so the host writes the weights again and sends
``SWITCH``. The delay estimate returns to ``DELAY_INIT``.

A ring reset alone returns the node to idle and its registers to their reset
values. Through the core copy of ``CTRL`` it also stops adaptation. The core
keeps its weights, trims and coefficients, and the forward path runs on.

6 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one register or
resource.

========================================== ====================================================================
Case                                       Outcome
========================================== ====================================================================
Ring write to a trim or coefficient        Refused (reason 2) while ``adapt_enable`` is 1 in the ring. The LMS
against an LMS update                      write of a commit lands in the next cycle, and a ring write after the
                                           clearing write needs a whole crossing, so the two never meet. The
                                           LMS write takes precedence if they do.
Write clearing ``adapt_enable`` during an  The core cancels the iteration in the cycle it applies the write. No
iteration                                  LMS write, token or snapshot of that iteration follows. A commit in
                                           an earlier cycle is not undone, and its write, token and snapshot
                                           follow (doc/specification.rst section 7.8). A trim write after it is
                                           refused (reason 1) until the clearing write has crossed, so it
                                           always lands after the cancellation and stands.
``SWITCH`` while a token is in flight      A second, independent token is launched. Each token commits the
                                           shadows as they are when it passes.
Ring weight load in progress when the LMS  The LMS token copies only trims and coefficients, so the half-loaded
unit launches a token                      weights stay in their shadows until the ring's ``SWITCH``.
``SWITCH`` during an LMS update            The ring token copies weights, and trims and coefficients only while
                                           adaptation is off, so a new g is never taken with an old φ.
Shadow write while a token that copies it  The write is held until no such token is in stages 0 to L−1, then
is in flight                               applied. With 250 MHz ring packets this cannot occur.
``SWITCH`` and an LMS launch in one cycle  One token carries both bits.
Write decided in the ring cycles before    Accepted if the ring's synchronized status was still clear; it is
the ring sees a core reset                 held in the crossing and applied after the core reset ends.
Core reset during a snapshot               An outstanding snapshot completes with the data loaded before the
                                           reset. No new snapshot is loaded during reset.
Ring reset during a write crossing         A request that the core has not acknowledged is withdrawn. The held
                                           address and data never reset, so the core applies the write whole or
                                           not at all.
Ring reset during a snapshot               An acknowledge already raised completes. No new snapshot is captured
                                           during ring reset, and the core skips snapshots while one is
                                           outstanding.
Two writes closer than one crossing        The second is refused (reason 1).
Read in the ring cycle a write is accepted The read returns the value from before that edge.
or a snapshot is captured
TVALID low during a capture                The bubble is captured as a zero-amplitude reference. Its basis is
                                           zero, so it adds nothing to the correlations.
``DELAY_INIT`` write during an iteration   The running iteration uses its own d. At its commit, d takes the
                                           written value in place of the tracker's result, the settle count
                                           restarts, the stored tracker ratios are cleared and the commit
                                           stores no ratio of its own. A write applied in the commit cycle
                                           itself is taken at the next commit. When the iteration is cancelled
                                           (clearing write or ring reset), a pending write loads d, restarts
                                           the settle count and clears the ratios as soon as the sequencer is
                                           idle. After a ring reset d keeps that written value, while
                                           ``DELAY_INIT`` reads back its reset value. A write applied while the sequencer is idle takes effect at
                                           once, also in the cycle in which adaptation starts, so the first
                                           iteration captures at the written delay.
Configuration write during an iteration    Step, shift and threshold registers must not change while
                                           adaptation runs. Clear ``adapt_enable`` first.
========================================== ====================================================================

7 Clock gating
==============

The block gates its own clocks, and no port sees it. Every output takes the
same value in every cycle as it would with every gate open, and the clock
ports' loads are those of the tree. The gates and their enables are given in
doc/specification.rst, section 3.3. The table gives what each group means for
a user.

===================================== ====================================================================
Gated group                           What is seen
===================================== ====================================================================
Estimation side (capture, readout,    Each unit is clocked in its own phase of an iteration, from one
LMS unit)                             cycle before it. With ``adapt_enable`` at 0 only the reset clocks it.
SRAM macros                           Clocked only in the cycles in which a macro is read or written, and
                                      in the core reset and scan shift.
Coefficient bank                      Clocked in the cycles of a ring write, an LMS write, a snapshot or
                                      a reset.
Active coefficients of the forward    Clocked only as a switch token passes and in the core reset, so a
path                                  ``SWITCH`` or an LMS update changes them at exactly one sample, as
                                      before.
===================================== ====================================================================

In scan shift (``scan_en`` = 1) every gate is open, so every chain shifts
through its gated flops. In the capture cycle (``scan_en`` = 0) a gated flop
loads only when its gate's functional enable is high.
