First routed partition (part-route-1)
=====================================

.. image:: part-route-1.png

This run takes ``cpe_part`` from the placement of part-place-5 through the
clock tree, routing, fill and GDS (``make cts-part route-part finish-part
routed-views-part`` with ``BUILD=build/route``) at commit f7272fd. The
sign-off command then ran its slack, electrical, clocks, routing and
antenna checks on the routed DEF and the merged GDS, with extracted
parasitics at SS, TT and FF::

    signoff run build/route/cpe_part.toml --only slack,electrical,clocks,routing,antenna \
        --out build/route/signoff-fast -D build=build/route

``build/route/cpe_part.toml`` is ``signoff/cpe_part.toml`` with its files
taken from ``$build`` (synthesized netlist, ``8_finish.def`` and
``cpe_part.gds``).

What was found
--------------

Setup, hold, slew, load, router rules and antennas passed at every corner.
The clock check failed on the slew at the register clock pins at TT::

    fail slew/func/TT: 73.008 ps (at most 60), in_data[1]$_DFF_P_/CLK; 404 of 9048 pins over

The tree had been built for 60 ps at the registers, and the tree step
reported 60.2 ps at most on its own wire estimate. The SRAM clock pins are
taken off before the tree is built and were hung on the nearest leaf of
their registers afterwards. Each loads that leaf with 25 fF, as much as
about 50 register clock pins, which the tree never saw. part-route-2 shows
that these leaves set the limit.

With M1 open to the router, one pin of an AOI221x1 beside an abutting
inverter could not be reached (one M1 corner-spacing marker after 22
rounds, an open once its net was routed again). Routing on M2 to M6, with
M1 left to pin access, closed with no marker.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - part-place-5 (placed)
     - part-route-1 (routed, sign-off)
   * - Setup slack at SS (ps)
     - +12.0, ideal clock
     - +25.3
   * - Hold slack at FF (ps)
     - not run
     - +8.7
   * - Clock insertion delay at SS (ps)
     - ideal
     - 183 mean
   * - Clock skew (ps)
     - ideal
     - 26.3
   * - Clock pin slew at TT (ps)
     - ideal
     - 73.0 (fails, at most 60)
   * - Router violations
     - not routed
     - 0
   * - Wire length (um)
     - not routed
     - 258,825
   * - Logic cells, RVT share
     - 53,277, 62.5%
     - 57,022, 71.7%
   * - Design area (um2)
     - 13,822
     - 14,179

Not checked
-----------

The checks left out by ``--only`` were not run, among them DRC and LVS on
the GDS, power, IR drop and the gate-level simulation. Paths through the
SRAM rest on its typical-only view and are estimates.
