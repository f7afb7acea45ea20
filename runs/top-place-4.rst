Top placement with registered AXI ready (top-place-4)
=====================================================

.. image:: top-place-4.png

This run takes ``cpe_top`` through synthesis, floorplan, power grid, scan
swap, placement with chain stitching, global route and threshold-voltage
recovery (``make place-top``) at commit ba9cd8d, with the partition's
views from part-place-5. Timing is at SS with ideal clocks, OCV and
uncertainty, and every slack on a partition pin rests on the partition's
placed view, so it is an estimate.

Cause and fix
-------------

In top-place-3 only the three AXI ready outputs failed (-130.5 ps). They
were gated combinationally by the core reset line, which is launched on
``clk`` and left 42 ps for the path to an ``axi_clk`` output. The ready
outputs are now registers in the ``axi_clk`` domain, high while a channel
is idle, so the port budget sees a register output. Every path now meets:
the worst setup slack is +25.1 ps before recovery, and the recovery step
swaps LVT cells to RVT only where slack allows, reaching 85.0% RVT.

The global route of this placement overflows by 829 tracks on 766 gcell
edges, all horizontal (M2 216, M4 340, M6 273), in the centre of the strip
between x = 259 and 310 um and y = 36 and 46 um, where the fixed solve and
the loop filter sit in the pass-through corridor. The vertical layers are
below 6% use there. The tightest area is at 101% of what detailed routing
can fill, and no gcell edge is short of tracks. The overflow moves between
runs (235 in top-place-3 on an older netlist), and it must be cleared
before detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-3
     - top-place-4
   * - Worst setup slack (ps)
     - -130.5
     - +25.1
   * - Total negative slack (ps)
     - -379
     - 0
   * - Worst hold slack (ps, ideal clock)
     - +29.0
     - +20.6
   * - Global-route overflow (tracks)
     - 235
     - 829
   * - Synthesized cells (registers)
     - 23,898 (6,297)
     - 23,056 (6,705)
   * - Placed logic cells, RVT share
     - 35,040, not counted
     - 34,762, 85.0%

``make check-floorplan`` passes at the top: partitions in a row with
6.23 um channels, 4.18 um from the die edge at the nearest, 9 top chains
and 32 chains through the partitions, and the grid up to M9.

Not checked
-----------

Clock tree, hold repair, detailed routing, DRC and IR drop were not run.
The centre-cut congestion is open.
