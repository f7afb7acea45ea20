Routed top with the SRAMs in the south corners (top-route-2)
============================================================

.. image:: top-route-2.png

This run takes the top from synthesis to GDS at commit 8cce624 (figures
repeated at b3ddc19, after the axi_clk delay chain's nets were renamed),
on the routed partition of the same commit::

    make finish-part routed-views-part
    make finish-top image-route-top

The top's stages now read the routed partition's abstract and SS view from
the floorplan on, in place of the placed ones.

Cause and fix
-------------

top-route-1 ended with 188 tracks of global-route overflow and no access to
any pin of the two top SRAMs. Turned R270, their M4 pins stood across the
M4 tracks, and the router refused every one (DRT-0073). Unturned, they were
refused again, because an origin on the core's edge (1.08 um) left every
pin 24 nm off the M4 grid. An origin on the 0.048 um grid cleared both.

Unturned, an SRAM blocks M1 to M4 over 42 um of the strip's 86.7 um, which
the bus needs. The floorplan went through these steps, each judged at
global route:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow after repair (tracks)
     - Where
   * - SRAMs unturned side by side, 110 um east of the centre
     - could not place
     - the second pass-through block overlapped an SRAM
   * - the same 170 um east, bus band unchanged
     - 638
     - over the SRAMs, where the band's M4 bits detoured
   * - bus band above the SRAMs, 9.5 um left under the partitions
     - 4,313
     - under the partitions, wiring to their south pins
   * - band's lower part on M6 alone, SRAMs facing a pocket
     - 533
     - M6 over the west SRAM, crossed by the pocket's wires
   * - one SRAM each side of the centre, pins facing it
     - 589
     - strip edges and the top of the strip
   * - reserve 5% on M4 and M6 of the band (region cuts elsewhere)
     - 343
     - top of the strip, west SRAM's column
   * - band's upper part at 20%, top of the strip at 40% density
     - 126
     - west SRAM's column, crossed by logic from the west
   * - SRAMs in the south corners, update port above the bus
     - 225
     - first pass-through column, crossed by the west window's wires
   * - pass-through blocks on the band's upper part only, pair registers in its lower part
     - 116
     - band's upper part
   * - 70% of the lower part's M6 tracks to the bus
     - 133
     - band's upper part
   * - bus band 2 um taller
     - 103
     - band's upper part, logic placed in it
   * - band's upper part at 5% density
     - 72
     - pass-through blocks
   * - M2 reserve 5% in the band's upper part, which holds almost no cells
     - 24
     - inside the pass-through blocks
   * - SRAM origin on the M4 grid
     - 56
     - inside the pass-through blocks
   * - strip's straps 1 um short of the partitions (this run)
     - 50
     - inside the pass-through blocks, one or two tracks an edge

Three steps made it worse and were dropped: pass-through blocks filled to
35% (133 tracks, and 72 where 24 stood), full-height pass-through columns
(211), and 100 in place of 50 congestion iterations changed nothing (24).

With the overflow at one or two tracks an edge, all inside the
pass-through blocks, a trial detailed route at 56 tracks left 177
violations: about 120 at the partitions' edge pins, north and south, where
the strip's M5 straps ended on the partition edge and shut in the pins on
their tracks, and most of the rest in the first pass-through block.
Stopping the strip's straps 1 um short of the partitions (a halo on the
partitions' macro grid) cleared all of them: the committed flow routes
with no violation.

The routing script no longer stops on global overflow. It prints the
overflow, and the route check (``make check-route``) holds the router's
violations at zero.

Figures
-------

Slacks are the flow's, on extracted wires, 5% OCV and the 30/10 ps
uncertainty, against the partition's routed views.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1 (global route)
     - top-route-2
   * - Setup slack at SS (ps)
     - +34.6
     - +15.0
   * - Hold slack at SS / FF (ps)
     - +35.4 / +11.1
     - +29.5 / +7.4
   * - Global-route overflow after repair (tracks)
     - 188
     - 50
   * - Router violations
     - not routed
     - 0
   * - Logic cells, RVT share
     - 42,472, 78.3%
     - 43,915, 72.9%
   * - Placed area (cells, taps, fill, macros and partitions)
     -
     - 97,264 um2, 68% of the die

Flat timing of the routed top over the routed partition (``make
flat-timing``) gives +15.0 ps setup at SS and +0.4 ps hold at FF. The hold
figure is thinner than the flow's +7.4 ps because the port budgets count
from the mean register arrival, which flat timing takes over the
partitions' registers too; the path is the pass-through input
``sym_in_data[998]`` to its first register.

Not checked here
----------------

The top's whole sign-off run follows in its own record. Detailed routing
took 13 s and the GDS merge 72 s on 8 threads.
