.. ===========================================================================
.. 02_legalization.rst  Legalization of the banded placement
.. ===========================================================================

============================================
Run 02: legalization of the banded placement
============================================

The flow of commit c09ad65 was run through scan stitching (``make ci-flow``)
and then through repair and detailed placement, with the repair buffers that
lay inside a band added to that band's group before legalization. Every cell
was placed, but the forward band came out with a diamond-shaped hole in the
middle of each stage column and the cells packed against the column edges.

.. code-block:: text

   original HPWL          321915.0 u
   legalized HPWL         523443.5 u
   delta HPWL                   63 %
   max displacement          196.7 u
   wns max -1426.6
   tns max -969476.0

The regions were not over-full. Each band held its cells at 47% to 53% of
its free area (forward stages 0.472 to 0.525, ring 0.479, control 0.470), so
the holes come from the legalizer's fallback for region cells, which places a
region's cells from its boundary inwards once its first pass fails. With the
regions and groups removed after global placement, the same database
legalized as shown below.

================================ ============ ============
Figure                           In regions   No regions
================================ ============ ============
Legalized HPWL change            +63%         +6%
Largest displacement (um)        196.7        10.1
Setup WNS at SS (ps)             -1,426.6     -1,274.4
Setup TNS at SS (ns)             -969.5       -437.5 [1]_
================================ ============ ============

.. [1] With ``test_mode`` and ``scan_en`` held at 0, as in functional mode.

The regions now steer global placement only, and flow/detail_place.tcl
removes them before the first legalization. Later stages may move repair
and clock buffers across a band edge, which no check judges.

The remaining slack was read path by path. Three causes bind it:

- Reset-qualified enables. The core reset synchronizer's output reaches the
  LMS and ring write enables of the coefficient bank through about twelve
  gates, and each enable then runs along the 243 um control strip to some
  400 shadow and tracker registers through a chain of repair buffers (30
  buffers of about 32 ps on the worst path).
- The ring crossing. ``held_address`` is decoded in the core within the same
  1 ns bound (set_max_delay) as its synchronized request, through the same
  enables.
- Forward stages with about twenty gate levels, such as the trim multiplier's
  stage 15 and the power chain's stage 3, with fanouts of 28 to 35 on the
  operand registers.

The test-mode reset bypass also made the reset ports the worst endpoints in
the flow's constraints, where they were bounded to 1 ns. They reach past the
synchronizers only through the bypass, which works under the 10 ns shift
clock, so the flow and shift constraints now bound them to 10 ns and the
functional constraints keep 1 ns. ``test_mode`` is held constant by case
analysis in both sign-off modes, so the flow's constraints no longer time
paths from that port.
