=============================
Lukuga-CPE Integration Notes
=============================

Lukuga-CPE is delivered as one routed top, ``cpe_top``, that contains four
instances of the hardened partition ``cpe_part``. You place it as a hard
macro of about 540 × 270 um with its long edge east-west, the ``pe_`` and
``corr_`` pins facing the carrier recovery on the north edge. It is built
on ASAP7 with RVT and LVT cells only. The function, floorplan and budgets
are in the Specification, and the ports and registers in the Interface
document.

Views
=====

The hand-off views are built by ``make handoff`` from a clean checkout.
None of them has been built yet. The first routed run of each level will
produce them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - Levels
     - Content
   * - GDS
     - ``cpe_top``
     - Merged layout with the four partitions and the 34 SRAM macros
   * - LEF
     - ``cpe_top``, ``cpe_part``
     - Abstracts with pins and blockages on every layer the level uses
       (M1 to M6 in a partition, M1 to M9 at the top), and the top's M9
       pad areas
   * - Liberty
     - ``cpe_top``, ``cpe_part``
     - Timing models at SS (0.63 V, 100 C), TT and FF
   * - Netlist
     - ``cpe_top``, ``cpe_part``
     - Routed Verilog netlists with scan chains stitched
   * - SPEF
     - ``cpe_top``, ``cpe_part``
     - Extracted parasitics of the routed layouts
   * - SDC
     - ``cpe_top``, ``cpe_part``
     - Constraints for ``func`` and ``shift``, one file per mode

Every timing figure through an SRAM macro rests on its typical-only view
and is an estimate, also in the Liberty models at SS and FF.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Port
     - ``func``
     - ``shift``
     - Requirement
   * - ``clk``
     - 0.952 ns
     - 10 ns
     - Core clock
   * - ``axi_clk``
     - 1.904 ns
     - 10 ns
     - Generated from ``clk`` by your clock controller and rising on every
       other ``clk`` rising edge. In ``shift`` it runs in phase with
       ``clk`` at the same rate.

The two clocks are synchronous, and the block has no synchronizer between
them. You must deliver each ``axi_clk`` rising edge to its port within
20 ps of the ``clk`` rising edge it coincides with, early or late. The
block's constraints already add these 20 ps to the uncertainty of every
path between the two clocks, so a larger difference is not covered by its
sign-off. Both clock ports are at the south centre, and the block
balances its own ``axi_clk`` tree against the ``clk`` tree.

Resets
======

Both resets are synchronous and active low, and each clears only its own
domain. They can be asserted and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - Minimum length
     - Effect
   * - ``rst_n``
     - 2 ``clk`` cycles
     - Resets the core four cycles after it is first sampled low, and
       releases it four cycles after it is first sampled high. The
       register file keeps its values, and the pass-through keeps running.
   * - ``s_axi_aresetn``
     - 2 ``axi_clk`` cycles
     - Returns the register file to its reset values. The core keeps
       running and takes them at its next block start.

A core reset withdraws a dispersion update that is still offered:
``cd_upd_valid`` drops without ``cd_upd_ready``, and the update is not
sent again. The CD compensator must treat this as a withdrawn update and
not wait for it. The AXI port accepts no transfer while either reset is
active, so your controller must hold its request until ready is seen. The
equalizer's bus on ``sym_in_`` and ``sym_out_`` never sees a reset and
keeps its fixed latency of two cycles.

Pins
====

The pin edges are listed in the Specification, section Macros and pins.
The ``pe_`` and ``corr_`` bits of partition p stand in a slice directly
above it, so you can route each slice straight down from the carrier
recovery. The ``sym_in_`` bus and the ``cd_upd_`` port are on the west
edge, ``sym_out_`` is on the east edge, and the AXI port, the scan ports,
both clocks and ``rst_n`` are on the south edge.

Power
=====

The block connects to the chip through bump sites on M9, which feed its
M8/M9 mesh. The sites stand in 15 columns, over the three seams between
partitions and at the quarters of each partition, about 32 um apart, and
alternate VDD and VSS every 17.28 um along a column, so each rail has a
site every 34.56 um. Each site is a 16 um pad, given to sign-off as feed
points every 2 um along the M9 straps under it. The file
``signoff/cpe_top.power.toml`` lists them, as the top's power-grid script
writes them. You must land a supply bump on every site.

The static IR drop inside the block is held to 3% of the supply per rail,
0.5% in a partition and 2.5% at the top, with 3 mW assumed for each of the
34 SRAM macros. Your chip grid's own drop to the bumps is outside this
budget. Sign-off measured 0.38% in a partition and 2.40% at the top, 2.77% together. These are estimates, because the
SRAM power is assumed.

Kit without SLVT
================

The design uses no SLVT cell at any level, because the product family
drops the SLVT implant. The flow's setup step, ``make kit``, copies the
installed ASAP7 platform (``$FLOW_HOME/platforms/asap7``) to
``build/kit/asap7``, which git does not track, and removes every SLVT
library, view and cell from the copy. Every step of the flow, synthesis
and repair included, reads that copy. The copy loses 29 files and the
SLVT macros of four LEF files, 225 SLVT cells in all (225 LEF macros,
211 of them with Liberty models and 212 with GDS layouts).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Removed from the copy
   * - Liberty (NLDM)
     - 24 files at FF, SS and TT: the AO, INVBUF, OA, SEQ and SIMPLE SLVT
       libraries and the SLVT models of the DFFHQNH2V2X, DFFHQNV2X and
       DFFHQNV4X flops
   * - LEF
     - ``asap7sc7p5t_28_SL_1x_220121a.lef`` (212 macros), and 13 SLVT
       macros stripped from ``asap7sc7p5t_DFFHQNH2V2X.lef``,
       ``asap7sc7p5t_DFFHQNV2X.lef``, ``asap7sc7p5t_DFFHQNV4X.lef`` and
       ``asap7sc7p5t_DFHV2X.lef``
   * - GDS
     - ``asap7sc7p5t_28_SL_220121a.gds``
   * - Synthesis cell maps
     - ``yoSys/cells_adders_SL.v``, ``cells_clkgate_SL.v`` and
       ``cells_latch_SL.v``

The platform holds no CCS Liberty, CDL or SPICE netlist, and its Verilog
models are RVT only. The technology LEF and the KLayout layer and DRC files
name the SLVT implant layers but no cell, so they stay as they are, and the
kit's stock rule decks still apply.

The step checks its own copy before it replaces the previous one. It fails
when a file name still marks SLVT or when any file, compressed or binary,
still names an SLVT cell (``*_ASAP7_75t_SL``). It also compares the copy
with the platform, and fails when anything differs but the removed files
and the stripped LEF files, or when a stripped file has lost more than its
SLVT macros or gained a line. The step prints the removed files and the
cell count each time.

If you re-run timing or ECOs at chip level, prepare your kit the same way,
so that no tool can map to SLVT. Run ``make kit`` in a clean checkout with
``FLOW_HOME`` pointing at your flow installation, or run
``bash scripts/setup_kit.sh DIR`` to write the copy to a folder of your
own. It takes about 10 s. Leave ``KIT_KEEP`` unset, because it keeps files
from removal so that the selftest can show the check failing.

Threshold-voltage census
========================

The census counts every instance by threshold voltage at each level. RVT
must be at least 30% of the cells at each level, and SLVT must be zero.
No level has been counted yet. The census after the first routed run will
fill this table.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Cells
     - LVT
     - RVT
     - SLVT
     - RVT share
   * - ``cpe_part``
     - to be counted
     - to be counted
     - to be counted
     - to be counted
     - to be counted
   * - ``cpe_top`` (own cells)
     - to be counted
     - to be counted
     - to be counted
     - to be counted
     - to be counted
