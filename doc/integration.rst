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

These notes describe release 1.1. It differs from release 1.0 in one
function: CTRL resets to 0x0000_0005, so SLOW_EN is 0 after
``s_axi_aresetn`` and the block offers no dispersion update on ``cd_upd_``
until your software writes SLOW_EN = 1 (section Resets). The change was
made in metal on the routed top, so the partition's views, the pins, the
outline and the clock trees are those of release 1.0, and only the top's
GDS, netlists, SPEF and timing views change.

Release 1.1 is the 1050 MHz grade. A second grade at 1.10 GHz is built from
the same sources with release 1.1's function, and section Speed grades
gives what differs between them. From release 1.4 the 1100 MHz grade clocks
its SRAMs, its running sums and its solve through clock gates, which change
nothing at the ports.

The two-lane derivative is built from the same sources with two lanes in
each partition, for a product with half the symbol rate per carrier. It has
narrower ``pe_data`` and ``corr_data`` ports, a block of 32 cycles and a
smaller outline, and section Two-lane derivative gives everything in which
it differs from the grades.

Views
=====

You build the hand-off views with ``make handoff``, from a clean checkout or
from a build that is already there. They are written to ``build/handoff/``
(``HANDOFF`` names another folder), one file per view and level, and none of
them is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - Files
     - Content
   * - GDS
     - ``cpe_top.gds``, ``cpe_part.gds``
     - The top merged with the four partitions and the 34 SRAM sites, and
       the partition alone. The SRAMs are black boxes with their LEF
       outline, since the kit has no layout for them.
   * - LEF
     - ``cpe_top.lef``, ``cpe_part.lef``
     - Abstracts. The top's signal pins lie on its edges, M1 to M9 are
       blocked over the whole die (M7 to M9 carry its supply mesh), and its
       VDD and VSS pins are the M9 strap pieces under the bump sites. The
       partition blocks M1 to M6, which covers its eight SRAMs, and has its
       pins on M5 and its supply straps on M6. M7 and above stay free over
       a partition.
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT and FF
   * - Netlist
     - ``LEVEL.v``, ``LEVEL_power.v``
     - Routed Verilog with the scan chains stitched, and the same with
       supply pins, fillers and taps
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Parasitics of the routed layout. The kit has one set of extraction
       rules, so the three files of a level hold the same extraction under
       each corner's name.
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints for each mode, with every figure resolved

The two-lane derivative's hand-off also holds the routed DEF of both
levels (section Two-lane derivative).

``MANIFEST.tsv`` lists each file with its size, SHA-256, the commit and the
make target that made it. ``make handoff`` then reads every view back once.
OpenROAD reads the LEF, Liberty, netlists, SPEF and SDC of both levels and
times both modes at SS, TT and FF, and KLayout opens each GDS and reports
its top cell and cell count. The target fails on a view that is missing,
empty or unreadable.

Each Liberty model was written in a session with one corner loaded, from
constraints without input drivers, and the top's model reads the partition
through the partition's model of the same corner. The models' clock-to-output
arcs carry no derate, while their setup and hold constraints do. Apply your
own 5% cell derate to a model, as the block's constraints do. The
partition's model then matches its routed netlist as follows (ps, both sides
with zero port delays, no driver and a 4 fF load).

The table below is ``model_compare.rpt`` of ``make handoff`` on the
release 1.0 build (commit dae7524)::

    group  dir  figure                 ss view  ss routed   diff   ff view  ff routed   diff
    ----------------------------------------------------------------------------------------
    pe     in   setup                     99.2       99.2   +0.0      42.1       42.0   +0.1
    pe     in   hold                      88.4       88.5   -0.1      62.2       62.3   -0.1
    coef   in   setup                     51.6       51.7   -0.1      19.3       19.3   +0.0
    coef   in   hold                     103.2      103.2   +0.0      67.3       67.4   -0.1
    reset  in   setup                    204.0      204.1   -0.1      99.3       99.2   +0.1
    reset  in   hold                      77.9       77.8   +0.1      53.7       53.7   +0.0
    scan   in   setup                      3.1        3.0   +0.1     -18.8      -18.7   -0.1
    scan   in   hold                      93.3       93.4   -0.1      66.4       66.4   +0.0
    corr   out  clock-to-output max      414.9      414.6   +0.3     217.5      217.3   +0.2
    corr   out  clock-to-output min      276.8      276.8   +0.0     153.6      153.5   +0.1
    sum    out  clock-to-output max      369.6      369.3   +0.3     198.3      198.1   +0.2
    sum    out  clock-to-output min      263.1      263.2   -0.1     144.0      144.0   +0.0
    scan   out  clock-to-output max      366.0      365.7   +0.3     190.0      189.7   +0.3
    scan   out  clock-to-output min      271.0      271.1   -0.1     145.7      145.7   +0.0
    
    largest difference: 0.3 ps

The router's model writer keeps only some index points of each table and
raises a late table by the largest shortfall between the points it keeps, so
that its interpolation never reads early. The partition's clock-to-output
arcs then read up to 0.7 ps late. The delivered partition models therefore
have every clock-to-output table timed again on the routed layout, at each
clock slew and load that the written model uses anywhere. The table above
predates this. With the refilled tables, the largest difference is 0.1 ps on
the release 1.0 build and on the 1100 MHz grade's release 1.4 build, whose
written model read the ``corr_`` clock-to-output at SS 0.6 ps late
(``runs/model-1.rst``). The top's model and layout read the partition's model
as written.

Every timing figure through an SRAM macro rests on its typical-only view
and is an estimate, also in the Liberty models at SS and FF.

If you simulate the delivered netlists at gate level, expect ``scan_out``
to read X in function mode. The RTL ties ``scan_out`` low, but in the
netlist each bit is a chain's last flop, which starts at X and, where it has
no reset, stays so until it is loaded. Every other output is known after
reset. The block's own gate-level runs (``make eco1-gate-sim``) run
the top's netlist with the partition's, from X, with the kit's cell models
without their specify blocks, and leave only ``scan_out`` out of the check
of unknown outputs.

Constraints
-----------

The hand-off SDC files read in any STA session and source nothing. The
block's own constraints count each port delay from the mean clock arrival
at the level's registers, and the hand-off files hold the result: each port
delay counts from the clock arrival at a named register, the one nearest
that mean at all three corners.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Level
     - Port delays in ``func`` (max / min, ps)
     - Clock arrival at the reference register, SS / TT / FF (ps)
   * - ``cpe_part``
     - ``pe_`` in 450/0, ``corr_`` out 500/0, ``sum_`` and status out
       666/0, ``coef_`` in 666/0, ``rst_n`` and ``part_id`` in 476/0, scan
       48/0
     - ``clk`` 180.9 / 132.1 / 105.5
   * - ``cpe_top``
     - ``pe_`` in 430/0, ``corr_`` out 480/0, ``sym_in_`` 380/0,
       ``sym_out_`` 420/0, ``cd_upd_`` 520/0, ``rst_n`` 476/0, ``s_axi_``
       860/0 on ``axi_clk``, scan 476/0
     - ``clk`` 344.0 / 252.7 / 202.0, ``axi_clk`` 342.9 / 252.5 / 199.8

The arrival figures are from ``clock_arrival.rpt`` of ``make handoff`` on
the release 1.0 build (commit dae7524).

In ``shift``, the block's own constraints hold the port ``scan_en`` at 1.
The hand-off files instead hold every load of ``scan_en`` at 1 except the
test pins (``SE``) of the clock gates, which stay free, and they give
``scan_en`` the mode's 5,000 ps input budget on ``clk`` so that these pins
are timed too. The partition has 4 clock gates and the top 16.

You need this form in the OpenSTA of OpenROAD 26Q2, which the read-back
uses. The kit's ``ICGx1`` carries its rising ``CLK`` to ``GCLK``
arc only in a timing group without a ``when`` condition, and its
conditional groups carry the falling edge alone. OpenSTA disables such a
default group once the condition of another group between the same pins
evaluates to 1 under case analysis. With ``SE`` at 1 the condition
``ENA + !ENA*SE`` is 1, so ``GCLK`` passes only the falling edge, and
every rising-edge register behind the gate has neither a launch nor a
capture. Sign-off's timer keeps the default group and times these
registers with the block's own constraints. If you write your own shift
constraints for OpenSTA, keep case values of 1 off the clock gates' pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Read-back in ``shift`` (OpenROAD, SS, TT and FF)
     - ``cpe_part``
     - ``cpe_top``
   * - Untimed endpoints, ``scan_en`` held at the port
     - 998
     - 4,096
   * - Untimed endpoints, hand-off file
     - 0
     - 0
   * - Setup / hold slack at SS, hand-off file (ps)
     - 3,928.4 / 31.0
     - 3,719.7 / 31.1
   * - Hold slack at FF, hand-off file (ps)
     - 8.7
     - 8.8

The read-back of ``make handoff`` fails on any untimed endpoint in either
mode.

In ``shift``, every port has 5,000 ps of outside delay and 0 minimum. The
uncertainty is 30 ps for setup and 10 ps for hold on each clock, and 50 ps
and 30 ps between ``clk`` and ``axi_clk`` in both directions, which holds
the 20 ps arrival requirement below. The derates are 5% on cells and nets
and 10% on the SRAMs. Inputs are driven by a ``BUFx4`` (``BUFx2`` on the
partition's ports) and outputs carry 4 fF. Hold at the top's first
pass-through stage needs that input driver: with an ideal driver on
``sym_in_`` it misses by 10 ps at SS.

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

The clock trees' insertion delays, measured on the routed levels as the
mean arrival at the registers, are below. The top's ``clk`` tree is delayed
to meet each partition's clock pin at the partition's own insertion delay,
so a partition register sees about the same arrival as a top register.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Clock, level
     - SS
     - TT
     - FF
   * - ``clk``, ``cpe_part``
     - 179 ps
     - 131 ps
     - 105 ps
   * - ``clk``, ``cpe_top``
     - 346 ps
     - 256 ps
     - 205 ps
   * - ``axi_clk``, ``cpe_top``
     - 342 ps
     - 253 ps
     - 200 ps

These are sign-off's mean register arrivals in the release 1.0 run (commit
dae7524, the same layouts as run signoff-2). Skew is 18.7 ps in the partition and 18.1 ps at the top.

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

From release 1.1 the register file's reset values leave the slow loop off
(SLOW_EN = 0). After ``s_axi_aresetn`` your software must load the CD
compensator and CD_STEP_LIMIT first and then write CTRL = 0x0000_0007 (or
set SLOW_EN alone). With the reset values the first update then follows
after 1,536 blocks at the earliest (Specification, section Slow loop). A
core reset alone keeps CTRL as written, so a running slow loop restarts
with its settle count after it, as in release 1.0.

A core reset withdraws a dispersion update that is still offered:
``cd_upd_valid`` drops without ``cd_upd_ready``, and the update is not
sent again. The CD compensator must treat this as a withdrawn update and
not wait for it. The AXI port accepts no transfer while either reset is
active, so your controller must hold its request until ready is seen. A
handshake on the ``axi_clk`` edge that first samples ``s_axi_aresetn`` low
completes at the port, but the register file drops an address, data or
read request taken there and answers none of them (Interface, section
Resets at the ports). A master that is not reset with ``s_axi_aresetn``
must not wait for that response. Such a master must also abandon every
write and read that it started before that edge, and send no address or
data of them after it. The
equalizer's bus on ``sym_in_`` and ``sym_out_`` never sees a reset and
keeps its fixed latency of two cycles.

Pins
====

The pin edges are listed in the Specification, section Macros and pins.
The ``pe_`` and ``corr_`` bits of partition p stand in a slice directly
above it, so you can route each slice straight down from the carrier
recovery. The ``sym_in_`` bus and the ``cd_upd_`` port are on the west
edge, ``sym_out_`` is on the east edge, and the AXI port, the scan ports,
both clocks and ``rst_n`` are on the south edge. The layers and pitches,
read from the hand-off abstract, are:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 46

   * - Edge
     - Layer
     - Pins
     - Pitch
     - Ports
   * - ``cpe_top`` north
     - M5
     - 784
     - 0.432 um
     - ``pe_`` and ``corr_``, in four slices from x = 26.5 to 513.3 um
   * - ``cpe_top`` west
     - M4, M6
     - 464, 627
     - 0.048 um, 0.064 um
     - ``sym_in_`` and ``cd_upd_``, from y = 20.1 to 86.4 um
   * - ``cpe_top`` east
     - M4, M6
     - 426, 599
     - 0.048 um, 0.064 um
     - ``sym_out_``, from y = 20.1 to 71.7 um
   * - ``cpe_top`` south
     - M5
     - 193
     - 0.096 um
     - ``s_axi_``, scan, ``clk``, ``axi_clk`` and ``rst_n``, from x = 65.4
       to 474.3 um
   * - ``cpe_part`` north
     - M5
     - 196
     - 0.432 um
     - ``pe_`` and ``corr_``
   * - ``cpe_part`` south
     - M5
     - 347
     - 0.240 um
     - ``sum_``, status, ``coef_``, ``part_id``, ``clk``, ``rst_n`` and
       scan

The pitch is the smallest distance between pin centres on that layer, which
is one routing track on M4 and M6. Pin shapes are 24 x 84 nm on M4 and
M5 and 32 x 70 nm on M6.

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
shared out as 0.5% in a partition and 2.5% at the top, because the drops of
the two levels add. Each assumes 3 mW for each of the 34 SRAM macros, which
have no power view. The release 1.0 run (commit dae7524) measured 0.42% in a
partition and 2.39% at the top, 2.81% together, which leaves 0.19% of the
3% unused. Your chip grid's own drop
to the bumps is outside this budget. These figures are estimates, because
the SRAM power is assumed.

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

The census counts every instance of a routed level by threshold voltage
and by the role that its name and master give it. RVT must be at least 30%
of the cells at each level and of the assembled design, and SLVT must be
zero. Taps, end caps and fillers are counted apart and stay out of the
shares, and so do the SRAM macros and the hardened partitions. The cells
of the assembled design are the top's own cells and four times the
partition's. ``make census-report`` writes the full tables, with every
role rule and its count, to ``runs/census.txt``, which is committed with
the release layouts. The figures below come from the
release 1.0 run, on the layouts of commit dae7524.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Level
     - Cells
     - RVT
     - LVT
     - SLVT
     - RVT share
   * - ``cpe_part``
     - 57,004 (560 spares)
     - 42,718
     - 14,286
     - 0
     - 74.9%
   * - ``cpe_top`` (own cells)
     - 44,319 (434 spares)
     - 32,208
     - 12,111
     - 0
     - 72.7%
   * - Assembled (top and 4 partitions)
     - 272,335
     - 203,080
     - 69,255
     - 0
     - 74.6%

The assembled design holds 34 SRAM macros, 8 in each partition and 2 at
the top.

Speed grades
============

The block comes in two speed grades built from the same sources: the
1050 MHz grade of releases 1.0 and 1.1, and the 1100 MHz grade. The
1100 MHz grade has release 1.1's function, so CTRL resets to 0x0000_0005
and section Resets applies as it stands. It is synthesized and laid out
anew for the faster clock. Its outline, pins, pin edges and layers and its
partition sites are those of the 1050 MHz grade, so either grade drops
into the same place on your floorplan.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1050 MHz grade
     - 1100 MHz grade
   * - ``clk`` in ``func``
     - 0.952 ns
     - 0.909 ns
   * - ``axi_clk`` in ``func``
     - 1.904 ns
     - 1.818 ns
   * - Both clocks in ``shift``
     - 10 ns
     - 10 ns
   * - ``axi_clk`` against ``clk`` at the ports
     - within 20 ps
     - within 20 ps
   * - ``pe_``, ``corr_``, ``sym_in_``, ``sym_out_``, ``cd_upd_`` and
       ``s_axi_`` budgets
     - as in section Constraints
     - the same, in picoseconds
   * - ``rst_n`` and scan ports of ``cpe_top``
     - 476 ps, half a cycle
     - 455 ps, half a cycle
   * - SRAM power assumed for IR drop
     - 3 mW per macro
     - 3.15 mW per macro
   * - Static IR drop
     - 0.5% in a partition, 2.5% at the top
     - the same split
   * - Threshold voltage
     - no SLVT, RVT at least 30% at each level
     - the same rule
   * - Outline, pins, pin edges, partition sites
     - 540 × 270 um, section Pins
     - the same

Figures that the block gives in cycles do not change with the grade, the
two-cycle pass-through and the reset lengths among them, so their times
shrink with the period. With the reset values, for example, the first
dispersion update follows your write of SLOW_EN after 1,536 blocks at the
earliest, about 22.3 us in the 1100 MHz grade against 23.4 us.

Inside the hardened partition, the budgets that are shares of the cycle
follow the period too. ``sum_``, status and ``coef_`` keep 636 ps outside,
``rst_n`` and ``part_id`` 455 ps, and the scan ports 45 ps.

The grade's own figures differ where the faster clock and the new layout
move them. They are sign-off's, at TT for power and at SS for insertion
delay, from the release runs of each grade (``runs/release-1.1.rst``,
``runs/release-1.4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1050 MHz grade (release 1.1)
     - 1100 MHz grade (release 1.4)
   * - Power, one partition
     - 79.5 mW
     - 62.7 mW
   * - Power, the top's own instances (with its two SRAM models)
     - 35.0 mW
     - 27.9 mW
   * - Power, whole block with four partitions and 3.0 or 3.15 mW assumed
       for each SRAM
     - 359.1 mW
     - 285.1 mW
   * - Static IR drop, partition and top (VSS), summed
     - 0.42%, 2.39%, 2.81%
     - 0.47%, 1.76%, 2.23%
   * - RVT share, partition, top, assembled
     - 74.9%, 72.7%, 74.6%
     - 66.3%, 72.5%, 67.3%
   * - ``clk`` insertion delay, partition and top (mean register arrival)
     - 179 ps, 346 ps
     - 197 ps, 411 ps
   * - Bump columns over each partition, M8/M9 strap width
     - 3, 1.6 um
     - 5, 2.0 um

The grade's top grid is designed for a lower drop than the 1050 MHz grade's,
with more bump sites, so take its supply sites from
``signoff/cpe_top_1100.power.toml`` and land a bump on every site listed
there. The 1050 MHz grade's sites are in ``signoff/cpe_top.power.toml``.

Building each grade
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Grade
     - Build and sign-off
     - Build folder
   * - Release 1.1, 1050 MHz
     - ``make signoff-eco1 RELEASE=1``
     - ``build/``, the change in ``build/eco1/``
   * - 1100 MHz
     - ``make signoff-1100 RELEASE=1``
     - ``build/g1100/``

In the 1100 MHz grade each of the 34 SRAMs is clocked through a clock gate
inside its wrapper, open only at the edges where the macro's ``ce`` is high,
and the gate drives the macro through a leaf buffer of its own. The macro's
clock pin therefore sees no edge in the cycles without an access, and the
macro holds its last read where the model leaves ``rd_out`` unknown. The
gates take ``scan_en`` on their test enable, so in ``shift`` mode every SRAM
is clocked as before. If you run your own power or clock analysis on the
grade's netlists, count the SRAM clocks behind these gates. The
Specification's section Power of the 1100 MHz grade lists every gate and
the share of cycles it opens on the workload.

Releases 1.2 and 1.3 of the 1100 MHz grade, which clock the SRAMs from
``clk``, rebuild from the tag ``v1.3``.

``make signoff-eco1`` rebuilds release 1.0, applies engineering change 1 to
its routed top and signs off both levels. ``make signoff-1100`` builds the
grade from an empty ``build/g1100``, signs off ``cpe_part_1100`` and then
``cpe_top_1100``, and runs the block's own checks on the same layouts. You
build the grade's hand-off views with ``make handoff-1100``.

The block's functional constraints read the core period in picoseconds
from the environment variable ``CPE_CLK_PERIOD_PS``, and use 952 when it is
unset. The hand-off SDC files hold every figure resolved, but if you time
the 1100 MHz grade with the block's own constraints, set the variable to
909. The grade's kit also keeps one file name for each cell library, the
one that sign-off reads, where the platform names the SIMPLE RVT library
at FF twice. The delays are the same either way. To prepare your kit like
the grade's, run ``KIT_ONE_RELEASE=1 bash scripts/setup_kit.sh DIR``.

Two-lane derivative
===================

The two-lane derivative is the block for a product with half the symbol
rate per carrier. It is the same design with two lanes in each partition
(LANES = 2) instead of four, built from the same sources with the
derivative's settings, which define ``CPE_LANES_2``. It has release 1.1's
function, so CTRL resets to 0x0000_0005 and section Resets applies as it
stands, and it has release 1.4's clock gates on the SRAMs, the running sums
and the solve, as described in section Speed grades. It runs at the
1050 MHz grade's clocks, with that grade's budgets. Its levels are signed
off as ``cpe_part_l2`` and ``cpe_top_l2``.

The derivative is smaller than the grades and has fewer pins on its north
edge, so it does not drop into a grade's place on your floorplan.

Ports and rates
---------------

Only ``pe_data`` and ``corr_data`` change width. Every other port, its
budget and its edge are those of the grades (Interface, section The
two-lane derivative).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Grades
     - Two-lane derivative
   * - Lanes in a partition
     - 4
     - 2
   * - ``pe_data`` of ``cpe_top``
     - ``[511:0]``, partition p in ``[p·128 +: 128]``
     - ``[255:0]``, partition p in ``[p·64 +: 64]``
   * - ``corr_data`` of ``cpe_top``
     - ``[255:0]``, partition p in ``[p·64 +: 64]``
     - ``[127:0]``, partition p in ``[p·32 +: 32]``
   * - ``pe_data``, ``corr_data`` of ``cpe_part``
     - ``[127:0]``, ``[63:0]``
     - ``[63:0]``, ``[31:0]``
   * - Block length
     - 16 valid cycles
     - 32 valid cycles
   * - Re-estimation of the coefficients
     - once a block, every 16 cycles
     - once a block, every 32 cycles
   * - Lane rate (cycles a block × lanes)
     - 64
     - 64
   * - Fast loop
     - 31 cycles
     - 31 cycles
   * - SRAMs
     - 34, eight in each partition and two at the top
     - 34, four in each lane and two at the top

Lane l of partition p still carries the bits ``[32l+31:32l]`` of the
partition's ``pe_data`` slice and ``[16l+15:16l]`` of its ``corr_data``
slice, now for l = 0 and 1. In block cycle c it carries stream
j = 2c + l, so each of the 64 streams is corrected once every 32 cycles.

The register file counts the slow loop's intervals in blocks, so every
interval lasts twice as long as in the 1050 MHz grade. With the reset
values the first dispersion update follows your write of SLOW_EN after
1,536 blocks at the earliest, about 46.8 us against 23.4 us.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Grades
     - Two-lane derivative
   * - ``cpe_top`` die
     - 540 × 270 um
     - 490.32 × 245.16 um (900 rows of 9,040 sites)
   * - ``cpe_part`` outline
     - 127.98 × 175.77 um
     - 115.668 × 150.93 um (551 rows of 2,102 sites)
   * - Channels between partitions
     - 6.23 um
     - 6.444 um, a partition pitch of 122.112 um
   * - Edge margins, west, east and north
     - 4.61 um, 4.79 um, 4.18 um
     - 4.03 um, 4.28 um, 4.18 um
   * - Top strip under the partitions
     - 86.67 um, partitions at y = 90.048 um
     - the same

The pins keep their edges and layers. The derivative's abstracts place
them as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 46

   * - Edge
     - Layer
     - Pins
     - Pitch
     - Ports
   * - ``cpe_top`` north
     - M5
     - 400
     - 0.336 um
     - ``pe_`` and ``corr_``, in eight spans from x = 24.5 to 465.1 um,
       two above each partition
   * - ``cpe_top`` west
     - M4, M6
     - 478, 613
     - 0.048 um, 0.064 um
     - ``sym_in_`` and ``cd_upd_``, from y = 20.1 to 86.4 um
   * - ``cpe_top`` east
     - M4, M6
     - 439, 586
     - 0.048 um, 0.064 um
     - ``sym_out_``, from y = 20.1 to 71.7 um
   * - ``cpe_top`` south
     - M5
     - 193
     - 0.096 um
     - ``s_axi_``, scan, ``clk``, ``axi_clk`` and ``rst_n``, from x = 59.4
       to 430.7 um
   * - ``cpe_part`` north
     - M5
     - 100
     - 0.336 um
     - ``pe_`` and ``corr_`` in two spans, x = 20.5 to 38.5 um and 77.6
       to 94.8 um
   * - ``cpe_part`` south
     - M5
     - 347
     - 0.192 um
     - ``sum_``, status, ``coef_``, ``part_id``, ``clk``, ``rst_n`` and
       scan, from x = 24.6 to 91.1 um

Each partition's north edge holds lane 0's ``pe_data`` and ``corr_data``
bits (48 pins) in its west span and ``pe_valid``, ``pe_sob``,
``corr_valid`` and ``corr_first`` with lane 1's bits (52 pins) in its east
span. Between the spans, at the centre of the north edge, stand the two
lanes' fourth SRAM banks back to back. The other three banks of each lane
stand in a column at the partition's west or east edge. The pin figures
are read from release 1.5's layouts. The M6 pins keep 0.14 um off the rows
of the grid's via stacks (every 4.32 um, section Power), so their pitch
leaves gaps there, and more bits stand on M4 than on the grades.

Power
-----

The derivative's top has the 1050 MHz grade's M8/M9 mesh (1.6 um straps)
and its bump pattern: 15 columns over the three seams and at the quarters
of each partition, alternating VDD and VSS every 17.28 um along a column.
On the narrower die this gives 203 sites. They are listed in
``signoff/cpe_top_l2.power.toml``, and you must land a supply bump on every
site listed there. The static IR drop keeps the split of 0.5% in a
partition and 2.5% at the top, with 3 mW assumed for each SRAM. The top's
via stacks from M5 to the M8 mesh have two cuts rather than the grades'
six, so that their M6 pads leave the pass-through's M6 tracks free. They
feed the strip's own cells only, and the top's worst drop did not move.

The figures below are sign-off's, at TT for power and at SS for insertion
delay, from release 1.5's signed-off layouts (``runs/release-1.5.rst``),
next to release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1050 MHz grade (release 1.1)
     - Two-lane derivative (release 1.5)
   * - Power, one partition
     - 79.5 mW
     - 43.2 mW
   * - Power, the top's own instances (with its two SRAM models)
     - 35.0 mW
     - 25.4 mW
   * - Power, whole block with four partitions and 3.0 mW assumed for
       each SRAM
     - 359.1 mW
     - 204.1 mW
   * - Static IR drop, partition and top (worst rail), summed
     - 0.42%, 2.39%, 2.81%
     - 0.326%, 1.445%, 1.771%
   * - RVT share, partition, top, assembled (no SLVT)
     - 74.9%, 72.7%, 74.6%
     - 80.9%, 76.7%, 79.8%
   * - ``clk`` insertion delay, partition and top (mean register arrival)
     - 179 ps, 346 ps
     - 195 ps, 379 ps
   * - Scan chains of the partition
     - 8 of 1,131 flops
     - 8 of 725 flops

The top keeps 41 scan chains, 32 of them through the partitions.

Building the derivative and its views
-------------------------------------

``make signoff-l2 RELEASE=1`` builds the derivative from an empty
``build/l2``, signs off ``cpe_part_l2`` and then ``cpe_top_l2``, and runs
the block's own checks on the same layouts. The derivative's kit keeps one
file name for each cell library, as the 1100 MHz grade's does. Its
constraints use the default period of 952 ps.

You build the derivative's hand-off views with ``make handoff-l2`` (the
same as ``make GRADE=l2 handoff``). They are written to
``build/l2/handoff/`` from the layouts in ``build/l2``, with the files of
section Views and, in addition, the routed DEF of both levels
(``cpe_part.def`` and ``cpe_top.def``). The partition's models have their
clock-to-output tables timed again at every index point, as the grades'
do. The read-back adds three checks for the derivative:

- Each DEF must end complete, name its level, and match its abstract's
  size and signal pins and the instance count of the level's netlist with
  supply pins.
- Each level's worst setup and hold slack over every corner and mode, as
  the read-back times them with the delivered models, netlists, SPEF and
  SDC, must lie within 3 ps of sign-off's recorded figures of
  ``cpe_part_l2`` and ``cpe_top_l2``. ``readback.rpt`` prints both figures
  and their difference.
- As for every build, each output's clock-to-output in the partition's
  model must lie within 0.5 ps of the routed timing at SS
  (``model_compare.rpt``).

``make GRADE=l2 handoff-check-selftest`` shows these checks failing on a
cut DEF, on sign-off figures 10 ps away or missing, and on a model whose
``corr_`` outputs read 0.6 ps late.

On release 1.5's layouts (``runs/release-1.5.rst``) every output of the
partition's model lies within 0.1 ps of the routed timing at SS and FF.
The model's ``rst_n`` setup at SS reads 7.7 ps above the routed netlist
(176.4 ps against 168.7 ps) and its hold 2.8 ps above, so a top timed with
the model sees the reset input with that much less slack. The read-back
gives the partition's worst slacks within 0.2 ps of sign-off's and the
top's hold within 0.8 ps, but the top's setup at SS at +4.7 ps against
sign-off's +14.0 ps. That path runs from ``u_combine.sum_y2[0]`` into the
solve's multiplier, behind the solve's clock gate. Its launch and capture
clocks pass the same trunk buffers with stage delays up to 9 ps apart from
sign-off's, which extracts the wires itself (``clknet_0_clk`` 33.1 fF
against 29.8 fF in the delivered SPEF), so the gap lies in the clock
trunk's extraction and delay calculation rather than in the models. With the delivered SPEF
you therefore see the top's setup about 9 ps below sign-off's figure, and
``make handoff-l2`` fails its 3 ps comparison on that figure.
