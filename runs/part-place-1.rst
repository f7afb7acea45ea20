Partition placement, first runs (part-place-1, part-place-2)
============================================================

These runs take ``cpe_part`` from synthesis through floorplan, power grid,
scan swap, timing-driven placement, chain stitching, repair and
threshold-voltage recovery (``make place-part``). Timing is at SS with the
functional constraints, ideal clocks, 30 ps of setup uncertainty and the
5% and 10% derates. SRAM arcs rest on a typical view, so every figure here
is an estimate. No clock tree, global route or hold repair was run.

Cause and fix
-------------

The first placement missed by 157 ps. Almost every failing endpoint was
reached from ``part_id``, which arrives 476 ps into the cycle and runs
through four buffers and 13 logic cells into the weight products::

    part_id[1] (in)  BUFx6f  BUFx3  BUFx6f  BUFx6f  OR2x2  FAx1 ...
    g_lane[2].u_lane.quadratic_e14[31]$_DFF_P_/D   -157.0   slack (VIOLATED)

Synthesis had not seen this path. It counts an input delay from the clock
source and adds the clock tree's depth to it, while the constraints count
port budgets from the mean register arrival. Its estimate therefore called
the clock met within 1 ps. Synthesis now sets the clock latency to zero,
and its estimate shows the miss (116 ps, from ``part_id[1]``). It also
builds the late path faster, and the same RTL then placed at -54.9 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - part-place-1
     - first run
     - -157.0
     - -45,597
   * - part-place-2
     - port budgets from the registers' clock in synthesis
     - -54.9
     - -12,301

A diagnostic run (part-diag-1) took the same RTL with a copy of the
constraints in which ``part_id`` had a 0 ps budget, as if it were
registered at the input. It placed with no setup miss, so ``part_id`` is
the only path that the RTL must change. That copy was never committed.
