Release 1.2 (tag v1.2, commit a1dab47)
======================================

.. image:: release-1.2-top.png

Release 1.2 is the 1100 MHz grade: release 1.1's function (the released RTL
with engineering change 1's patches) synthesized and laid out anew at both
levels for 0.909 ns, in the 1050 MHz grade's outlines and pins
(Specification, section The 1100 MHz grade). ``make signoff-1100 RELEASE=1``
ran once from a fresh clone of commit a1dab47, the commit tagged ``v1.2``,
with an empty ``build/`` and an empty HOME, on 15 cores (layout at 8
threads, sign-off at ``-j 8``) and nothing else on the machine. It built the
grade's partition and top to GDS into ``build/g1100``, ran ``signoff run``
with ``--release`` on ``cpe_part_1100`` and then on ``cpe_top_1100``, and
then the project's own checks on the same layouts. It took 56 min 25 s, with
at most 15,461,416 kB resident, and ended with exit status 0. ``make
handoff-1100`` then ran on that build (below).

The clone lay beside the project's working folder, so ``lock`` was judged,
and ``record`` compared the run's figures with ``runs/signoff.csv``, which
the grade's record runs on the same layouts had written (``runs/g1100-2.rst``).

Report lines
------------

``make signoff-1100 RELEASE=1``::

    signoff-1100: commit a1dab47, flags '--release'
    03:23:41  commands      pass      0 s
    03:23:50  kit           pass      9 s
    03:23:50  sources       pass      0 s
    03:26:12  layout-part   pass    142 s
    03:29:00  layout-top    pass    168 s
    03:29:00  bump-points   pass      0 s
    03:29:30  pictures      pass     30 s
    03:43:45  signoff-part  pass    855 s
    04:18:25  signoff-top   pass   2080 s
    04:19:31  flat-timing   pass     66 s
    04:19:37  scan          pass      6 s
    04:19:37  reset-xcheck  pass      0 s
    04:19:37  ir-sum        pass      0 s
    04:20:02  census        pass     25 s
    04:20:06  floorplan     pass      4 s
    04:20:06  route         pass      0 s
    cpe_part_1100: SIGNOFF PASS
    cpe_top_1100: SIGNOFF PASS
    16 passed, 0 failed

The verdicts of ``signoff run``, with ``release`` true and nothing left
unrun in both ``report.json`` files::

    SIGNOFF PASS cpe_part_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpe_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the top ``lock``, ``record``, ``levels`` (the partition's own PASS on the
same GDS and RTL), ``goals``, ``rtl`` and ``equiv`` (both against the
patched RTL) passed, and so did the IR check with the partitions at their
own run's power::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  rtl          6 of 6 items passed, 284 s
    PASS  gatesim      24 of 24 items passed, 400 s
    PASS  slack        36 of 36 items passed, 769 s
    PASS  ir           2 of 2 items passed, 1785 s
    PASS  drc          3 of 3 items passed, 1821 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The checks that were not applicable say why: the kit has no antenna rules,
no configuration lists a ``[[rebuilt]]`` view or a ``[[fault]]``, neither
configuration freezes anything, and the partition holds no hardened block.

The project's own checks on the same layouts::

    check_flat_timing: PASS 4 report(s)      setup +3.9 ps at SS, hold +6.7 ps at FF, 0 unconstrained
    scan-sim cpe_part: PASS 8 chains: 8 clk of 1131
    scan-sim cpe_top: PASS 41 chains: 32 through partition of 1131, 8 clk of 785 to 786, 1 axi_clk of 423
    pass  reset-xcheck
    pass  reset-xcheck-selftest: the check fails with the core reset unknown
    check_ir_sum: PASS 0.464% + 2.351% = 2.815%, at most 3.0%
    census: cpe_part PASS, no SLVT, RVT 64.6%, every instance classified
    census: cpe_top PASS, no SLVT, RVT 71.5%, every instance classified
    census: cpe_top assembled PASS, no SLVT, RVT 65.7%, every instance classified
    check_floorplan: cpe_part PASS
    check_floorplan: cpe_top PASS
    check_route: cpe_part PASS
    check_route: cpe_top PASS

Flat timing read both levels' netlists with their parasitics at 0.909 ns:
+3.9 ps of setup at SS in func (a CORDIC stage in ``u_part1``), +7.0 ps of
hold at SS and +6.7 ps at FF in both modes, with 0 unconstrained endpoints.
The four-state reset check ran on the patched RTL, the grade's function.
The census wrote ``runs/census-1100.txt`` unchanged.

The routed DEFs have the SHA-256 of the grade's record runs
(``runs/release-1.2.sha256``), and the pictures that the run drew are byte
for byte ``runs/release-1.2-top.png``, ``runs/release-1.2-top-small.png``
and ``runs/g1100-1-part.png``.

Figures before and after
------------------------

Sign-off's figures, the 1050 MHz grade's from the release 1.1 run at
814e57d (whose partition and top are release 1.0's layouts), the grade's
from this run. Power and IR drop rest on the assumed SRAM power (3 mW a
macro at 1.05 GHz, 3.15 mW at 1.10 GHz).

.. list-table::
   :header-rows: 1

   * - Figure
     - cpe_part, 1050 MHz
     - cpe_part_1100
     - cpe_top, 1050 MHz (release 1.1)
     - cpe_top_1100
   * - Period of ``clk``
     - 0.952 ns
     - 0.909 ns
     - 0.952 ns
     - 0.909 ns
   * - Setup at SS, func / shift (ps)
     - +22.7 / +4,575
     - +3.0 / +4,598
     - +50.7 / +4,212
     - +32.1 / +4,295
   * - Hold at FF, both modes (ps)
     - +8.1
     - +8.4
     - +8.6
     - +5.5
   * - Setup at FF, func (ps)
     - +126.6
     - +114.0
     - +256.4
     - +212.1
   * - Flat timing, setup at SS and hold at FF (ps)
     - \-
     - \-
     - +24.3, +7.7
     - +3.9, +6.7
   * - Synthesized cells, placed cells
     - 50,467, 57,004
     - 50,578, 56,210
     - 23,048, 44,319
     - 23,260, 43,922
   * - Cell area (um2)
     - 8,488
     - 8,459
     - 5,827
     - 5,796
   * - RVT share, SLVT cells
     - 74.9%, 0
     - 64.6%, 0
     - 72.7% (74.6% assembled), 0
     - 71.5% (65.7% assembled), 0
   * - Static IR drop, worst rail
     - 0.418%
     - 0.464%
     - 2.389%
     - 2.351%
   * - Power at TT
     - 79.5 mW
     - 83.6 mW
     - 359.1 mW
     - 377.5 mW
   * - Clock skew, insertion at SS
     - 18.7 ps, 179 ps
     - 12.9 ps, 198 ps
     - 18.1 ps, 346 ps
     - 19.2 ps, 368 ps
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Coverage (lines, branches), mutants killed
     - 100%, 100%, 96.7%
     - 100%, 100%, 96.7%
     - 100%, 99.6%, 100%
     - 100%, 99.6%, 100%

The grade spends more LVT for the shorter period: the partition's RVT share
fell from 74.9% to 64.6%, above the 30% floor, and its power rose by 5.2%,
about the clock's 4.8% and the SRAMs' 5%.

Worst paths
-----------

Partition (sign-off, SS, func)::

    setup/func/SS 0.003031 ns (at least 0), coef_valid to u_coef_gate.u_icg/ENA
    hold/func/FF 0.008388 ns (at least 0), g_lane[0].u_lane.u_history.write_enable[2]$_SDFF_PP0_/QN to g_lane[0].u_lane.u_history.mean_sum[2][3]$_SDFFE_PP0P_/SI

The worst setup path is the ``coef_valid`` input into the coefficient
register's clock gate. Its budget is 70% of the cycle (636 ps), and the
gate is clocked about 120 ps ahead of the registers' mean. The worst
register path is a CORDIC stage, ``g_lane[2].u_lane.u_cordic.stage[3][57]``
to ``stage[4][64]``, at +11.4 ps, almost all in LVT. The partition's timing
view gives the top a minimum period of 905.1 ps.

Top (sign-off, SS, func)::

    setup/func/SS 0.032084 ns (at least 0), u_solve_y.u_mult_a2.partial[3][1]$_DFF_P_/QN to u_solve_y.u_mult_a2.product[51]$_DFF_P_/D
    min_period/func/SS 0.00389 ns (at least 0), u_part0/clk
    hold/func/FF 0.005544 ns (at least 0), u_pass_through.stage1_data[532]$_DFF_P_/QN to u_pass_through.stage1_data[370]$_DFF_P_/SI

The top's worst register path is the solve's multiply (+32.1 ps). The
partitions' minimum period leaves +3.9 ps, the same margin as flat timing's
worst path (+3.9 ps, ``u_part1/g_lane[3].u_lane.u_cordic.stage[3][62]`` to
``stage[4][42]``). Hold at FF is thinnest on a scan input of the
pass-through's first stage (+5.5 ps), and in flat timing on a
``sym_in_data`` input into that stage (+6.7 ps).

Port budgets
------------

Every port group of the top keeps room (setup at SS, func mode, worst path
of each group, sign-off's reports of this run), so the early clock branch
that the Specification planned for the ``cd_upd_`` and ``corr_`` launch
registers (finding G2) was not built.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ps)
     - Estimate from release 1.0 (ps)
     - This run (ps)
   * - ``pe_`` in
     - 430
     - +76.0
     - +62.7
   * - ``corr_`` out
     - 480
     - +84.5
     - +138.8
   * - ``sym_in_`` in, ``sym_out_`` out
     - 380, 420
     - +135.0, +83.1
     - +114.2, +95.2
   * - ``cd_upd_`` in, out
     - 520, 520
     - +99.5, +158.0
     - +69.6, +130.3
   * - ``s_axi_`` in, out
     - 860, 860
     - +170.7, +709.0
     - +287.3, +656.5
   * - ``rst_n`` in
     - 455
     - +76.2
     - +46.7
   * - ``scan_in``, ``scan_out``
     - 455, 455
     - +124.5, +110.2
     - +104.9, +127.2

Hand-off views
--------------

``make handoff-1100`` on that build, in the same clone, built the grade's
views and read each back, in 7 min 58 s with at most 3,656,380 kB resident,
exit status 0::

    handoff: PASS, 24 views, 0 failures
    readback cpe_part func: sdc cpe_part.func: clocks clk, 0 unconstrained endpoints
    readback cpe_part shift: sdc cpe_part.shift: clocks clk, 0 unconstrained endpoints
    readback cpe_top func: sdc cpe_top.func: clocks axi_clk, clk, 0 unconstrained endpoints
    readback cpe_top shift: sdc cpe_top.shift: clocks axi_clk, clk, 0 unconstrained endpoints
    readback cpe_top func: slack func ff: setup 216.7 ps, tns 0.0 ps, hold 8.0 ps, tns 0.0 ps
    gds cpe_top.gds: top cell cpe_top, 200 cells, 4 cpe_part, 34 fakeram_256x64

Every endpoint of both levels is timed in shift mode with the delivered SDC.
The partition's timing model is within 0.5 ps of its routed timing on every
arc group at SS and FF (``model_compare.rpt``). ``MANIFEST.tsv`` gives
commit a1dab47 for every file. The read-back's own slacks come from
OpenROAD's extraction of the delivered SPEF and differ from sign-off's by a
few picoseconds (partition setup +1.5 ps at SS against sign-off's +3.0 ps).

CI
--

CI (``.ci/run``) at commit a1dab47, from a fresh clone with an empty HOME,
alone on the machine after the release run: 32 passed, 0 failed, in 23 min
36 s with at most 7,924,556 kB resident. An earlier CI run at 1b4eb60, which
differs from a1dab47 only in documents and recorded figures, shared the
machine with two sign-off runs at ``-j 8`` and passed 32 of 32 in 25 min 6 s.
Release 1.1's CI took 31 min 15 s alone with 23 steps.

Step times at a1dab47 (seconds; steps in the same row ran one after the
other in their lane, the lanes side by side):

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps and seconds
   * - Function, top
     - function-top 513
   * - Function, partition
     - model-test 2, function-part 292, reset-xcheck 302, eco-bench 642
   * - 1050 MHz grade
     - flow-part 166, flow-top 211, release-defs 0, bump-points 0, route 1,
       census 7, floorplan 4, selftest 19, eco-layout 134,
       release-1.1-def 0, eco-frozen 191 (beside), eco-equivalence 87,
       eco-gate-sim 38, handoff 474
   * - 1100 MHz grade
     - flow-1100-part 192, then flow-1100-top 217 beside layout-1100-part
       839, then layout-1100-top-timing 1,006 and layout-1100-top-layout
       537 side by side, beside bump-points-1100 0, route-1100 0,
       census-1100 8, floorplan-1100 3, scan-1100 29, flat-timing-1100 127,
       early-1100 194 and equivalence-1100 36

The chain that sets CI's length is the 1100 MHz grade's: flow-1100-part
(192 s), flow-1100-top (217 s) and sign-off's timing checks of the grade's
top (1,006 s), 1,415 s of the 1,416 s run. The 1050 MHz lane ends after
about 20 minutes with the hand-off.

Three changes kept CI under its 30-minute aim while it gained two
full-size levels (finding G3):

- Sign-off's layout checks on the released levels (915 s and 1,524 s in
  release 1.1's CI) no longer run. The rebuilt DEFs are compared with
  release 1.0's and release 1.1's SHA-256 instead, and a match shows that
  the layouts are the signed-off ones byte for byte. The released levels'
  scan, flat-timing, early and equivalence steps moved to the grade's lane.
- The grade's lane starts with CI, beside the released flow, and its
  partition's layout checks run beside its top's flow.
- The grade's top's layout checks run as two sign-off runs side by side
  at ``-j 4``, timing (sdc, constrained, exceptions, slack, electrical,
  clocks) and physical (placement, macros, grid, routing).

Review findings
---------------

- G1, top IR drop: closed by the grade's grid (M8/M9 at 2.0 um, five bump
  columns a partition), 2.351% on VSS at the top and 2.815% summed
  (``runs/g1100-2.rst``).
- G2, output ports: every port group met without an early clock branch
  (above).
- G3, CI time: the grade runs in its own lane, and CI took 23 min 36 s
  alone, set by the grade's flow and its top's timing checks (above).
- G4, the library fix and the LVT lanes: the library names were one file,
  so the fix changed no delay; the partition met from synthesis for the
  period alone (``runs/g1100-1.rst``).
- G5, useful skew and hold: no skew was used; hold at FF is +8.4 ps in the
  partition, +5.5 ps at the top and +6.7 ps flat, and both trees are LVT.

Not run
-------

The release 1.0 and 1.1 sign-off targets did not run again for this
release. CI rebuilt both released levels and the change and compared their
routed DEFs with release 1.0's and release 1.1's SHA-256 (pass), and every
commit since release 1.1 kept the 1050 MHz grade's settings. CI ran no
gate-level bench run of the grade, and the grade's gate-level simulation is
sign-off's ``gatesim`` check alone. DRC ran on sign-off's sampled windows.
