Top placement at the planned density (top-place-6)
==================================================

.. image:: top-place-6.png

This run repeats top-place-5 (``make place-top``) at commit c4cba28 with one
change: global placement runs at the density of 0.6 that the plan gives
the top logic, in place of 0.5. The bus-band blockage, routability mode
and the SRAMs 110 um east of the die centre stay as in top-place-5.

The target is the plan's placement density of the top logic (60%).
Spreading the logic further lowered the overflow but departs from that
target, so the script keeps 0.6 and the remaining overflow stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-4
     - top-place-5 (0.5)
     - top-place-6 (0.6)
   * - Global-route overflow (tracks)
     - 829
     - 67
     - 139
   * - Worst setup slack (ps)
     - +25.1
     - +39.5
     - +47.0
   * - Worst hold slack (ps, ideal clock)
     - +20.6
     - +20.2
     - +20.0
   * - Placed logic cells, RVT share
     - 34,762, 85.0%
     - 34,774
     - 34,934, 82.7%

Every overflowing gcell edge still has free tracks beyond the 25% layer
adjustment (0 edges short of tracks). ``make check-floorplan`` passes at
both levels.

Not checked
-----------

Clock tree, hold repair, detailed routing, DRC and IR drop were not run on
this placement.
