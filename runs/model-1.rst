Partition timing model against its routed timing (model-1)
===========================================================

This record covers the 0.6 ps by which release 1.4's partition model read
the ``corr_`` clock-to-output at SS later than the routed netlist, against
the 0.5 ps asked (``runs/release-1.4.rst``, section Hand-off views). The
partition was rebuilt at commit a104ce4 with ``make GRADE=1100 finish-part
routed-views-part PLACE_THREADS=8``, and its ``8_finish.def`` has release
1.4's SHA-256 (2ddd5947...). ``make GRADE=1100 handoff-compare`` then gave
the release's figures again. The top was not built.

Cause
-----

The worst ``corr_`` output is ``corr_data[21]``, launched by
``g_lane[1].u_lane.correction[5]`` on the ungated leaf
``clkbuf_leaf_39_clk``. With the comparison's settings (no driver, 4 fF,
5% derates) the three timers read it as follows::

    model (view)              430.587 ps   at 4.288 fF (4 fF and the pin's own 0.288 fF)
    router, own extraction    430.049 ps
    router, delivered SPEF    430.049 ps
    sign-off-style (SPEF)     429.964 ps   the comparison's routed side

Without derates, the view's late rising table reads 398.04 ps at its first
point (clock slew 0, 0.288 fF), where the router times the path at
397.377 ps. The view lies 0.658 to 0.669 ps above the router at every point
of that table, at every clock slew and every load, so the offset is a
constant lift of the table. That table keeps the clock slews 0, 20, 80, 160
and 299 ps and the loads 0.288, 2.88, 11.52, 46.08 and 92.16 fF, while the
view's other tables also use 40 ps, 1.44 fF and 5.76 fF. Timed at every
point of the full grid, the kept points alone would read 0.665 ps short of
the routed timing at 40 ps and 5.76 fF, mostly because the clock tree's
delay bends with the input slew (397.38, 402.39, 405.79 and 411.41 ps at 0,
20, 40 and 80 ps). The lifted view reads 0.001 ps under the routed timing
there. The router's model writer thus drops index points and raises each
late table by its largest shortfall between the points it keeps.

Every late clock-to-output table of the view is raised so: by 0.10 to
0.66 ps at SS, 0.05 to 0.30 ps at TT and 0.12 to 0.25 ps at FF. Early
tables are not raised, and most of their points lie within 0.02 ps of the
grid. The comparison's 0.623 ps is the lift with the 5% derate (0.696 ps),
less 0.158 ps that the table's straight line from 2.88 to 11.52 fF takes
off at 4.288 fF, plus the 0.085 ps by which the router times the path later
than sign-off-style timing.

Release 1.2's routed partition, rebuilt from the tag ``v1.3`` (DEF SHA-256
e492c418..., as ``runs/release-1.2.sha256``), shows the same lifts, up to
0.727 ps on ``corr_data[63]``. Its comparison gave 0.5 ps (``corr_``
maximum at SS, 439.2 ps against 438.7 ps), just inside the ask.

What else was tried
-------------------

Each trial wrote the SS view again in a session of its own and compared its
``corr_data[21]`` table with the router's timing of the same path:

- Corners and parasitics: the views are written one corner a session, and
  the router times the path the same with its own extraction and with the
  delivered SPEF (430.049 ps). The SPEF has no coupling capacitance.
- Clock port and input slew: the view's clock has no driver, and the lift
  is the same at clock slews 0, 20, 80 and 160 ps (0.663, 0.663, 0.660 and
  0.665 ps).
- Output load, derates, uncertainty and the ``scan_en`` case value: set to
  0 or removed before writing, each left the table unchanged.
- Clock gates: the path's register is on the ungated tree, and with every
  ``ICGx1`` cell disabled the 264 ``corr_`` tables came out the same.
- Rounding: the view is written to 0.01 ps.
- Interpolation at the comparison's load: it lowers the figure by 0.16 ps,
  so it hides part of the lift rather than causing it.

Fix
---

The hand-off's partition views are now the routed views with every
clock-to-output table timed again on the routed layout at each clock slew
and load that the view uses anywhere (``flow/cpe_part/view_tables.tcl``,
``scripts/view_tables.py``, commits fe5e19f, e27a264 and 0551874). The
check in the script refuses a grid that lies above one of the view's late
points or below an early one by more than 0.2 ps, which a grid timed with
other derates or another corner does (``make check-selftest`` holds a bad
case). The routed views that the top's layout reads are unchanged, so every
layout stays byte for byte.

``make GRADE=1100 handoff-compare`` at commit 0551874, from an empty
hand-off folder, refilled 1,012 tables of 253 outputs a corner and printed::

    view_tables: late rise: largest shift -0.669 ps (corr_data[21])
    view_tables: late fall: largest shift -0.405 ps (scan_out[6])
    view_tables: early rise: largest shift +0.097 ps (scan_out[3])

.. list-table::
   :header-rows: 1

   * - Arc (ps, view against routed)
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``corr`` clock-to-output max
     - 430.6 / 430.0, +0.6
     - 430.0 / 430.0, +0.0
     - 228.3 / 228.2, +0.1
     - 228.2 / 228.2, +0.0
   * - ``sum`` clock-to-output max
     - 382.4 / 382.2, +0.2
     - 382.2 / 382.2, +0.0
     - 210.9 / 210.7, +0.2
     - 210.7 / 210.7, +0.0
   * - ``scan`` clock-to-output max
     - 398.6 / 398.4, +0.2
     - 398.3 / 398.4, -0.1
     - 214.6 / 214.4, +0.2
     - 214.3 / 214.4, -0.1
   * - Largest difference over all groups
     - 0.6
     - 0.1
     - 0.2
     - 0.1

The inputs' setup and hold figures did not change, and the minimum
clock-to-output figures lie within 0.1 ps (0.2 ps before). With the refilled
view, ``corr_data[21]`` reads 430.029 ps against the routed 429.964 ps.

Without the lift, a late table can read a little early between its points.
At a clock slew of 30 ps and 3 fF on every output at SS, with the
comparison's other settings, the refilled view lies -0.13 to +0.07 ps from
the sign-off-style timing of each output, and the written view -0.01 to
+0.52 ps. The earliest figures are the same for both (-0.22 to 0 ps).

The same target at commit 0551874 on the 1050 MHz grade's rebuilt partition
(``make handoff-compare`` from an empty hand-off folder, DEF SHA-256
ed9501fa..., release 1.0's) gave a largest difference of 0.1 ps. The
written views gave 0.3 ps on the same build, as in release 1.0's record.
This commit's scripts, run by hand on release 1.2's rebuilt partition, gave
0.1 ps against 0.5 ps.

What was not run
----------------

The hand-off read-back (``make handoff-1100``, ``make handoff``) was not run,
since it needs the tops. The refilled views of all three corners were read
by OpenROAD and sta, and the comparison read the SS and FF views. The top's
own model still reads the partition's views as written, so its figures
carry the lifts. Neither sign-off nor CI was run.
