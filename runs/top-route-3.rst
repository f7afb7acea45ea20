Top with six-row via stacks, denser bumps and an empty fakeram (top-route-3)
=============================================================================

.. image:: top-route-3.png

This run rebuilds the top from its grid on at commit 221b7b8, with the
partition's GDS streamed again (``make gds-part finish-top``). It answers
the first whole top sign-off run (signoff-1): the M5-to-M8 via stacks get at
most six rows of cuts, the bump columns stand at the quarters of each
partition with 16 um pads, and the fakeram is left empty in both levels'
GDS. The placement and routing scripts did not change, but the smaller via
pads free some M6 and M7, so the layout differs from top-route-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2
     - top-route-3
   * - Global-route overflow after repair (tracks)
     - 50
     - 15
   * - Router violations
     - 0
     - 0
   * - Setup slack at SS, hold at FF (ps, the flow's)
     - +15.0, +7.4
     - +33.2, +7.5
   * - Setup slack at SS, hold at FF (ps, sign-off's)
     -
     - +44.5, +7.1
   * - VSS IR drop at the top (sign-off)
     - 2.875%
     - 2.40%
   * - Cells after routing, RVT share
     - 43,915, 72.9%
     - 43,371, 73.7%

The grid's DEF with the new bump points alone was identical to the old one,
so the drop fell through the bumps only; the check run before the partition
was run again read 1.74% because it counted the partitions by their Liberty
power alone.
