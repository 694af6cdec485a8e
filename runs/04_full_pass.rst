.. ===========================================================================
.. 04_full_pass.rst  First full pass by make signoff
.. ===========================================================================

=====================================
Run 04: first full pass (make signoff)
=====================================

``make signoff THREADS=8`` was run in a clean clone with an empty ``build/``
and an empty ``HOME``. It was stopped and resumed at the stage that a fix
changed, so its stages come from these commits:

=============================== ========= ==================================
Stages                          Commit    Change that restarted the run
=============================== ========= ==================================
synthesis                       7bb1e4f   registered held-word decodes
floorplan to clock tree         fb94d31   scan enable bounded, not cut
global route                    91f7452   no repair inside global routing
detailed route                  7fc4b50   router layers from the settings
ECO, fill, GDS, sign-off        72fd01f   SLVT fillers
=============================== ========= ==================================

Every later stage reran because the digests of its inputs changed, so the
final database is what those commits build.

1 Placement and clock tree
==========================

========================== ============= ============ ============ ==========
Stage                      Setup WNS SS  Setup TNS    Hold WNS     Area (um²)
========================== ============= ============ ============ ==========
Placement, before repair   -1,175.3      -464.5 ns    ..           17,242
Placement, after repair    -42.5         -2.2 ns      ..           17,242
Clock tree, before repair  -102.0        -10.1 ns     -136.3 (SS)  ..
Clock tree, after repair   -0.2          -0.3 ps      +8.7 (SS),   17,719
                                                      +4.8 (FF)
Global route               -44.6         -8.1 ns      -9.6 (SS)    17,719
========================== ============= ============ ============ ==========

The placed per-stage table (``make stage-slack`` on 3_5_place) gives the
forward stages from -42.5 ps (stage 5) to +231.5 ps (stage 8). Stages 1, 3,
4, 5 and 10 to 15 lie below zero, none above 500 ps. The SLVT share at
placement is 4.3% (3,478 of 81,687 cells).

The ring clock's 100 ps hold uncertainty left the scan input of the ring
chain 92.6 ps short at FF after the first tree (``scan_in[15]`` to
``u_ring_node.ring_out_data[2]_reg/SI``), since hold repair had only BUFx2
steps of 10 ps. With the HB delay cells allowed, 134 hold buffers met hold at
both corners.

Global routing had no overflow (18.8% of the M2 to M7 resource used). Its
repair stopped once with GRT-0229 (an edge usage of 65535 against 3400) inside
the incremental router, so timing is now repaired by the ECO stage on the
extracted routes.
