Release 1.4 (tag v1.4, commit 337c6ca)
======================================

.. image:: release-1.4-part.png

Release 1.4 is the 1100 MHz grade with clock gates in its RTL
(``CPE_GATED_CLOCKS``, defined by ``flow/grade_1100.mk``): each of the 34
SRAMs is clocked through a gate inside its wrapper, opened by its ``ce``;
the window sums M(s) through one gate per group, the regression sums
through one per polarization, and the top's solve through one per register
stage. The function at every port is release 1.1's, cycle for cycle, and the
outline, pins, partition sites, channels, timing bars and port budgets are
release 1.2's. The picture is the routed partition.

``make signoff-1100 RELEASE=1`` ran once from a fresh clone of commit
337c6ca, the commit tagged ``v1.4``, with an empty ``build/`` and an empty
HOME, layout at 8 threads and sign-off at ``-j 8``, alone on the machine.
Both levels gave SIGNOFF PASS with the new power goals met, and every own
check passed on the same layouts. The layouts equal those of the grade's
record run at commit ef7ceab, which wrote ``runs/signoff.csv``, byte for
byte (``runs/release-1.4.sha256``). The two synthesis netlists' sums in
that file were added later from a rebuild of the tag (``runs/l2-1.rst``),
so that CI holds the grade's synthesis to the release as well.

It took 68 min 19 s and ended with exit status 0.

Report lines
------------

``make signoff-1100 RELEASE=1``::

    signoff-1100: commit 337c6ca, flags '--release'
    18:19:00  commands      pass      0 s
    18:19:11  kit           pass     11 s
    18:19:12  sources       pass      1 s
    18:22:20  layout-part   pass    188 s
    18:25:42  layout-top    pass    202 s
    18:25:42  bump-points   pass      0 s
    18:26:14  pictures      pass     32 s
    18:44:00  signoff-part  pass   1066 s
    19:24:00  signoff-top   pass   2400 s
    19:25:05  flat-timing   pass     65 s
    19:25:10  scan          pass      5 s
    19:25:10  reset-xcheck  pass      0 s
    19:25:11  ir-sum        pass      1 s
    19:25:30  census        pass     19 s
    19:25:35  floorplan     pass      5 s
    19:25:36  route         pass      1 s
    19:26:45  power-reports pass     69 s
    19:26:49  clock-insertion pass      4 s
    19:27:19  power-breakdown pass     30 s
    19 passed, 0 failed

The verdicts::

    SIGNOFF PASS cpe_part_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpe_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on the same layouts::

    check_ir_sum: PASS 0.470% + 1.763% = 2.233%, at most 3.0%
    check_clock_insertion: partition registers at 411.6 ps through the top, top registers at 410.8 ps, +0.8 ps apart
    check_clock_insertion: PASS the partition's insertion moved by up to 17.4 ps, and the top's tree meets it within 5 ps
    power_breakdown: the top's own instances draw 27.901 mW, within 31.1 mW
    scan-sim cpe_top: PASS 41 chains: 32 through partition of 1131, 8 clk of 785 to 786, 1 axi_clk of 423
    census: cpe_top assembled PASS, no SLVT, RVT 67.3%, every instance classified

``signoff/pending`` was empty. The record check compared the run's figures
with ``runs/signoff.csv`` from the grade's record run at commit ef7ceab
(``make signoff-1100 RECORD=1`` from a fresh clone, 18 of 19 steps passed:
the census then failed on the four partition clock-match buffers, which it
did not yet class, and commit 337c6ca adds them to the clock tree).

Power
-----

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1

   * - Figure
     - Release 1.2 and 1.3
     - Release 1.4
     - Goal
   * - Partition
     - 83.65
     - 62.71
     - 70.0
   * - Top's own instances (with its two SRAM models)
     - 36.58
     - 27.90
     - 31.1 (the project's breakdown)
   * - Block, with 3.15 mW assumed for each SRAM
     - 377.48
     - 285.05
     - 317.4

Each mean against its estimate, from ``runs/breakdown-1.4`` against
``runs/breakdown-1.2``:

.. list-table::
   :header-rows: 1

   * - Mean
     - Estimate (mW)
     - Saving (mW)
   * - SRAM gates, each partition
     - 18.2
     - 18.27
   * - Window and regression sums, each partition
     - 2.3
     - 1.88 (lane history 1.55, running sums 0.33)
   * - Clock tree with fewer leaves, each partition
     - not estimated
     - 0.78
   * - SRAM gates, top
     - 5.55
     - 5.61
   * - Solve gates, top
     - 2.61
     - 2.49
   * - Clock tree, top
     - not estimated
     - 0.94
   * - Hold and repair buffers, top
     - not estimated
     - -0.51

By class the partition's SRAM models fell from 24.97 to 6.69 mW, its
registers from 15.36 to 13.23 mW and its clock network from 4.42 to
3.67 mW, while its combinational logic rose by 0.23 mW. On the workload the
SRAM gates open in 23.1% of the cycles, the window-sum gates in 5.9%, the
regression-sum gates in 49.1%, the solve's gates in 6.1% and the top's SRAM
gates in 5.3% (``scripts/gate_activity.py`` on sign-off's activity).

Timing
------

Worst paths before (release 1.2) and after, sign-off's at SS (setup) and FF
(hold):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2
     - Release 1.4
   * - Partition setup, ``coef_valid`` into the coefficient clock gate
     - +3.0 ps
     - +4.5 ps
   * - Partition hold
     - +8.4 ps
     - +8.9 ps
   * - Top setup, the solve's multiply (``u_mult_c2`` partial to product)
     - +32.1 ps
     - +24.0 ps
   * - Top hold, a pass-through scan-chain link (scan input in release 1.2)
     - +5.5 ps
     - +7.8 ps
   * - Partitions' minimum period at the top
     - +3.9 ps
     - +10.4 ps
   * - Flat setup, flat hold at SS and at FF
     - +3.9 ps, +6.7 ps (FF)
     - +10.4 ps, +5.3 ps and +2.3 ps
   * - Scan shift, partition and top
     - +4,598 ps, +4,295 ps
     - +4,599 ps, +4,232 ps

The coefficient clock gate's clock pin now arrives at 112.3 ps against
108.1 ps, and the path into it was re-timed against the new tree: +4.5 ps.
The partition's register insertion is 215.4 ps against 215.2 ps, but the
insertion that its view carries rose by 13.5 ps with the new gates, and the
top's tree, which follows the view, first clocked the top's registers
16.7 ps after the partitions'. Flat hold then failed by 7.2 ps at SS and
4.7 ps at FF on a ``scan_in`` path. The top's ECO stage now puts one BUFx12f
at each partition's clock pin, on the routed and extracted top, and the
partitions' registers come 0.8 ps after the top's (``runs/clock-1.4.txt``);
flat hold is +5.3 and +2.3 ps. A BUFx4f there added 29.6 ps and put the
partitions 12.9 ps behind. The ``gates`` line of the clock check moved by
17.4 ps because it now averages 36 gates, 32 of them new, against 4.

Every port budget is met (sign-off ``slack`` and ``constrained``, 0
unconstrained endpoints in both modes at both levels). Both trees are LVT,
with the 8 and 2 SRAM leaf buffers and the 4 clock-match buffers, and
there is no SLVT. The clock gates themselves are the wrapper's RVT ICGx1, as
the gates of release 1.2 were; sign-off's setup and hold at SS and FF pass
at every SRAM pin behind them. RVT is 66.3% in the partition, 72.5% at the top and 67.3%
assembled (``runs/census-1100.txt``). The static drop is 0.470% in the
partition and 1.763% at the top.

Function
--------

The locked bench passed at RTL and on both routed netlists from three
random starts and from all ones (sign-off ``bench`` and ``gatesim`` at both
levels), with the fast loop at 31 cycles. Coverage: lines 100% at both
levels, branches 97.2% in the partition and 98.6% at the top. The three
branches not reached are the ``else`` arms of the functional enables that
stay behind the new sum and group gates: the gate gives those registers an
edge only when the enable is high. Mutants: the partition caught 28 of 30
and 19 of 20, the top 30 of 30 and 20 of 20. A mutant holding a group gate
shut (write enable stuck at 0 at its gate) was caught by the ``framing``
case; one holding it open was proved to change no output. The partition's
survivor 7 inverts the clock at one regression-sum gate, which moves the
sums' loads half a cycle early; zero-delay simulation cannot see that, and
the locked bench cannot change, so it stays listed. The four-state reset
check found no unknown control output and the scan shift passed through all
41 chains.

Equivalence
-----------

Sign-off's ``equiv`` check proved each routed netlist against the changed
RTL. ``make GRADE=1100 equivalence-rtl`` compares the changed RTL with
release 1.2's (commit a1dab47) with the SRAM wrapper as a box on both sides
and its new ``scan_en`` tied to 0:

- ``cpe_part``: equivalent, in 31 to 35 s, with the sum gates read as
  enables (``clock_gates: as_enables`` in the tool's verdict line).
- ``cpe_top``: no answer (exit 2) after 511 s. The tool named the solve's
  three gates and found no relation between the registers: the gated solve
  holds its products and results between blocks where release 1.2 reloads
  them every cycle, while the outputs agree. With the solve's stages put back
  on the free clock in a scratch copy, the top proved in 4 s. The locked
  bench at RTL and on the routed netlists is the evidence for the solve
  gates.
- The selftest holds the Y-sum gate of one lane shut and comes out not
  equivalent (exit 1, ``sum_y0[0]``).

The SRAM wrappers' gates lie inside the box. Both the kit's fakeram model
and the project's simulation model write nothing at an edge with ``ce`` low
and make ``rd_out`` unknown after it, so no consumer may read it then, and a
gated macro that holds its last read gives one of the values the model
allows.

Global route of the top
-----------------------

The top reaches detailed routing with 8 tracks of overflow on 8 horizontal
gcell edges (15 before the global route's repair), against 35 in release
1.2, at the east edges of the pass-through's stage blocks
(``runs/route-1.4/blocks_congestion.rpt``). Detailed routing starts with
them and ends with 0 violations. Columns over the whole bus band, with the repeaters between
them raised into the band's upper part, left 6 edges
(``runs/route-1.4/columns_congestion.rpt``), above the west SRAM and at the
band's centre, with 1.9 ps less hold at FF before the ECO. Every bit crosses
both stages, where the registers' pins take tracks, and the band's upper
part has too few horizontal tracks for 1,024 bits with them. The columns
stay an option of the grade's settings (``PASS_COLUMNS``), off.

Hand-off views
--------------

``make handoff-1100`` ran on the run's build in about 17 minutes and read
back 24 views with 0 failures, and 0 unconstrained endpoints in both modes
at both levels::

    handoff: PASS, 24 views, 0 failures

The partition's timing model lies within 0.6 ps of its routed timing, not
within the 0.5 ps asked: the ``corr_`` clock-to-output at SS reads 430.6 ps
in the view against 430.0 ps routed. Every other figure is within 0.2 ps.
The view is written by the same script as in release 1.2, whose largest
difference was under 0.5 ps; the cause of the extra 0.1 ps was not found.

CI
--

CI (``.ci/run``) ran alone from a fresh clone of commit 41b4632, which
differs from 337c6ca in records and documents, with an empty HOME, and took
27 min 29 s. 35 of its 36 steps passed. The routed DEFs of the 1050 MHz
grade matched release 1.0's and 1.1's SHA-256. ``scan-1100`` failed in
``scan-sim-selftest``: its bad placement log for the top's count case held
the 1050 MHz grade's chain lengths (785 flops in chains 33 and 37), and the
grade's gated top has 786 there, so the check refused the case for another
reason than the one expected. Commit 7f04d7f gives the grade its own bad log
(``tests/cases/scan_place_top_bad_1100.log``), and the selftest then passed.
The longest steps were the grade's top timing checks (1,205 s), the grade's
partition layout checks (1,035 s), the release 1.1 bench (745 s) and the
grade's top layout checks (654 s). The new steps took 92 s (``function-1100``),
1 s (``reset-xcheck-1100``) and 201 s (``equivalence-rtl-1100``).

What was not run
----------------

``make signoff`` and ``make signoff-eco1`` were not run; CI rebuilt the
released 1050 MHz layouts and matched their SHA-256. The top's RTL-to-RTL
comparison is not in CI, since it gives no answer.
