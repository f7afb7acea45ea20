Partition placement after high-effort synthesis (part-place-4)
==============================================================

.. image:: part-place-4.png

This run takes ``cpe_part`` from synthesis to the recovered placement
(``make place-part``, 77 s in all, 58 s of it synthesis) on the RTL as
committed at cdb3d27. Timing is at SS with the functional constraints,
ideal clocks, 30 ps of setup and 10 ps of hold uncertainty, and the 5% and
10% derates. The SRAM arcs rest on a typical view, so every figure is an
estimate.

Cause and fix
-------------

Newer RTL with the medium effort placed at -64.1 ps, with the CORDIC's
fourth stage at -62.9 ps beside the ``part_id`` paths. Synthesis at high
effort took the same RTL to -28.9 ps in a scratch run, and the committed
flow then gave -28.7 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - part-place-3 (older RTL)
     - medium
     - -43.8
     - -7,381
     - 53,175
   * - same flow, newer RTL
     - medium
     - -64.1
     - -16,357
     - not counted
   * - part-place-4
     - high
     - -28.7
     - -4,933
     - 56,773

The run meets the 48 ps allowed before the clock tree. Synthesis counts
52,945 cells with 9,046 registers and 13,065 um² including the SRAMs
(7,562 um² of cells before the scan swap). The floorplan is at 64% and
the placed design at 65.1%. Every check of ``make check-floorplan``
passes, and the census gives 57.0% RVT with no SLVT.

Worst paths
-----------

::

    part_id[1] (in) ... g_lane[2].u_lane.linear_e13[21]$_DFF_P_/D        -28.7
    g_lane[0].u_lane.sum_x2[32]$_DFFE_PP_/D (lane accumulate)           -21.9
    g_lane[3].u_lane.u_cordic.stage[4][61]$_DFF_P_/D                    -19.6

``part_id`` still leads, and synthesis still names it as its latest
path. The RTL should register ``part_id`` at the input before it enters
the frequency terms.

In shift mode the same placement has no setup miss, and the worst hold is
13.7 ps, on a scan input.

Not checked
-----------

The clock tree, hold repair, routing and extraction were not run.
