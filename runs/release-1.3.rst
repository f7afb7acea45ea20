Release 1.3 (tag v1.3, commit ab8909e)
======================================

.. image:: release-1.2-top.png

Release 1.3 is the 1100 MHz grade with its power recovery worked through
and recorded (``runs/power-1.rst``). The power-priced layouts saved 0.74 mW
a partition and 3.30 mW for the block at sign-off, but broke the
partition's static drop, and the wider M5 straps that mended it broke the
deck's M4.W.3, so release 1.3 keeps release 1.2's layouts. The power goals
(80.7 mW a partition, 364.5 mW for the block) are not met, and the release
is not signed off at them: ``signoff/pending`` lists them with their cause.
The picture is release 1.2's routed top, which this run rebuilt byte for
byte.

``make signoff-1100 RELEASE=1`` ran once from a fresh clone of commit
ab8909e, the commit tagged ``v1.3``, with an empty ``build/`` and an empty
HOME, layout at 8 threads and sign-off at ``-j 8``. It took 38 min 24 s and
ended with exit status 2. CI ran at the same time on the same machine, and
the kernel ended the top's sign-off run for lack of memory after 865 s
(``Out of memory: Killed process 1083 (python3)``). The top's sign-off then
ran again alone on the same build with ``--release`` (below).

Report lines
------------

``make signoff-1100 RELEASE=1``::

    signoff-1100: commit ab8909e, flags '--release'
    09:35:43  commands      pass      0 s
    09:35:54  kit           pass     11 s
    09:35:54  sources       pass      0 s
    09:38:39  layout-part   pass    165 s
    09:41:28  layout-top    pass    169 s
    09:41:28  bump-points   pass      0 s
    09:42:00  pictures      pass     32 s
    09:56:54  signoff-part  FAIL    894 s, exit 1, see build/g1100/release/signoff-part.log
    10:11:19  signoff-top   FAIL    865 s, exit 1, see build/g1100/release/signoff-top.log
    10:12:28  flat-timing   pass     69 s
    10:12:31  scan          pass      3 s
    10:12:32  reset-xcheck  pass      1 s
    10:12:32  ir-sum        FAIL (not run, signoff-top did not pass)
    10:12:48  census        pass     16 s
    10:12:51  floorplan     pass      3 s
    10:12:52  route         pass      1 s
    10:14:03  power-reports pass     71 s
    10:14:07  clock-insertion pass      4 s
    10:14:07  power-breakdown FAIL (not run, signoff-top did not pass)
    15 passed, 4 failed

Both routed DEFs equal release 1.2's (``runs/release-1.2.sha256``)::

    build/g1100/cpe_part/8_finish.def: OK
    build/g1100/cpe_top/8_finish.def: OK

The partition's verdict, with only its power goal failing::

    FAIL  goals        1 of 2 items passed, 0 s
            fail power_mw: 83.648 (at most 80.7)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL cpe_part_1100 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The top's sign-off, run again alone with ``--release`` on the same build
(35 min 8 s), failed only on the power goal and on ``levels``, which reads
the partition's run as failed for its goal::

    PASS  ir           2 of 2 items passed, 1832 s
    PASS  drc          3 of 3 items passed, 1790 s
    PASS  routing      6 of 6 items passed, 2108 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail cpe_part: build/signoff/cpe_part_1100/report.json says FAIL
    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 377.48 (at most 364.5)
    SIGNOFF FAIL cpe_top_1100 (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

The two steps that wait for the top's PASS were then run by hand on the
same reports::

    check_ir_sum: PASS 0.464% + 2.351% = 2.815%, at most 3.0%
    power_breakdown: PASS, 83.648 mW against sign-off's 83.648 mW
    power_breakdown: PASS, 377.476 mW against sign-off's 377.476 mW

Figures
-------

Every figure is release 1.2's, since the layouts are the same: partition
setup +3.0 ps and hold +8.4 ps, top setup +32.1 ps and hold +5.5 ps, flat
timing +3.9 ps and +6.7 ps, static drop 0.464% and 2.351%, RVT 64.6% and
71.5%, power 83.65 mW a partition and 377.5 mW for the block, of which the
top's own instances draw 36.58 mW.

.. list-table:: Power, release 1.2 and 1.3 against the power-priced build
   :header-rows: 1

   * - Figure (mW)
     - Release 1.2 and 1.3
     - Power-priced build (not released)
     - Goal
   * - Partition
     - 83.65
     - 82.91
     - 80.7
   * - Top's own instances
     - 36.58
     - 36.23
     - 35.4
   * - Block
     - 377.48
     - 374.18
     - 364.5

The breakdown's three largest savings in the power-priced partition were
the hold and repair buffers (-0.40 mW), the clock tree (-0.22 mW) and the
lanes' CORDIC (-0.18 mW) (Specification, section Power of the 1100 MHz
grade).

Worst paths, unchanged from release 1.2: the partition's ``coef_valid``
input into the coefficient clock gate (+3.0 ps), the top's solve multiply
(+32.1 ps), the partitions' minimum period at the top (+3.9 ps) and the flat
CORDIC path (+3.9 ps). Hold is thinnest at FF: +8.4 ps in the partition,
+5.5 ps at the top on a pass-through scan input, +6.7 ps flat.

Power that only the RTL can recover
-----------------------------------

Estimates from the breakdown and the workload's activity; no RTL was
changed.

.. list-table::
   :header-rows: 1

   * - Change in the RTL
     - Estimated saving
   * - Clock each history SRAM only in the cycles that access it (23% of
       the workload's cycles); the models charge their clock energy at
       every edge
     - about 18 mW a partition, 73 mW for the block
   * - Hold the top's solve products and partial sums while no block ends;
       their registers take a new value once a block and are clocked every
       cycle
     - up to 2.8 mW at the top
   * - Gate the lanes' running sums and the reduction's registers on their
       valid, which the workload asserts in 6% of the cycles at the
       reduction
     - about 0.5 mW a partition
   * - Encode the pass-through's 1,024 bits so that fewer toggle
     - up to a third of its 19.5 mW, for random symbols

Global route of the top
-----------------------

Release 1.2's top, which this release keeps, reaches detailed routing with
35 tracks of overflow on 33 horizontal gcell edges, in the pass-through's two
register clusters in the strip, and the router clears them (0 violations).
Why they stay is in ``runs/power-1.rst``, section Global route of the top,
with the congestion maps.

Hand-off views
--------------

``make handoff-1100`` ran on the run's build in 8 min 7 s and read back 24
views with 0 failures, and 0 unconstrained endpoints in both modes at both
levels::

    handoff: PASS, 24 views, 0 failures

The partition's timing model lies within 0.5 ps of its routed timing at SS
and FF (largest difference on the ``corr_`` clock-to-output at SS).

CI
--

CI (``.ci/run``) ran from a fresh clone of commit ab8909e with an empty
HOME, beside the release run, and passed 33 of 33 steps in 31 min 24 s. The
longest steps were the grade's partition layout checks (1,321 s), the
grade's top timing checks (1,315 s), the release 1.1 bench (882 s) and the
grade's top layout checks (820 s). The new step ``power-1100`` (the power
reports, their selftest and the clock insertion check) took 73 s.

What was not run
----------------

The power goals were not met, so neither level is signed off under
``--release``. ``make signoff`` and ``make signoff-eco1`` were not run; CI
rebuilt the released 1050 MHz layouts and matched release 1.0's and 1.1's
SHA-256.
