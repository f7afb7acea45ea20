Release-style sign-off run with spares and the ECO stage (signoff-2)
====================================================================

``make signoff RECORD=1`` ran once from a fresh clone of commit 9e2d33f with
an empty ``build/`` and an empty HOME, on 15 cores (layout at 8 threads,
sign-off at ``-j 8``). It rebuilt both levels to GDS through the spare
cells and the ``7_eco`` stage, ran ``signoff run`` on the partition and then
on the top, and then the project's own checks on the same layouts. It took
55 min 55 s and at most 14.0 GB. A local CI run of the same commit shared
the machine for its first 33 minutes and passed 18 of 18 steps.

Report lines::

    08:43:49  layout-part   pass    160 s
    08:47:49  layout-top    pass    240 s
    08:47:49  bump-points   pass      0 s
    08:48:15  pictures      pass     26 s
    09:03:30  signoff-part  pass    915 s
    09:35:42  signoff-top   pass   1932 s
    09:36:33  flat-timing   pass     51 s
    09:36:36  scan          pass      3 s
    09:36:36  reset-xcheck  pass      0 s
    09:36:36  ir-sum        pass      0 s
    09:36:50  census        pass     14 s
    09:36:53  floorplan     pass      3 s
    09:36:53  route         pass      0 s
    cpe_part: SIGNOFF PASS
    cpe_top: SIGNOFF PASS
    15 passed, 0 failed

    SIGNOFF PASS cpe_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cpe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    check_ir_sum: PASS 0.418% + 2.389% = 2.807%, at most 3.0%

``lock`` is not applicable in a clone outside the project's working folder,
and ``record`` because the run wrote ``runs/signoff.csv``. A run given both
``--release`` and ``--record`` stops with SIGNOFF ERROR (a release compares
with the record), so the release run must follow as a run of its own; it has
not been run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (221b7b8 layouts)
     - signoff-2 (9e2d33f)
   * - Partition setup / hold, func, SS / FF (ps)
     - +22.2 / +6.3
     - +22.7 / +8.1
   * - Top setup / hold, func, SS / FF (ps)
     - +44.5 / +7.1
     - +50.7 / +8.6
   * - Shift setup at SS, partition / top (ps)
     - +4,584 / +4,211
     - +4,575 / +4,213
   * - Placed cells, partition / top
     - 56,110 / 43,371
     - 57,004 / 44,319 (560 and 434 spares)
   * - RVT share, partition / top
     - 66.0% / 73.7%
     - 74.9% / 72.7%
   * - IR drop, partition / top / sum
     - 0.38% / 2.40% / 2.77%
     - 0.42% / 2.39% / 2.81%
   * - Power, partition / top (mW)
     - 79.8 / 359.9
     - 79.5 / 359.1
   * - Clock skew, partition / top (ps)
     - 13.9 / 19.9
     - 18.7 / 18.1

ECO stage
---------

The partition met every bar at routing, and its ECO copied its input::

    eco: nothing to repair: setup 21.0 ps, hold 8.7 ps over both corners in func, and shift meets its bars

At the top, hold at FF read +1.5 ps after routing, under the top's 5 ps
floor, and the timer found 62 ``scan_en`` slew violators once the case
analysis was lifted (sign-off had failed 33 of them at 329 ps against
320 ps in a trial run). The ECO added 335 cells and routed clean::

    eco: 335 cells added, 0 removed, 0 resized, 0 moved
    [INFO DRT-0199]   Number of violations = 0.
    eco after func ff: setup 258.9 ps, tns 0.0 ps, hold 8.8 ps, hold tns 0.0 ps
    eco after func: 0 slew, 0 capacitance, 0 fanout violators

A forced run (``ECO_HOLD_TARGET_PS=15`` on a copy of the routed partition)
inserted 1,359 hold buffers, rerouted 2,715 nets with 0 violations and
read +16.2 ps of hold at FF. Its DRT-1231 retry path and setup repair have
never run.

Review findings
---------------

1. Tool names outside ``tools/``: fixed. CI calls ``make check-commands``
   and ``make equivalence`` from ``tools/commands.mk`` and
   ``tools/equivalence.mk``, and the Makefile includes only neutral names.
2. CI time: the steps run in three lanes (function checks, the layout and
   its checks); the local run above took 33 minutes on 15 cores while a
   sign-off run shared the machine. The critical path is the top's layout
   checks (about 21 minutes alone). No step was dropped, and the hand-off
   views and the reset-edge selftest were added.
3. AXI at the reset edge: the Interface document, section Resets at the
   ports, states each channel's outcome, ``test=axi`` checks all five, and
   ``make reset-edge-selftest`` sees each check fail when its outcome is
   expected the other way.
4. Write before the core reset: ``test=resets`` reads each register kind
   back after the reset at every offset, with strobes; a copy with three
   expectations changed failed with 13 errors.
5. Top cell count: the Specification, section Measured figures, gives the
   breakdown by role from ``runs/census.txt``.
6. Scan chains: each chain's length is compared with scan insertion's count
   and each scan flop's clock is traced to its chain's port, each seen to
   fail on its bad case (``make scan-sim-selftest``).

Not run: the release run (``--release``), ``make handoff`` on this build
(CI's run of the same commit built and read back all 24 views), and the
hand-off selftest on damaged views outside its first trial.
