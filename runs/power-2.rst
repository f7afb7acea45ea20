Trial of the grade's clock gates on one partition (power-2)
============================================================

This record covers the first build of the 1100 MHz grade's RTL with its
clock gates (``CPE_GATED_CLOCKS``), on the partition alone, through
synthesis, placement, the clock tree, routing and the ECO stage, and
sign-off's ``power`` check with its own output folder. The RTL is that of
commit 9b15bfa. The partition's layout did not change after it: the release
run rebuilt the same routed DEF (``runs/release-1.4.rst``).

The trial built the SRAM gates and the running-sum gates together, not the
SRAM gates alone, since both were in the RTL by the time the partition was
laid out. The breakdown below separates their savings.

Power
-----

``signoff run signoff/cpe_part_1100.toml --only power --out
build/signoff/trial-part`` read 62.712 mW, against release 1.2's 83.648 mW
and the estimate of 63.2 mW (83.65 less 18.2 for the SRAMs and 2.3 for the
sums). The goal is 70.0 mW. The figure fell by 20.94 mW, about the 20.5 mW
estimated, so the top was built next.

``scripts/power_breakdown.py`` on the same run, against release 1.2
(``runs/breakdown-1.2``), by class:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.2
     - Trial
     - Change
   * - SRAMs, Liberty
     - 24.968
     - 6.687
     - -18.281
   * - Sequential
     - 15.364
     - 13.228
     - -2.136
   * - Clock network
     - 4.422
     - 3.671
     - -0.751
   * - Combinational
     - 13.693
     - 13.926
     - +0.233
   * - SRAMs, assumed
     - 25.200
     - 25.200
     - 0
   * - Total
     - 83.648
     - 62.712
     - -20.936

By function, the SRAMs fell by 18.27 mW (estimate 18.2), the lane history,
which holds the window sums M(s), by 1.55 mW and the running sums by
0.33 mW (1.88 mW against the estimate of 2.3), and the clock tree by
0.78 mW, since the sums' 2,128 registers and the eight SRAMs now hang
behind 32 new gates instead of on the tree's leaves. The combinational logic rose by 0.23 mW with the gates'
enables, and the functional enables that stay behind each gate.

The gates' shares of open cycles on the workload, from sign-off's activity
(``scripts/gate_activity.py``): the SRAM gates 23.1%, the group gates of the
window sums 5.9%, the regression sums' gates 49.1%.

Timing and layout
-----------------

The flow's own figures after routing were +4.5 ps setup at SS and +9.1 ps
hold at FF (release 1.2: -0.3 and +8.8 ps at the same stage). The
clock-tree stage hung each of the eight SRAM gates on the branch of the
nearest register leaf with a leaf buffer to its macro. A whole sign-off run
on the same layout (``--out build/signoff/t1-part-full``) passed 27 checks.
It failed only ``goals``, on the pending row of the old goal, which now
passes, and ``record``, whose figures the grade's record run then renewed.
Sign-off read +4.5 ps setup (the ``coef_valid`` input into the coefficient
clock gate, +3.0 ps in release 1.2), +8.9 ps hold at FF and 0.470% static
drop.

The partition's register insertion stayed within 0.2 ps of release 1.2's,
but the insertion that its routed view carries rose by 13.5 ps with the new
gates, and the top's tree, which follows the view, then clocked the top's
registers 16.7 ps after the partitions'. Flat timing failed hold by 7.2 ps
at SS and 4.7 ps at FF on a ``scan_in`` path. The top's ECO stage now adds a
matching buffer at each partition's clock pin (``runs/release-1.4.rst``).
