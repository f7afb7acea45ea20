Two-lane derivative, trial and first full pass (l2-1)
=====================================================

.. image:: l2-1-top-routed.png

This run takes the two-lane derivative (Specification, section The
two-lane derivative) from its first synthesis through a trial of the
partition's floorplan and the top's stage blocks, to a first full pass of
both levels through GDS, sign-off and the own checks. The layouts are built
with ``make GRADE=l2 finish-part routed-views-part finish-top`` at 8 layout
threads into ``build/l2``. The outline was frozen at commit 467fac5. The
first full pass ran on the layouts of that commit, which later commits
rebuilt byte for byte up to f21b12b. Its one miss, flat hold at FF, was
mended at commit 6c14c56 by a higher hold bar in the top's ECO stage, and
sign-off and the own checks ran again on the changed top. The routed DEFs'
SHA-256 sums::

    d93805e1b7acd8505af6e3e0a1b2f1672b1dffbd60058fa4c1c80ae7fe45ed4b  build/l2/cpe_part/8_finish.def, 467fac5 on
    bbf64960cec7b25fb809dcd92175b5649599d9e8c644a02f24736e80a837493f  build/l2/cpe_top/8_finish.def, 467fac5 to f21b12b
    a874598012e652d7bde40790ef85ab33c12f26ed857ef0d50066514d98f3af19  build/l2/cpe_top/8_finish.def, 6c14c56 on

Every figure below comes from the layouts of 6c14c56 unless it names a
trial or the first pass.

First synthesis
---------------

Synthesis at 0.952 ns gives the partition 29,973 cells and eight SRAMs
(4,320 um² of cells, -80.8 ps worst slack on ideal clocks) and the top
23,016 cells, two SRAMs and four partitions (3,593 um², -45.3 ps), against
estimates of 32,000 and 30,000. Sign-off's size check counts 29,963 logic
cells in the partition against a ceiling of 64,000.

Partition floorplans compared
-----------------------------

.. image:: l2-1-floorplans.png

Two arrangements of the history banks were placed and routed on the first
outline (116.262 × 152.28 um, sized with the estimate's 0.16 um² a cell and
380 um² of taps) at 4 threads. Both stand three banks of each lane in a
column at its side edge. The first cut (left) puts the fourth banks back to
back at the north edge's centre, beside the ``pe_`` and ``corr_`` pins; the
other (right) puts them at the south edge's centre, beside ``sum_`` and
``coef_``, with the columns against the north edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - North pair
     - South pair
   * - Setup at SS after placement (ps)
     - +43.8
     - +20.1
   * - First global routes' overflow
     - 15,281 tracks on 2,418 edges
     - 21,146 tracks on 4,570 edges
   * - Rounds to no overflow
     - 2
     - 5
   * - Setup at SS at global route, before repair (ps)
     - +7.2
     - -8.2
   * - Wire length after routing
     - 203,922 um
     - 212,611 um
   * - Setup at SS, hold at FF after routing (ps)
     - +17.3, +8.3
     - +20.9, +9.3
   * - Worst history path into a bank, out of a bank (ps)
     - +362.5, +447.4
     - +394.4, +450.6

The history banks' paths keep over 360 ps in both (``flow/cpe_part/history_paths.tcl``),
so they do not decide. The north pair is kept: its first routes overflow on
half as many gcell edges, it settles in two rounds, its placed setup is
23.7 ps better and its wires are 4% shorter. The routed setup of the two
(+17.3 and +20.9 ps) lies within one repair's reach, so it does not
outweigh the congestion.

Outline
-------

The trial placement measured 0.165 um² a synthesized cell once placed with
scan flops, repair and spares, and 61 um² of taps (2,102 cells), where the
estimate had 0.16 um² and 380 um². The first outline therefore placed at
62.1%, and the outline was frozen again at 63% of the core: a
115.668 × 150.93 um partition (551 rows of 2,102 sites) and a
490.32 × 245.16 um die (900 rows of 9,040 sites), with channels of
6.444 um and the strip at 86.67 um (Specification, section Sizes). The
partition places at 62.8% and the top at 64.4% of its core, and the
floorplan check passes at both levels.

Stage blocks of the top
-----------------------

.. image:: l2-1-top-congestion.png

On the first outline the top, with the grades' stage blocks filled to 50%,
left 33 tracks of overflow after global routing and 48 after the global
route's repair, at the west and east edges of the pass-through's two stage
blocks in the bus band's upper part, where all 1,025 bits enter and leave
a block 26 um tall. Two changes were tried on the same partition:

.. list-table::
   :header-rows: 1

   * - Stage blocks
     - Overflow, before and after repair
     - Setup at SS, hold at FF after routing (ps)
   * - Blocks at 50% (the grades')
     - 33, 48
     - +27.5, +7.0
   * - Columns over the whole band (``PASS_COLUMNS``)
     - 20, 18
     - +8.2, +7.2
   * - Blocks at 35% (``PASS_FENCE_FILL``)
     - 3, 24
     - +31.9, +7.4

A lower fill leaves the block's cells fewer pins per gcell, so more of its
M2 and M4 stays free for the bits crossing its edges. The derivative keeps
blocks at 35%. On the frozen outline the top reaches detailed routing with
12 tracks of overflow, 13 after the repair's buffers (picture above), one
track on each of 13 horizontal gcell edges inside the two blocks' lower
part, 44 to 59 um above the die's south edge. Detailed routing starts with
that overflow and ends with 0 violations, so the overflow is not removed
ahead of it. This stays open for closure (run l2-2 removes it).

Placement and routing
---------------------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Partition
     - Top
   * - Setup, hold at SS after placement
     - +33.6, +5.3
     - +205.6, +17.0
   * - Setup at SS, hold at FF after routing
     - +19.5, +10.4
     - +15.7, +7.7
   * - Setup at SS, hold at FF after the ECO stage (first pass)
     - +19.5, +10.4
     - +15.7, +7.1
   * - Setup at SS, hold at FF after the ECO stage with the 10 ps bar
     - +19.5, +10.4
     - +8.5, +11.8
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0

Placed timing met the trial's bar of 48 ps (5% of the period) at both
levels without a change to the flow. The top's placed setup reads the
partitions' routed views with ideal clocks in the strip. The partition's
scan chains are 8 of 725 flops, the top's 41 (32 through the partitions, 8
of 785 or 786 flops on ``clk`` and one of 423 on ``axi_clk``).

.. image:: l2-1-part-routed.png

Sign-off
--------

First pass. ``signoff run signoff/cpe_part_l2.toml -j 8 --record`` and then
the same for ``cpe_top_l2`` ran at commit dab33ba on the layouts of
467fac5, with nothing else on the machine but a rebuild of release 1.0's
levels for its hand-off check. The partition took 15 minutes and the top
35. An earlier partition run on the same layouts, without ``--record``,
had failed only ``record``, since ``runs/signoff.csv`` had no row for the
level yet::

    SIGNOFF PASS cpe_part_l2: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cpe_top_l2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on those layouts passed but for flat timing, which missed
hold at FF by 0.8 ps on ``rst_n`` into ``u_axi_regs.s_axi_wready`` (TNS
-1.3 ps in both modes), a path that the top alone met by +6.3 ps. Flat
timing reads the partitions' netlists with their parasitics in place of
their views, and this path's register clock arrives later there than in
the top's own timing. The top's ECO stage repairs hold only under its 5 ps
floor, which the Specification set for a gap of 5.3 ps at LANES = 4; here
the gap is 7.1 ps. CI's run of commit d9105f9 failed on this step alone.

Second pass. Commit 6c14c56 gives the derivative's top a hold bar of 10 ps
in the ECO stage (``ECO_HOLD_TARGET_PS_cpe_top``). The stage then added
hold buffers, which took the top's flow figures from +15.7 ps setup at SS
and +7.1 ps hold at FF to +8.5 ps and +11.8 ps, and left the partition as
it was. A top run on the new layout failed only ``levels``, because the
rebuild had written the partition's GDS anew, whose date records differ,
after the partition's run. The partition was therefore signed off again on
the same build, and then the top, both with ``--record`` at commit
6c14c56::

    SIGNOFF PASS cpe_part_l2: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cpe_top_l2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

No check fails, so ``signoff/pending`` holds no row for either level.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cpe_part_l2``
     - ``cpe_top_l2``, first pass
     - ``cpe_top_l2``, second pass
   * - Setup at SS, func and shift (ps)
     - +24.7, +4,598.9
     - +12.3, +4,168.9
     - +12.8, +4,168.9
   * - Hold at FF, both modes (ps)
     - +10.2
     - +6.3
     - +10.1
   * - Partitions' minimum period at the top, SS (ps)
     -
     - +19.5
     - +19.5
   * - Clock skew, insertion at SS (ps)
     - 13.4, 194.9
     - 25.1, 393.3
     - 25.1, 393.3
   * - Static IR drop, worst rail
     - 0.326% (budget 0.5%)
     - 1.445% (budget 2.5%)
     - 1.445% (budget 2.5%)
   * - Power at TT on the workload
     - 43.17 mW (SRAMs 27.81 mW, clock 2.02 mW, leakage 1.04 mW)
     - 204.51 mW for the block, the top's own instances 25.85 mW
     - 204.58 mW for the block, the top's own instances 25.91 mW
   * - Logic cells, placed cells
     - 29,963, 34,804
     - 23,005, 49,886
     - 23,005, 50,517
   * - RVT share, SLVT cells
     - 80.9%, 0
     - 77.7% (80.1% assembled), 0
     - 78.1% (80.2% assembled), 0
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - Mutants caught, all and control
     - 93.3%, 90%
     - 96.7%, 100%
     - 96.7%, 100%
   * - Fast loop, lanes, re-estimation
     - 31 cycles, 2, 32 cycles
     - 31 cycles, 2, 32 cycles
     - 31 cycles, 2, 32 cycles

The worst paths of the second pass::

    cpe_part_l2 setup/func/SS 0.024659 ns (at least 0), coef_valid to u_coef_gate.u_icg/ENA
    cpe_part_l2 hold/func/FF 0.010208 ns (at least 0), g_lane[0].u_lane.u_cordic.stage[6][1]$_DFF_P_/QN to g_lane[0].u_lane.u_cordic.stage[5][14]$_DFF_P_/SI
    cpe_top_l2 setup/func/SS 0.012801 ns (at least 0), u_part2/sum_x0[9] to u_pair_high.pair_x0[21]$_DFF_P_/D
    cpe_top_l2 min_period/func/SS 0.019521 ns (at least 0), u_part0/clk
    cpe_top_l2 hold/func/FF 0.010106 ns (at least 0), u_pass_through.sym_out_valid$_DFF_P_/QN to u_pass_through.sym_out_data[830]$_DFF_P_/SI

The partition's worst setup path is the ``coef_valid`` input into its
coefficient gate, as in the 1100 MHz grade, and the top's a partition's sum
output into a pair register. The partition's SRAMs draw 27.81 mW of its
43.17 mW, 24 mW of it the assumed 3 mW a macro. The power breakdown (``make
GRADE=l2 power-breakdown``, against release 1.4's) gives the lanes' CORDIC
4.57 mW, evaluators and weights 4.06 mW and the history logic 1.44 mW; the
partition's instances draw 19.17 mW against 37.51 mW in release 1.4 at
four lanes and 1.1 GHz (``runs/breakdown-l2-1``).

Own checks on the second pass's layouts
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make GRADE=l2 flat-timing``
     - PASS: setup +7.9 ps at SS (``u_part0`` ``corr_data[7]``), hold
       +24.2 ps at SS and +10.4 ps at FF, 0 unconstrained endpoints (first
       pass: hold -0.8 ps at FF)
   * - ``make GRADE=l2 check-ir-sum``
     - PASS, 0.326% + 1.445% = 1.771%, at most 3%
   * - ``make GRADE=l2 census census-report``
     - PASS, no SLVT, RVT 80.9%, 78.1% and 80.2% assembled
       (``runs/census-l2.txt``)
   * - ``make GRADE=l2 check-floorplan check-floorplan-site-selftest``
     - PASS at both levels (62.8% and 64.4%), and the check fails on a
       bank turned off its site
   * - ``make GRADE=l2 scan-sim scan-sim-selftest``
     - PASS, 8 chains of 725 in the partition and 41 at the top, and every
       bad case refused
   * - ``make GRADE=l2 clock-insertion clock-insertion-selftest``
     - PASS, the partition's gates moved by up to 16.0 ps against the
       reference and its registers by -1.6 ps, and the top's registers
       stand 2.7 ps from the partitions' (402.1 and 404.8 ps)
   * - ``make GRADE=l2 power-breakdown power-breakdown-selftest``
     - PASS, each level's rows add up to sign-off's figure
   * - ``make GRADE=l2 power-part power-top power-report-selftest``
     - PASS, 19.42 mW and 26.78 mW of instance power on the workload
   * - ``make GRADE=l2 check-route``
     - PASS, 0 router violations and antennas, the ECO stage's slack
       positive in both modes

Function
--------

The derivative's bench is the locked bench with ``derivative/l2/bench.patch``
applied to the derivative's copy of the sources (Design Review, finding
D1). Without the patch, at LANES = 2, ``resets``, ``axi``, ``cd_loop`` and
``ctrl_reset`` fail on their edge counts, and the other eight runs pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Locked bench at LANES = 2
     - With the patch
   * - ``resets``
     - ``offset windows not full at the end of the first epoch``
     - pass, first epoch 4,800 cycles
   * - ``axi``
     - ``bench missed the drive point of edge 66023``, 466 errors
     - pass
   * - ``cd_loop``
     - ``no dispersion update`` by edge 24,015
     - pass, updates after partition edges 24,607 and 49,183
   * - ``ctrl_reset``
     - ``watchdog: ctrl_reset still running at edge 19001``
     - pass, first update after partition edge 33,567 as expected

Sign-off's bench, coverage, mutants and gate-level checks passed at both
levels in the runs above, the gate-level runs on both routed netlists from
three random starts and from all ones. The model's unit tests pass at two
and four lanes (``make GRADE=l2 model-test-l2``), and the committed cases
equal a fresh generation (``make GRADE=l2 cases-l2-check``, with its
selftest).

Items from release 1.4's review
-------------------------------

- The README's sign-off row now gives ``cpe_top_1100`` 30 checks, as the
  release run printed.
- The partition's surviving mutant, which inverts the clock at lane 2's Y
  sum gate so that those sums load at the falling edge with the same
  values, has a test of its own outside the locked bench. ``make GRADE=1100
  sum-gate-test`` runs one partition on 24 random blocks and holds every
  sum gate and its sums to the rising edge of ``clk``, with each gate
  opening once for every phasor of its polarization. It passes on the
  design in 0.09 s, and at two lanes. ``make GRADE=1100 sum-gate-selftest``
  applies the same inversion to a copy of the sources, and the test fails
  there at lane 2's Y gate alone (``sums changed 0.455 ns after the last
  rising edge of clk``). Sign-off's mutants check still counts the mutant
  as a survivor, since its benches do not reach inside the design.
- The top's RTL-to-RTL equivalence against release 1.2 had one attempt of
  another kind. ``make GRADE=1100 equivalence-rtl-top-open`` proves the
  grade's top equal to release 1.2's RTL with the solve's three gates held
  open by ``CPE_PROOF_GATES_OPEN``, a macro that only this proof sets
  (4 s and 6 s for its two links), and its selftest, with the result gates
  held shut under the macro, comes out not equivalent. ``make solve-gates``
  proves in Yosys and SymbiYosys, by induction from reset in 126 s, that
  each gated stage of both solves equals the open one at every edge where
  the next stage loads it, and that the fast loop's state and outputs
  agree; its selftest, with the result gate opened on the inverted valid,
  fails at the Y solve's ``c_q20`` after seven steps. The equivalence
  checker gave no answer on the same pair after 345 s and 551 s. The macro
  leaves the grade's synthesis netlists byte for byte as they were. Scan
  shift, the gates' timing and the state before the first reset are not
  covered, and the step from the two proofs to the gated top rests on the
  top's RTL, where the solves feed only the fast loop.
- The partition model's 0.6 ps was found: the router's model writer drops
  index points from each table and raises a late table by its largest
  shortfall between the points it keeps (0.663 ps on ``corr_data[21]`` at
  SS). The hand-off now times the clock-to-output tables again at every
  index point, and the model lies within 0.1 ps of the routed timing at
  both grades (``runs/model-1.rst``).
- A full CI of the main branch, alone and with its time, is in section CI.

CI
--

CI (``.ci/run``) ran alone from a fresh clone with an empty HOME twice.
The run of commit d9105f9, the first pass, took 27 min 55 s and passed 50
of its 51 steps; ``flat-timing-l2`` failed on the hold miss above. The run
of commit fa3209e, after the mend, took 29 min 26 s and passed all 51::

    51 passed, 0 failed, 29 min

The derivative's steps took: ``flow-l2-part`` 154 s, ``flow-l2-top``
233 s, ``early-l2`` 251 s, ``scan-l2`` 36 s, ``flat-timing-l2`` 126 s and
the other checks 13 s, 13.6 minutes for its layout lane within the 45
asked, and ``function-l2`` 81 s and ``bench-l2`` 400 s. The longest
steps stay the 1100 MHz grade's top timing checks (1,251 s) and partition
layout checks (971 s). ``release-defs``, ``release-1.1-def`` and
``release-1.4-defs`` passed, so releases 1.0 and 1.1 rebuild byte for byte
and the 1100 MHz grade's synthesis and routed DEFs equal release 1.4's.

Releases kept
-------------

The 1050 MHz grade's routed DEFs still equal release 1.0's at commit
dab33ba (``sha256sum -c eco/eco1/release-1.0.sha256`` on a fresh build),
and ``make handoff`` there passed with 24 views, its partition model within
0.1 ps of the routed timing. The 1100 MHz grade's synthesis netlists at
this branch equal those of the tag ``v1.4`` rebuilt here
(``a2835dd9...`` and ``43033b79...``), whose sums were added to
``runs/release-1.4.sha256``; its partition's floorplan, grid and placement
DEFs are byte for byte those of the tag. CI checks both files.

Not run
-------

The derivative has no hand-off views, no release run from a fresh clone
and no ``make signoff-l2`` run as a whole: sign-off and the own checks ran
one by one on the same build. Antenna and the frozen checks had nothing to
judge.
