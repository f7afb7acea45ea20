Top placement clear of the bus band (top-place-5)
==================================================

.. image:: top-place-5.png

This run takes ``cpe_top`` through synthesis, floorplan, power grid, scan
swap, placement with chain stitching, global route and threshold-voltage
recovery at commit d001894 (``make BUILD=build/congest place-top
PLACE_THREADS=8``), with the partition's placed views. The top RTL is that
of top-place-4. Timing is at SS with ideal clocks, OCV and uncertainty,
and every slack on a partition pin rests on the partition's placed view,
so it is an estimate. The same command at commit ba646d0, before the
change, gave the 829 tracks of top-place-4 again.

Cause
-----

The pass-through bus takes every M4 track and every second M6 track of
its band (y = 20.3 to 67.8 um) for the whole width of the strip, and the
router spills the rest onto M2. The placer's wire model does not see that
load, so it put the two solves, the fast loop and the combine at the
planned 0.6 density across the band at the centre cut (x = 230 to 330 um).
At x = 270 um the bus took 210 M2, 487 M4 and 368 M6 tracks, while the
centre logic's own wiring added about 1,000 more on the same layers. The
vertical layers stayed below 6%. The SRAMs at x = 300 to 384 um blocked
M1 to M4 south of the band, so the centre logic had no room there either.
The top-place-4 route ended with::

    [INFO GRT-9010] 766 gcell edges exceed the adjusted capacity by 829 tracks; all have free tracks.
    M2 216, M4 340, M6 273 tracks over

Fix
---

Three changes go together:

- The floorplan adds a partial placement blockage of 50% over the bus band
  between x = 220 and 340 um. Global placement honours it, and the script
  removes it before detailed placement, whose check would otherwise flag
  the taps under it as misplaced.
- Global placement runs in routability mode with the 25% layer adjustment
  already set, and at a density of 0.5 instead of 0.6. The strip's logic
  fills about 11% of its free area, so the lower density costs no area
  that is needed elsewhere.
- The SRAMs move from 30 um to 110 um east of the die centre
  (x = 380 to 464 um). The strip's south edge under the centre logic is
  then free, and that logic now uses it.

The new route ends with::

    [INFO GRT-9010] 67 gcell edges exceed the adjusted capacity by 67 tracks; all have free tracks.
    M2 8, M4 17, M6 42 tracks over
    [INFO GRT-9011] Tightest area (394.4, 82.1) (396.7, 84.4) um: 94% of what detailed routing can fill

The worst setup path is now inside a multiplier of the solve::

    u_solve_y.u_mult_c0.partial[2][1]$_DFF_P_ ... u_solve_y.u_mult_c0.product[52]$_DFF_P_
    39.5   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-4
     - top-place-5
   * - Global-route overflow (tracks, gcell edges)
     - 829 on 766
     - 67 on 67
   * - Overflow on M2, M4 and M6 (tracks)
     - 216, 340, 273
     - 8, 17, 42
   * - Worst setup slack (ps)
     - +25.1
     - +39.5
   * - Total negative slack (ps)
     - 0
     - 0
   * - Worst hold slack (ps, ideal clock)
     - +20.6
     - +20.2
   * - Design area (um²)
     - 96,567
     - 96,604
   * - Placed logic cells, RVT share
     - 34,762, 85.0%
     - 34,774, 80.4%
   * - Nets across x = 270 um
     - 2,040
     - 2,077

Each of the three changes is needed. The side runs below change one
setting of top-place-5 at the same commit, except the first four, which
came before the density and SRAM changes. Every side run but one uses
routability mode.

.. list-table::
   :header-rows: 1

   * - Side run
     - Overflow (tracks)
     - Worst setup slack (ps)
   * - Routability mode alone, density 0.6, SRAMs at 300 um
     - 778
     - not read
   * - Band blockage of 30%, density 0.6, SRAMs at 300 um
     - 120
     - +4.9
   * - Band blockage of 50%, density 0.6, SRAMs at 300 um
     - 175
     - +42.2
   * - Band blockage of 50%, density 0.5, SRAMs at 300 um
     - 104
     - +29.2
   * - No band blockage
     - 309
     - -17.5
   * - No routability mode
     - 152
     - +27.5
   * - Density 0.6
     - 139
     - +47.0
   * - Density 0.45
     - 134
     - +52.7
   * - Band blockage of 40%
     - 168
     - +41.9
   * - SRAMs 70 um east of the centre
     - 150
     - +40.2
   * - Pass-through stages at 1/6 and 5/6 of the width
     - 141
     - +49.3
   * - Bus band 4 um lower at its top
     - 241
     - +49.5
   * - Pair-sum fences just above the bus band
     - 81
     - +43.0
   * - Pair-sum fences at the south edge, SRAMs 180 um east
     - 113
     - +43.3
   * - Routability aimed at 90% of capacity
     - 47
     - +11.7

A blockage with less than 50% pushes the centre logic into the top 20 um
of the strip, where it meets the coefficient broadcast and the pair sums.
Aiming routability at 90% gives the lowest overflow, but it spreads the
slow loop, and its window fill to sum path drops to +11.7 ps, so it is not
kept. The router given its full 50 rounds stops at the same 67 tracks,
because it ends once no gcell edge is short of real tracks.

What is left and not checked
----------------------------

The 67 tracks lie in three places. About 25 are under the partitions' south
edge (y = 75 to 88 um), mostly on the coefficient broadcast, the pair-sum
nets at x = 140 and 400 um and the partitions' sum outputs. About 25 are at
the bottom of the bus band at x = 200 to 300 um, where the bus meets the
AXI4-Lite registers and the fast loop. About 15 are above the SRAMs at
x = 380 to 420 um, where the slow loop's SRAM logic sits at the bottom of
the band. Every overflowing edge still has free tracks beyond the 25%
adjustment, so detailed routing may close them, but that was not tried.

``make BUILD=build/congest check-floorplan`` passes at both levels.
Clock tree, hold repair, detailed routing, DRC and IR drop were not run,
and neither was sign-off's early check on this layout. Moving the SRAMs
lengthens the slow loop's path to the ``cd_upd_`` slice at the west edge,
which meets at placement but has not been timed with a clock tree.
