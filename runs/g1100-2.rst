Top grid of the 1100 MHz grade (g1100-2)
=========================================

This run answers finding G1 of the Design Review: at the grade's current,
the top's static IR drop on the 1050 MHz grade's grid was expected at about
2.51% against the 2.5% share. The grade's routed top of g1100-1 and two
variants of its grid were each judged by sign-off's ``power`` and ``ir``
checks (``signoff run signoff/cpe_top_1100.toml --only power,ir``), after
a whole sign-off run of the grade's partition (SIGNOFF PASS, 83.65 mW),
whose power each ``cpe_part`` instance counts with. The variants were built
from the files of commit ea602f3 with the grid settings in the environment,
into build folders of their own, from the grid stage on.

Cause
-----

The worst point is on VSS at ``u_part1``'s supply pins (202.8, 178.0), as in
release 1.0 (2.3956% there at 1.05 GHz). The partitions draw their current
through the top's M8/M9 mesh and the M7 straps that pick up their M6 straps,
so the mesh's width and the distance to the nearest bump set the drop. A
partial run without the partition's sign-off report read 1.82% at an SRAM of
the slow loop, because it counted the partitions by their Liberty power
alone; that figure was not used.

Fix
---

The M8 and M9 straps were widened from 1.6 um to 2.0 um, the layers' widest,
at the same 8.64 um pitch (spacing 2.32 um), and each partition got bump
columns at its sixths instead of its quarters (five columns instead of
three, about 21 um apart, with the columns over the seams kept). Bumps still
alternate VDD and VSS every 17.28 um along a column. The settings are in
``flow/grade_1100.mk`` (``TOP_MESH_WIDTH``, ``TOP_MESH_SPACING``,
``TOP_BUMP_SHARES``); the 1050 MHz grade keeps its grid, and its routed top
rebuilt byte for byte with the new script.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed points VDD, VSS
     - Drop VDD
     - Drop VSS
     - Top power (mW)
   * - 1050 MHz grade's (g1100-1)
     - 1,917, 1,827
     - 2.373%
     - 2.512% (fail)
     - 378.0
   * - M8/M9 at 2.0 um
     - 1,917, 1,827
     - 2.287%
     - 2.417%
     - 377.5
   * - M8/M9 at 2.0 um, five columns a partition
     - 2,973, 2,772
     - 2.263%
     - 2.351%
     - 377.5

The last grid is the grade's. With the partition's 0.464% the summed drop
is 2.815% on VSS, within the 3% per rail. The placement and the timing of
the top moved a little with the wider straps: the flow read +24.9 ps setup
and +8.0 ps hold after the ECO stage (g1100-1: +23.7 and +7.5). The bumps
are sign-off's source points only, so the last two grids have the same DEF.

Not done: a denser M7 pick-up over the partitions, which would take signal
tracks from the top's M7.

Whole sign-off run of the top
-----------------------------

A whole run of ``signoff/cpe_top_1100.toml`` with ``--record`` on this
layout passed 28 checks and failed ``levels``: "cpe_part: no run of its own
has judged this GDS". The grade's settings had changed between the
partition's sign-off run and this one, which rebuilt the partition from its
kit on. Its DEF came out the same (SHA-256 e492c418...), but the GDS was
written again with other bytes, so the top counted the partitions without
their own run's power and read 1.33% and 42.9 mW. Those figures were not
kept. The partition was signed off again on its new GDS (SIGNOFF PASS), and
the top's figures were recorded from a run of its checks that carry them
(bench, size, routing, power, ir, slack, constrained, exceptions, goals and
levels). The release run builds each GDS once, before either level is
signed off. The whole run's other figures were setup +32.1 ps at SS, hold
+5.5 ps at FF (``u_pass_through.stage1_data[532]`` to ``stage1_data[370]``
through a scan input), scan shift +4,295 ps and 0 router violations.
