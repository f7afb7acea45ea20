Two-lane derivative, closure (l2-2)
===================================

.. image:: l2-2-top-congestion.png

This run closes what the derivative's first full pass (``runs/l2-1.rst``)
left open: the top's global-route overflow ahead of detailed routing, the
gap between flat and top-alone hold on the top's registers, and a GDS that
changed its bytes with every rebuild. The partition's layout is run l2-1's,
byte for byte. Only the top's pins, grid, clock buffers, global route and
ECO changed, all through the derivative's settings
(``flow/derivative_l2.mk``), so releases 1.0, 1.1 and 1.4 build as before.
Layouts were built with ``make GRADE=l2 finish-part routed-views-part
finish-top`` at 8 layout threads. A rebuild from the kit at commit 375a3e1
gave the same files as the trial build that it followed::

    d93805e1b7acd8505af6e3e0a1b2f1672b1dffbd60058fa4c1c80ae7fe45ed4b  build/l2/cpe_part/8_finish.def (as run l2-1)
    8b9ee67801880e5041d9418550d028e20f5ea29c6663fb2e448227d1687dec02  build/l2/cpe_top/8_finish.def
    305cbdeff50c0c5e066e92d26349eff61db0006529fdec3245616131edbee5d4  build/l2/cpe_part/cpe_part.gds
    f2f38c991fbf3b8a1c515b15838e5238f9b4eaf456ee1eb2952dd388ff9e1837  build/l2/cpe_top/cpe_top.gds

The picture is the congestion map of the top's first global route in this
flow (2 tracks, drawn by ``scripts/congestion_map.py`` from the router's
report of a global route of ``6_cts.odb`` with the flow's settings). Run
l2-1's map of 12 tracks is ``runs/l2-1-top-congestion.png``.

Global route of the top
-----------------------

Run l2-1 reached detailed routing with 12 tracks of overflow after the
first global route and 13 after the route stage's repair, one track on
each of 13 horizontal gcell edges in the lower part of the two pass-through
stage blocks. Every edge was over its adjusted capacity (the 5% reserve of
the bus band), and none over its tracks.

**Nets on the edges.** The router's report names 102 nets on those edges.
Classed by what they connect: 45% the bus bits into and out of the stage
registers, 34% scan links between stage registers, 21% other nets (mostly
the repeaters between the two blocks, on the rows just below the band's
upper part) and one clock net.

**Track supply.** Counted from the route guides at vertical cuts through
stage block 1, the band's upper part carries 870 to 944 horizontal wires
(M4 about 340 to 380, M6 about 270 to 290, M2 about 240 to 330) against
about 540 M4 and 410 M6 tracks. M4 keeps a sixth of its tracks free, and M6
is close to full. On M6 the guides leave rows of gcells nearly empty every
4.32 um: at 46.28, 50.60, 54.92, 59.24, 63.56 and 67.88 um. These are the
rows of the grid's via stacks from M5 to the M8 mesh. At every M5 stripe,
every 5.4 um, each stack lands a pad 0.444 um tall (six cuts) on M6, which
takes seven M6 tracks out of a straight run, about a tenth of the band's M6.
The pins had been spread evenly over all M6 tracks, so the bits on those
seven tracks had to leave them at every stripe. Seven of the 13 edges lie
in the gcell row of the stack at 50.60 um, and two more beside stack rows.

**Cause.** The grid's M6 pads cut the bus's own tracks, and the bits placed
on them crowd the rows next to them, where the stage blocks' cells need M2
and M4 for their pins. The 1100 MHz grade's 8 tracks have the same cause:
five of its eight edges lie in the gcell rows of the stacks at 50.60 and
59.24 um (its ``7_route_congestion.rpt`` of release 1.4). That grade was not
laid out again.

**Attempts.** Each was judged at global route and taken through detailed
routing on the same partition. Figures are tracks of overflow and the top's
routed slack before the ECO stage (ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - First route
     - After repair
     - Setup SS, hold FF
   * - Run l2-1's flow
     - 12
     - 13
     - +15.7, +7.7
   * - Stage blocks held to 40% in global placement
     - 31
     - 26
     - +31.3, +9.4
   * - Scan links up and down 2 um columns
     - 32
     - 24
     - +5.8, +3.8
   * - Pins off the stack rows (0.27 um each side)
     - 10
     - 15
     - +8.4, +4.7
   * - The same, repeaters at their stage-1 register's height
     - 6
     - 13
     - +25.5, +9.8
   * - The same, blocks 10 um taller into the band's lower part
     - 36
     - 29
     - +25.3, -1.5
   * - Pins off the stack rows, repeaters at their pins' height
     - 55
     - 36
     - +16.0, +2.8
   * - Two-cut stacks, pins off their rows (0.14 um), full route after repair
     - 2
     - 3, then 4
     - +33.3, -4.7
   * - The same, stage blocks' clock buffers in their fences (kept)
     - 2
     - 4, then 0
     - +23.2, +0.8

Spreading the blocks' cells, by density or by a lower fill, or rerouting
the scan links, moved the overflow rather than removing it. Keeping the
pins off the stack rows and giving the stacks two cuts, whose M6 pads are
0.13 um tall and block two tracks, took the first route from 12 tracks to
2. The route stage's repair then adds about 7,900 buffers (slew repair
into and over the partitions) and 3,300 hold buffers, and its incremental
update reroutes only the nets that it touched, which left 3 or 4 tracks.
Two of those lay on the row just above the stage blocks, where the clock
tree's buffers for the blocks' registers stood in a line along the fence:
they join no group, so legalisation put them outside. In the kept flow the
tree's buffers whose loads all lie in a block join its fence (178 buffers),
and the repaired top is routed globally again from the start, which spreads
the added nets over the free tracks::

    route: global overflow 2 tracks
    route: repaired overflow 4 tracks
    route: rerouted overflow 0 tracks
    Total          8615945       1638373           19.02%             0 /  0 /  0

The top thus reaches detailed routing with no overflow, and the router ends
with 0 violations. ``make GRADE=l2 check-route`` now holds the derivative's
top to this (``--max-overflow 0``, from the flow's last overflow line), and
``check-selftest`` shows it failing on a log whose repaired route overflows.

The stacks feed the strip's own cells, and the partitions take their supply
through their own M6-to-M7 connections, which did not change. Sign-off's
``ir`` check reads the top's worst static drop at 1.445% with two-cut
stacks, as run l2-1 did with six (record run below).

.. list-table:: Top timing through the stages (ps)
   :header-rows: 1

   * - Stage
     - Run l2-1 (second pass)
     - This run
   * - Placement, setup at SS (ideal strip clocks)
     - +205.6
     - +207.5
   * - Clock tree, setup at SS, hold at FF
     - +15.7, +8.0
     - +5.0, +8.3
   * - Global route after repair, setup at SS, hold at FF
     - +15.0, +10.2
     - +8.2, +6.6
   * - Routed, setup at SS, hold at FF
     - +15.7, +7.7
     - +23.2, +0.8
   * - After the ECO stage, setup at SS, hold at FF
     - +8.5, +11.8 (10 ps bar)
     - +4.6, +10.0 (5 ps floor)

Flat against top-alone hold
---------------------------

Run l2-1's flat timing read ``rst_n`` into ``u_axi_regs.s_axi_wready`` 7.1
ps worse in hold at FF than the top alone. The capture clock does not
differ: stage by stage, the shared trunk and the ``axi_clk`` branch arrive
in flat timing within 0.01 ps of the top alone, and the partition view's
``clk`` pin capacitance (9.05 to 9.69 fF) equals the real load in flat
timing (the first clock buffer's 2.07 to 2.71 fF and 6.98 fF of wire). The
``axi_clk`` port has no source latency in either. What moves is the launch
reference: the input budgets count from the register nearest the mean
register arrival of ``clk``. The top alone counts its own 6,284 registers;
flat timing also counts the partitions' 4 x 5,800, which at FF arrived 6.6
to 13.7 ps ahead of the top's. The reference then moved from a top register
(207.8 ps) to one in ``u_part3`` (199.9 ps).

The partitions arrived early because the top's ECO matched their clock pins
to an insertion measured under the partition's own constraints, whose
stand-in ``BUFx4`` driver on ``clk`` counted its delay into the insertion:
213.6 ps at SS, against 192.7 ps from the pin in flat timing. The match
placed 1 or 2 buffers a partition where 3 were needed.

The derivative now measures the partition's insertion from its pin, at the
27 ps slew that the top delivers there (``flow/cpe_part/clock_insertion_pin.tcl``,
193.9 ps), for the match and for the clock-insertion check alike. The ECO
places 3 buffers at each partition, and the partitions' registers stand
4.9 ps after the top's at SS (``make GRADE=l2 clock-insertion``). On this
run's layouts:

.. list-table:: Hold at FF (ps)
   :header-rows: 1

   * - Path
     - Top alone
     - Flat
   * - ``rst_n`` into ``u_axi_regs.s_axi_wready``
     - +50.9
     - +55.5
   * - Worst of all
     - +10.0
     - +10.0
   * - Ten worst top-register endpoints
     - +13.1 to +14.9
     - the same endpoints and figures

Flat timing no longer reads the top's registers worse than the top alone,
so the 10 ps hold bar of run l2-1 was dropped, and the top's ECO repairs to
its 5 ps floor as the grades' do. With the bar the ECO had ended at +11.2
ps setup at SS, without it at +4.6 ps: both repairs add hold buffers (1,860
and 1,379 cells), and the worst setup path, ``u_combine.sum_y2[0]`` into the
solve's multiplier, differs by where they land, not by the bar's cost. The
same measurement at release 1.4 uses the partition's constraints with their
driver, so the 1100 MHz grade's match very likely carries the same offset.
That grade was not laid out again.

Repeatable GDS
--------------

The GDS merge now writes no date records (``flow/cpe_part/gds.py``,
``flow/cpe_top/gds.py``). The rebuild from the kit at 375a3e1 gave both
GDS files byte for byte as the trial build before it (sums above), so a top
signed off after a rebuild finds its partition's GDS unchanged. The DEFs do
not depend on the merge, and release 1.0's, 1.1's and 1.4's DEF checksums
still hold in CI.

Record run
----------

``make signoff-l2 RECORD=1`` ran on the rebuilt ``build/l2`` at commit
30b48ba (same tree for the layouts as 375a3e1), reusing its layouts, with
nothing else on the machine but document edits. All 21 steps passed in 52
min 54 s, and the run renewed ``runs/signoff.csv``::

    SIGNOFF PASS cpe_part_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cpe_top_l2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels now count the locked outline goal (``goals``): 17,457.8 um² for
the partition (at most 17,460) and 120,206.9 um² for the die (at most
120,210). The partition's figures are run l2-1's, since its layout did not
change.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cpe_top_l2``, run l2-1 second pass
     - ``cpe_top_l2``, this run
   * - Setup at SS, func and shift (ps)
     - +12.8, +4,168.9
     - +14.0, +4,295.7
   * - Hold at FF, both modes (ps)
     - +10.1
     - +9.2
   * - Clock skew, insertion at SS (ps)
     - 25.1, 393.3
     - 22.0, 379.1
   * - Static IR drop, worst rail
     - 1.445%
     - 1.445%
   * - Power at TT, block and the top's own instances
     - 204.58 mW, 25.91 mW
     - 204.07 mW, 25.40 mW
   * - Placed cells, RVT share (assembled)
     - 50,517, 78.1% (80.2%)
     - 49,751, 76.7% (79.8%)
   * - Global-route overflow into detailed routing
     - 13 tracks
     - 0

The top's worst paths at sign-off::

    cpe_top_l2 setup/func/SS 0.014026 ns (at least 0), u_part3/sum_y0[8] to u_pair_high.pair_y0[22]$_DFF_P_/D
    cpe_top_l2 hold/func/FF 0.00918 ns (at least 0), u_pass_through.stage1_data[516]$_DFF_P_/QN to u_pass_through.stage1_data[7]$_DFF_P_/SI
    cpe_top_l2 min_period/func/SS 0.019521 ns (at least 0), u_part0/clk

The own checks passed on the same layouts: flat timing (+4.6 ps setup at
SS, +10.0 ps hold at FF, 0 unconstrained), the IR sum (0.326% + 1.445% =
1.771%), the census (no SLVT, RVT 80.9%, 76.7% and 79.8% assembled), the
floorplan with its site selftest, the scan simulation, clock insertion
(+4.9 ps apart), the power breakdown and reports, the route check with no
overflow, the bench and the sum-gate test.

What was not done
-----------------

- The released grades were not laid out again. The 1100 MHz grade's 8
  tracks and its clock match share the causes found here.
- Flat setup at SS is +4.6 ps, on ``u_combine.sum_y2[0]`` into the solve's
  multiplier, and the clock-insertion check passes by 0.1 ps of its 5 ps.
- The trials varied one idea at a time on the same partition and were not
  repeated at other thread counts.
