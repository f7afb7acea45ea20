Top clock tree and global routing (top-route-1)
===============================================

.. image:: top-route-1.png

This run takes the top from its placed database (``5_vt``, rebuilt at
commit 9ce025f with the figures of top-place-6: 34,934 logic cells, 82.7%
RVT, 139 tracks of overflow) through the clock tree, setup and hold repair
at SS and FF, and global routing. The partition was built in the same
folder up to its routed views, and the top's stages after placement read
those views at SS and FF. The commands were::

    make BUILD=build/toproute finish-part routed-views-part place-top
    make BUILD=build/toproute cts-top route-top

The scripts are those of commit 29bf264. ``route-top`` stops on purpose
before detailed routing, because global routing keeps overflow, so the run
ends with ``7_global`` and no ``7_route``.

Clock tree
----------

The partitions' clock pins stay on the clk tree, and the tree builder
delays the top's registers by the insertion delay of the routed view
(181.5 ps at SS and 111.8 ps at FF for the sharpest edge). The tree
reached the partition pins at about 152 ps and the top's registers at a
mean of 345.9 ps at SS. The two SRAMs of the slow loop hang on leaf buffers
of their own, 8.6 and 17.7 um from the nearest leaf of their registers.

The axi_clk tree has a root of its own, so the builder cannot balance it
with clk. It came out at 105.8 ps, 240 ps ahead of clk, and the script
then put 15 BUFx4f cells in at the axi_clk port, one at a time, until the
mean arrival reached 349.9 ps. A first try on a copy of the same placed
top without this chain needed 2,313 hold buffers, where this run needed
908.

Figures
-------

Slacks are the flow's own, on placement estimates after the tree and on
global routes after that, with 5% OCV and the 30/10 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree, before repair
     - Tree, repaired
     - Global route
     - Global route, repaired
   * - Setup slack at SS (ps)
     - +19.5
     - +28.5
     - +16.8
     - +34.6
   * - Hold slack at SS (ps)
     - -44.0
     - +14.8
     - +14.4
     - +35.4
   * - Setup slack at FF (ps)
     - +227.5
     - +227.5
     - +244.2
     - +235.7
   * - Hold slack at FF (ps)
     - -37.1
     - +8.4
     - -4.5
     - +11.1
   * - Overflow (tracks)
     -
     -
     - 259
     - 188
   * - Logic cells, RVT share
     -
     - 36,192, 84.4%
     -
     - 42,472, 78.3%

The total negative slack is 0 at every step. The clock tree and its repair
took 29 s and the routing script 8 s on this machine with 8 threads.

Congestion
----------

Every overflowing edge lies on a horizontal layer (M2, M4 and M6) in the
top strip, between y = 19 and 88 um, and every one still has free tracks
beyond the 25% reserve::

    [INFO GRT-9010] 184 gcell edges exceed the adjusted capacity by 188 tracks; all have free tracks.

The largest groups are around x = 324 to 378 um, beside the SRAMs, and
around x = 216 um. The vertical layers carry 1 to 6% of their tracks.

Repair on the global routes added 5,220 buffers and resized 3,791 cells,
because the repair asks sharper edges on 5,282 nets into or over the
partitions. It also added 1,334 hold buffers. Overflow still fell from 259
to 188 tracks, so these cells are not its cause, but they cost 6,280 cells.

A side run on the same ``6_cts`` with the reserve cut to 15% on M3 to M7
(M2 kept at 25%) left 84 tracks (31 on M2, 38 on M4, 46 on M6 before
repair), with SS setup +23.5 ps and FF hold +11.2 ps. The reserve alone
does not clear the overflow, so the committed script keeps the 25% of
placement, and the strip's placement is what must change.

Detailed routing
----------------

A first version of the routing script went on to detailed routing with the
overflow, because the global router ends without an error while edges stay
over their adjusted capacity. The router stopped before routing::

    [ERROR DRT-0073] No access point for u_slow_loop.u_window_x.u_macro/rd_out[0] (fakeram_256x64). 278 pins have none

Every pin of both top SRAMs was refused. The floorplan turns them R270 so
that their M4 pins face north on M5 tracks, while the router looks for
each pin on a track of its own layer (M4). That is the likely cause, but it
was not checked further. The routing script now reads the congestion report and
stops before detailed routing while any track is over.

Open
----

* Global-route overflow of 188 tracks in the top strip.
* Pin access to the two top SRAMs in their R270 orientation.
* Detailed routing, antenna repair on routed wires, extraction, fill, GDS
  and every sign-off check of the top were not run. Clock skew and slew
  were not checked against sign-off's limits.
* The top's database holds the placed partition's abstract from
  ``3_pdn``. Only the timing views are the routed ones.
