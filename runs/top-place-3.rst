Top placement with the partition's timing view (top-place-3)
=============================================================

.. image:: top-place-3.png

This run repeats top-place-2 (``make build/cpe_top/4_place.odb``) with the
partition's own slow-corner view (``build/cpe_part/cpe_part_ss.lib``) in
place of the stand-in built from its port budgets. The partition outline
is 127.98 x 175.77 um, and the partitions stand at y = 90.05 um with
6.23 um channels. The top RTL was again taken from the working tree
before its first commit. The view comes from the partition's placed
database, so every slack on a partition pin is still an estimate until
the partition is routed.

With the real view the feeds between the north edge and the partitions
meet. The 256 ``corr_`` outputs (28 ps short before) and the 520 ``pe_``
inputs (5 ps short) now have positive slack. Placement added buffers on
some partition scan inputs, which the chain check first took for broken
chains. It now traces through buffers and inverters, and it still
reports a loose scan input as broken.

Only the three AXI ready outputs fail. They are gated combinationally by
the core reset line on ``clk`` and leave 42 ps for the crossing to the
``axi_clk`` output::

    u_reset.rq2$_DFF_P_ (clk)  ...  s_axi_awready (out, axi_clk)
    -130.5   slack (VIOLATED)
    u_reset.rq2$_DFF_P_ (clk)  ...  s_axi_arready (out, axi_clk)
    -118.1   slack (VIOLATED)

The placement target of -48 ps is therefore missed on these three paths
alone. A fix needs the ready gating to start from an ``axi_clk``
register, which changes the reset behaviour that the specification gives.

Global route at 25% layer adjustment overflows by 235 tracks. Of these,
172 lie at the centre cut (x = 220 to 320 um, y = 20 to 60 um), where the
centre logic and the bus share M2, M4 and M6, and 41 lie under the
partitions' south pins near channel 0|1. About 2,100 nets cross
x = 270 um, against the 1,650 that the strip height was sized for.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2 (stand-in view)
     - top-place-3
   * - Worst setup slack (ps)
     - -133.5
     - -130.5
   * - Total negative slack (ps)
     - -10,500
     - -379
   * - Failing endpoints
     - 792
     - 3
   * - Worst hold slack, ideal clocks (ps)
     - 0.0
     - 29.0
   * - Global-route overflow (tracks)
     - 246
     - 235
   * - Placed cells, taps aside
     - 34,860
     - 35,040

Not checked
-----------

Clock tree, hold repair, detailed routing, DRC and IR drop were not run.
Sign-off's early checks passed on this layout only with a trial
configuration that gives each mode its own constraint file and the ports
that the limits leave out.
