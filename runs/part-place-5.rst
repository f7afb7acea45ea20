Partition placement with part_id registered and guarded CORDIC (part-place-5)
=============================================================================

.. image:: part-place-5.png

This run takes ``cpe_part`` from synthesis through threshold-voltage
recovery (``make place-part views-part``) at commit ba9cd8d. Timing is at
SS with the functional constraints, ideal clocks, 30 ps of setup and 10 ps
of hold uncertainty and the 5% and 10% derates. The SRAM arcs rest on a
typical view, so every figure is an estimate.

Cause and fix
-------------

In part-place-4 the worst path started at the ``part_id`` input, which
reached the frequency terms of every lane through 4 buffers and 13 logic
cells with no register, and synthesis relaxed the whole clock around it::

    part_id[1] (in) ... g_lane[2].u_lane.linear_e13[21]$_DFF_P_/D   -28.7

The tie-off now passes one register at the partition's input (the first
phasor reaches the frequency terms one edge after it). The same commit
range also carries four guard bits through the CORDIC, which widens its
adders by four bits. The worst path is now inside the unwrap evaluator,
with 12 ps to spare::

    g_lane[0].u_lane.u_unwrap_eval.phi_hold[6] -> phase[15]      +12.0

.. list-table::
   :header-rows: 1

   * - Figure
     - part-place-4
     - part-place-5
   * - Worst setup slack (ps)
     - -28.7
     - +12.0
   * - Total negative slack (ps)
     - -4,933
     - 0
   * - Worst hold slack (ps, ideal clock)
     - +13.7
     - +16.2
   * - Synthesized cells (registers)
     - 52,945 (9,046)
     - 50,475 (9,048)
   * - Placed logic cells, RVT share
     - 56,773, 57.0%
     - 53,277, 62.5%
   * - Placed utilization
     - 65.1%
     - 63%

``make check-floorplan`` passes (eight chains of 1,131 flops, SRAM columns
mirrored on the west, pins on their edges) and the census counts no SLVT
cell.

Not checked
-----------

Clock tree, hold repair, routing and extraction were not run, and the
timing view written from this placement has ideal clocks.
