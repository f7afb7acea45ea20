Power recovery of the 1100 MHz grade (power-1)
==============================================

This record covers the attempts to bring the 1100 MHz grade to the power
goals of 80.7 mW a partition and 364.5 mW for the block, from release 1.2's
83.65 and 377.5 mW. Every attempt kept release 1.2's RTL, constraints,
outline, pins, partition sites and spare clusters. Ideas were judged with
the flow's own power report (``make GRADE=1100 power-part power-top``,
``tools/`` names the tool that runs it), which simulates the stage's netlist
on the workload's port activity and reports the power at TT. On release
1.2's routed layouts it read 58.76 mW for the partition's instances against
sign-off's 58.45 mW, and 37.77 mW for the top's own instances against
36.58 mW.

Breakdown of release 1.2
------------------------

``make GRADE=1100 power-breakdown`` sums sign-off's per-instance power of
release 1.2 (``runs/breakdown-1.2/``). The partition's 83.65 mW are:

.. list-table::
   :header-rows: 1

   * - Part of the partition's power
     - mW
     - Moved by the layout
   * - SRAM models' own power (clock pin, 1.345 pJ an edge)
     - 24.97
     - no, the same at every slew and load
   * - SRAM power that sign-off adds (8 x 3.15 mW)
     - 25.20
     - no
   * - Registers' internal power (9,048 scan flops, clock pin and data)
     - 13.52
     - no, flat in clock slew (0.50 to 0.497 fJ from 5 to 40 ps)
   * - Registers' outputs (switching)
     - 1.84
     - by wire length
   * - Clock tree
     - 4.42
     - partly: 2.3 mW of it charge the registers' clock pins
   * - Combinational logic, internal and switching
     - 11.30
     - yes
   * - Hold and repair buffers
     - 2.40
     - yes

The standard cells leak 0.02 mW in all, within the rows above. So about
17.7 mW of the partition's power is what a layout can move. The
specification's goal assumes 58.4 mW (all but the assumed SRAM power), and
its 2.9 mW are 16% of the 17.7 mW. At the top, the pass-through draws
19.5 mW with the 11,570 repair buffers on its nets (its own cells 4.9 mW),
against the estimate of 13 mW, and the two SRAM models draw 6.2 mW. Of the
other 10.9 mW of the top's own 36.58 mW, about half is the clock-pin energy
of the other registers.

Attempts
--------

Each attempt rebuilt the grade from synthesis or placement in a build folder
of its own, with the settings in the environment, and its power was read by
the same report on the routed partition and its ECO extraction. Setup and
hold are the ECO's timing after repair, at SS and FF in the functional mode.

.. list-table:: Partition
   :header-rows: 1

   * - Attempt
     - Flow power (mW)
     - Setup SS (ps)
     - Hold FF (ps)
   * - Release 1.2
     - 58.76
     - +1.8
     - +8.8
   * - 1: placement, clock tree and routing price the workload's power
       (``set_power_test``, 1% of power worth 1% of area, spare slack given
       to power), and every LVT cell with 60 ps of slack goes to RVT
     - 58.3
     - +11.4
     - +8.1
   * - 2: as 1, with synthesis weighing the workload's power (``-power 1``
       on the port dump)
     - 57.9
     - +11.1
     - +4.4
   * - 3: as 2, placed at a density of 0.75 for shorter nets
     - 58.0
     - +8.3
     - +8.8
   * - 4: as 2, with weights of 3 in synthesis and 2 in layout
     - 57.9
     - +4.4
     - +9.1
   * - 5: as 2, with clock-tree clusters of 60 registers in place of 40
     - 58.0
     - +14.2
     - +10.9

Attempt 2 left one FF hold path at +4.4 ps, under the flow's 8 ps margin
(finding P2), so the grade's ECO now repairs hold under 8 ps
(``ECO_HOLD_TARGET_PS``). With that, attempt 2 became the grade's build at
commit d046da2: 57.99 mW by the flow's report on the routed partition,
setup +11.1 ps, hold +11.4 ps at FF, RVT 74.0% of the logic cells at
placement. The denser placement, the heavier weights and the larger clusters
saved nothing more, and the larger clusters moved the partition's insertion
by a further 34 ps.

Sign-off's static drop
----------------------

The whole sign-off run of that build read 82.93 mW, setup +14.3 ps and hold
+11.3 ps, and failed ``ir``: 0.558% on VDD and 0.614% on VSS at
``clkbuf_4_11__f_clk`` (107.0, 62.1 um), a BUFx12f of the clock tree at the
end of a row beside an SRAM halo, against the partition's 0.5%. Every other
10 um tile stayed under 0.41%. Between a halo and the first M5 strap only
the M1 and M2 rails feed the cells, and the power-priced placement had put
the buffer there. Three grid settings were judged on the same netlist by
sign-off's ``power``, ``ir`` and ``routing`` checks:

.. list-table::
   :header-rows: 1

   * - Setting
     - Drop (worst rail)
     - Power (mW)
     - Setup SS (ps)
   * - Clock buffers kept 5.4 um from the halos
     - 0.519% VDD, at an SRAM's leaf buffer in the north-west corner
     - 82.98
     - +10.4
   * - As above, with M5 straps every 2.7 um
     - 0.236%
     - 83.21
     - -8.6, the ``coef_valid`` path
   * - As the first, with M5 straps 0.216 um wide at the 5.4 um pitch
     - 0.284%
     - 82.91
     - +10.3

The third was built at commit 9457862. The closer straps of the second took
M5 tracks from the ``coef_valid`` input, which the ECO could not mend.

Sign-off of the recovered layouts
---------------------------------

One ``make signoff-1100 RECORD=1`` on the build of commit 9457862 gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Commit 9457862
   * - Partition power (mW)
     - 83.65
     - 82.91
   * - Top's own instances (mW)
     - 36.58
     - 36.23
   * - Block power (mW)
     - 377.48
     - 374.18
   * - Partition setup SS, hold FF (ps)
     - +3.0, +8.4
     - +10.7, +8.1
   * - Top setup SS, hold FF (ps)
     - +32.1, +5.5
     - +20.1, +7.4
   * - Static drop, partition and top
     - 0.464%, 2.351%
     - 0.284%, 2.330%

The partition's run was SIGNOFF OPEN on its power goal alone. The top's run
failed ``drc``: 1,614 markers of M4.W.3 (an M4 width that is an even
multiple of its minimum) inside each partition, at the V4 vias between the
0.216 um M5 straps and the M4 rails, 96 nm tall. The partition's own run had
passed ``drc`` on the 47 windows that it draws, none of which held such a
via. In the core, one row of cuts (``add_pdn_connect -max_rows 1``) gave
32 nm pads; over the SRAMs the via generator kept 96 nm pads, matching the
SRAMs' 96 nm M4 rails, with one or two rows of cuts, with the wide via rule
left out, and with the kit's single-cut via named. No grid that both met the
0.5% drop on the power-priced placement and passed the deck was found in
this release.

Release 1.3 therefore keeps release 1.2's layouts, which the main branch
rebuilds byte for byte (``runs/release-1.2.sha256``). The means stay in the
flow as options of the grade's settings (``POWER_HOOK`` in
``flow/grade_1100.mk``, the synthesis script's port dump), off.

.. list-table:: Top's own instances
   :header-rows: 1

   * - Attempt
     - Flow power (mW)
     - Setup SS (ps)
     - Hold FF (ps)
   * - Release 1.2
     - 37.77
     - +24.9
     - +8.0
   * - 1: synthesis and layout price the workload's power, as in the
       partition's attempt 2
     - 37.92
     - +16.7
     - +9.5
   * - 2: synthesis weighs the power, layout as release 1.2
     - 37.92
     - +36.2
     - +11.1
   * - 3: neither, on the new partition
     - 37.90
     - +16.1
     - +13.0

The top's own power did not move: its largest parts are the pass-through's
bus (finding P5), the SRAM models and the registers' clock pins. Attempt 1
was the one signed off, with the partition's attempt 2 (below).

What the goals miss, and why
----------------------------

The recovered partition saved 0.74 mW at sign-off of the 2.9 mW that the
goal asks for, and the top's own instances 0.35 mW of their 1.2 mW, and
those layouts did not pass sign-off's drop and rule checks. The goals
count the SRAM models' own clock energy (25.0 mW a partition, 6.2 mW at the
top) and the registers' clock-pin energy (13.5 mW a partition) as power that
a layout can move. Neither depends on slew, load, size or threshold voltage,
and neither can change without the RTL. Both goals therefore stay open in
``signoff/pending`` with release 1.2's figures, which the release run
rebuilds.

Power that only the RTL can recover
-----------------------------------

These are estimates from the breakdown and the workload's activity; no RTL
was changed.

.. list-table::
   :header-rows: 1

   * - Change in the RTL
     - Estimated saving
   * - Clock each history SRAM only in the cycles that access it: the
       workload enables them in 23% of the cycles, and the models charge
       their clock energy at every edge
     - about 18 mW a partition, 73 mW for the block
   * - Hold the top's solve products and partial sums (``u_solve_x``,
       ``u_solve_y``) while no block ends: their registers take a new value
       once a block and are clocked every cycle
     - up to 2.8 mW at the top
   * - Gate the lanes' running sums and the reduction's registers on their
       valid, which the workload asserts in 6% of the cycles at the
       reduction
     - about 0.5 mW a partition
   * - Encode the pass-through's 1,024 bits so that fewer toggle (bus
       inversion on each segment)
     - up to a third of its 19.5 mW, for random symbols

The lanes' CORDIC and evaluator registers take new data in 98% of the
cycles, so an enable saves little there.

Global route of the top
-----------------------

The recovered top (commit 9457862) reached detailed routing with 33 tracks
of global-route overflow (29 before the repair on global routes), against 35
in release 1.2, and the detailed router ended with 0 violations. The
overflow is one or two tracks on each of 30 horizontal gcell edges, in two
patches of the strip at x 90 to 120 um and 420 to 450 um, y 50 to 72 um,
below the partitions (``runs/power-1-congestion.png``, drawn by
``scripts/congestion_map.py`` from the router's congestion report). Of the
1,330 pins on the nets through those edges, 661 belong to the pass-through's
registers and 589 to the repair and hold buffers on the bus. The patches
are where the 1,024-bit bus turns from its band into the pass-through's
register clusters, whose tracks the flow already leaves 95% to signals. On
the top of commit d046da2, a global route with 300 congestion passes in
place of 100 stopped at the same 23 tracks. Release 1.2's top, which release 1.3
keeps, has 35 tracks on 33 edges in the same two patches and one edge at
x 210 um (``runs/power-1-congestion-1.2.png``). Reaching 0 would take the pass-through's
registers spread over more rows, which moves the placement that finding P5
leaves as it is, so it was not attempted in this release.

Clock insertion
---------------

``make GRADE=1100 clock-insertion`` prints the mean rising arrival at SS
with derates of each level's registers, clock gates and SRAMs, and checks
them against release 1.2's (``runs/clock-1.2.txt``):

.. list-table::
   :header-rows: 1

   * - Arrival at SS (ps)
     - Release 1.2
     - Recovered layouts
   * - Partition registers, mean
     - 215.2
     - 192.5
   * - Partition clock gates, mean
     - 108.2
     - 90.1
   * - Top's clock at the partitions' pins, mean
     - 175.4
     - 162.4
   * - Partition registers through the top
     - 390.6
     - 354.9
   * - Top registers, mean
     - 387.4
     - 358.9

The partition's insertion moved by 23 ps, more than the 2 ps of finding P3,
so the top's matching delay was rebuilt: the top's tree reads the insertion
from the partition's routed views, and meets a partition register within
4.0 ps of its own (3.2 ps in release 1.2). The ``coef_valid`` input is timed
against the coefficient gate's clock pin, which now arrives 18 ps earlier.

What was not run
----------------

The attempts' figures come from the flow's report in build folders that
were not kept. Whole sign-off runs were made of the builds of commits d046da2
(partition only) and 9457862, the grid variants had sign-off's power, ir and
routing checks only. No attempt changed the top's clock tree or the
pass-through's placement.
