Top placement at full size (top-place-2)
========================================

.. image:: top-place-2.png

This run takes ``cpe_top`` from synthesis through floorplan, power grid,
scan swap and stitching, timing-driven placement, repair and global route
(``make build/cpe_top/4_place.odb``). The partitions are black boxes in
synthesis and stand in placement as their abstract
(``build/cpe_part/cpe_part.lef``, 127.98 x 175.77 um). No timing view of
the partition existed yet, so its pins were timed with a stand-in view
built from the partition's port budgets, with its own 30 ps of
uncertainty counted once at the top. Every slack on a partition pin is
therefore an estimate. The top RTL was taken from the working tree before
its first commit, and the flow scripts are those of the commit in the
table.

Cause and fix
-------------

The first placement (top-place-1) spread the 1,025 pass-through pins over
the whole strip height. Global route with the planned 25% layer
adjustment then overflowed by 773 tracks, almost all of it in the top
10 um of the strip under the partitions' south pins (x = 120 to 160, 220
to 240, 300 to 320 and 400 um), where the pair sums and the coefficient
broadcast meet the bus. The bus band now ends 20 um below the strip top
and uses every M4 track, and the overflow fell to 227, then 246 on the
later netlist. The rest sits at the centre cut, x = 240 to 320 um and
y = 20 to 50 um, where the centre logic and the bus share M2, M4 and M6.

Setup repair by sizing alone left the combine adders 102 ps short::

    u_pair_low.pair_y0[1]$_DFF_P_/QN ... 13 FAx1 carry stages ...
    u_combine.sum_y0[22]$_DFF_P_/D      -101.7   slack (VIOLATED)

With remapping allowed, the combine and solve paths close to within 7 ps.
The worst path left is in the RTL. The AXI ready outputs are gated
combinationally by the core reset line, which is launched on ``clk`` and
leaves 952 - 860 - 50 = 42 ps to the ``axi_clk`` output::

    u_reset.rq1$_DFF_P_/QN   OR3x1  OR3x1  INVx3  output11309/Y
    s_axi_awready (out)       -133.5   slack (VIOLATED)

The ``corr_`` and ``pe_`` feeds between the die's north edge and the
partitions miss by 28 and 5 ps. Their 20 ps share of the cycle cannot hold
a port buffer and the wire, as the stand-in view counts them.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - Worst setup slack (ps)
     - -155.1
     - -133.5
   * - Worst internal path (ps)
     - -101.7
     - -7.3
   * - Total negative slack (ps)
     - -16,770
     - -10,500
   * - Global-route overflow (tracks)
     - 773
     - 246
   * - Nets across the centre cut (x = 270 um)
     - 2,010
     - 1,971

Side runs on the same netlist, 0.5 placement density gave 185 and 104 (the
latter with the SRAMs moved to x = 420 um, at 5 ns more total negative
slack). Neither cleared the overflow, and the script keeps the planned
density of 0.6.

Not checked
-----------

Clock tree, hold repair, detailed routing and DRC were not run. Hold is
0 ps with ideal clocks only. The bump feed points were written but no
IR-drop analysis was run. Sign-off's early checks were not run on this
layout. The centre cut carries about 1,970 nets against the 1,650 of the
plan, so the strip height needs review before the outline is frozen.
