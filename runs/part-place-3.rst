Partition placement at high effort (part-place-3)
=================================================

.. image:: part-place-3.png

This run follows part-place-2 with placement and repair at high effort,
and with pin swaps allowed in repair (``make place-part``, 24 s from
synthesis to the recovered placement). Timing is at SS with the
functional constraints, ideal clocks, 30 ps of setup uncertainty and the
5% and 10% derates. The SRAM arcs rest on a typical view, so the figures
are estimates.

Result
------

The placed worst slack is -43.8 ps, inside the 48 ps (5% of the period)
allowed at this stage. Hold before the tree is 13.5 ps. Slew, load and
fan-out show no violation. The floorplan check passes (63.0%
utilization, 8 chains with all 8,758 scan flops) and so does the census
(55.7% RVT, no SLVT).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - part-place-2
     - normal effort, pins kept
     - -54.9
     - -12,301
   * - part-place-3
     - high effort, pin swaps allowed
     - -43.8
     - -7,381

Worst paths
-----------

The worst path still starts at ``part_id``::

    part_id[1] (in), 476 ps budget, 4 buffers and 13 logic cells
    g_lane[3].u_lane.quadratic_e14[28]$_DFF_P_/D   -43.8   slack (VIOLATED)

Between registers the worst are the correction and unwrap evaluators and
a CORDIC stage::

    g_lane[2].u_lane.u_correction_eval.phase[15]$_SDFF_PP0_/D   -28.7
    g_lane[3].u_lane.u_unwrap_eval.phase[15]$_SDFF_PP0_/D       -27.8
    g_lane[3].u_lane.u_cordic.stage[4][35]$_DFF_P_/D            -26.8

These follow from the ``part_id`` miss, which makes synthesis relax the
whole clock. With ``part_id`` registered (part-diag-1) they met. The RTL
should register ``part_id`` at the input, where the extra cycle costs
nothing because the port is tied off.

Not checked
-----------

The clock tree, hold repair, global and detailed routing, the shift mode
and parasitic extraction were not run.
