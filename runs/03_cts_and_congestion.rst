.. ===========================================================================
.. 03_cts_and_congestion.rst  First clock tree and global route
.. ===========================================================================

=========================================
Run 03: first clock tree and global route
=========================================

The database of run 02, legalized without regions and repaired for setup
(flow/detail_place.tcl of commit d77592a), was taken through the clock tree
and global routing. Its global placement and placement repair were made
with the reset ports bounded to 10 ns but with ``test_mode`` still timed,
because those stages did not yet list the constraints among their inputs.
The clock tree stage read the constraints of commit d77592a.

========================== ============= ============ ============ ==========
Stage                      Setup WNS SS  Setup TNS    Hold WNS     Area (um²)
========================== ============= ============ ============ ==========
Placement, before repair   -1,409.1      -920.3 ns    ..           17,195
Placement, after repair    -350.7        -88.0 ns     ..           17,234
Clock tree, before repair  -355.8        -220.8 ns    -132.0 (SS)  ..
Clock tree, after repair   -42.4         -4.5 ns      +3.9 (FF)    17,948
========================== ============= ============ ============ ==========

After repair the worst setup paths are the ring crossing into the
coefficient bank's trim shadows (``held_address`` decoded within the 1 ns
bound), and hold is met at both corners with a 5 ps margin. Repair swapped
3,351 cells to SLVT at the clock tree stage.

Global routing then stopped with 539 overflowed edges (GRT-0116), although
only 20.6% of the routing resource was used. Every overflowed edge lay in the
north-west corner, between x = 0 and 20 um and y = 100 and 123 um, which is
the ring corner of 15.7 by 40 um.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              458390        195500           42.65%             3 /  0 / 52
   M3              709784        242647           34.19%             0 /  4 / 119
   Total          3720996        764807           20.55%            13 / 10 / 539

The ring's registers (configuration copies, held data and snapshot
registers) fan out to the whole block from that corner, so the corner is
wire-limited rather than cell-limited. The floorplan now sizes the ring
corner at half the band density (29.4 um wide) and takes the extra area from
the forward band's height, so the forward columns keep their density.
