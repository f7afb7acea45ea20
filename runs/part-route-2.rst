Routed partition with the SRAMs on their own clock buffers (part-route-2)
=========================================================================

.. image:: part-route-2.png

This run repeats part-route-1 at commit 2b34f6d, with the same commands
and the same sign-off subset (slack, electrical, clocks, routing and
antenna on the routed DEF and GDS, extracted at SS, TT and FF).

Cause and fix
-------------

In part-route-1 the register clock pins reached 73.0 ps of slew at TT
against a limit of 60. Rebuilding the tree for 45 ps with leaves of at most
40 pins, with the SRAMs still hung on shared leaves, left three pins of the
history banks' ``leaving_word`` registers at 61 ps (measured on the routed
and extracted layout at TT). Those leaves also drove an SRAM clock pin of
25 fF.

Each SRAM now gets a BUFx4f of its own, placed beside the nearest leaf
buffer of its registers and fed from that leaf's branch, so the SRAM is
clocked at the registers' depth without loading their leaf. The tree is
built for 45 ps with leaves of at most 40 pins. Sign-off now reads::

    pass slew/func/TT: 31.621 ps (at most 60), g_lane[0].u_lane.u_cordic.stage[6][63]$_DFF_P_/CLK; 0 of 9048 pins over
    pass port_skew/func/SS/clk: 0.0092537 ns (at most 0.0476), ... 0 of 3410 port registers over

Every item of the five checks passed. Each check still reports a failure
because the pending rows ``cpe_*:slack``, ``electrical``, ``clocks``,
``routing`` and ``antenna`` no longer cover a failure at the partition.

Figures
-------

Slacks, skew and slew are sign-off's, on extracted wires. The flow's own
figures after routing are SS setup +15.9 ps and FF hold +10.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-route-1
     - part-route-2
   * - Setup slack at SS (ps)
     - +25.3
     - +22.2
   * - Hold slack at SS, TT, FF (ps)
     - +29.6, +16.2, +8.7
     - +12.7, +9.5, +6.3
   * - Clock insertion delay at SS (ps, mean)
     - 183
     - 181
   * - Clock skew (ps)
     - 26.3
     - 13.9
   * - Clock pin slew at TT (ps)
     - 73.0
     - 31.6
   * - Router violations
     - 0
     - 0
   * - Logic cells, RVT share
     - 57,022, 71.7%
     - 56,110, 66.0%
   * - Design area (um2)
     - 14,179
     - 14,119

The stages took 33 s (clock tree and repair), 11 s (routing), 1 s (fill),
22 s (GDS merge) and 3 to 4 s for each timing view on this machine, with 8
threads. A second build from synthesis in an emptied folder gave the same
``8_finish.def`` byte for byte.

The layout checks ran next on the same files (``--only
placement,macros,grid,drc,lvs --out build/route/signoff-layout``). Every
item passed there too, again with only the pending rows left to remove.
The rule deck ran on 47 of the die's 234 windows of 10 um, and its 17,179
markers all lie in the 11 rules that stock blocks also break. LVS traced
the metal and vias of the GDS to every cell pin and port, and took the
SRAM as its LEF pins, since the kit has no layout for it.

Not checked
-----------

Power, IR drop, equivalence of the routed netlist, the gate-level
simulation and the other checks of a whole sign-off run were not run. The
rule deck did not see the other 187 windows. Paths through the SRAM rest
on its typical-only view and are estimates.
