Release 1.5 (tag v1.5, commit 2e4a69d)
======================================

.. image:: release-1.5-top.png

Release 1.5 is the two-lane derivative (Specification, section The two-lane
derivative): release 1.4's sources with ``CPE_GATED_CLOCKS`` and
``CPE_LANES_2``, a block every 32 cycles, at the 1050 MHz grade's clocks,
on its own outline of a 115.668 × 150.93 um partition in a 490.32 × 245.16
um die. Its levels are ``cpe_part_l2`` and ``cpe_top_l2``. The layouts are
those of run l2-2 (``runs/l2-2.rst``), which removed the top's global-route
overflow, closed the gap between flat and top-alone hold and made the GDS
repeat. The picture is the routed top.

``make signoff-l2 RELEASE=1`` ran once from a fresh clone of commit 2e4a69d,
the commit tagged ``v1.5``, with an empty ``build/l2`` and an empty HOME,
layout at 8 threads and sign-off at ``-j 8``, alone on the machine. Both
levels gave SIGNOFF PASS under ``--release`` with the outline goals met and
``signoff/pending`` empty, and every own check passed on the same layouts.

It took 51 min 22 s and ended with exit status 0; 21 of 21 steps passed.

The rebuild gave the record run's files byte for byte, the GDS included::

    sha256sum -c runs/release-1.5.sha256
    build/l2/cpe_part/8_finish.def: OK
    build/l2/cpe_top/8_finish.def: OK
    build/l2/cpe_part/synth.v: OK
    build/l2/cpe_top/synth.v: OK
    305cbdeff50c0c5e...  build/l2/cpe_part/cpe_part.gds, as run l2-2
    f2f38c991fbf3b8a...  build/l2/cpe_top/cpe_top.gds, as run l2-2

CI checks ``runs/release-1.5.sha256`` on every run, so that later work keeps
release 1.5 buildable.

Report lines
------------

``make signoff-l2 RELEASE=1``::

    06:37:49  signoff-part  pass    748 s
    07:06:13  signoff-top   pass   1704 s
    SIGNOFF PASS cpe_part_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpe_top_l2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      pass overflow into detailed routing: 0 tracks after the rerouted route (at most 0)
    check_flat_timing: PASS 4 report(s)
    check_ir_sum: PASS 0.326% + 1.445% = 1.771%, at most 3.0%
    census: cpe_top assembled PASS, no SLVT, RVT 79.8%, every instance classified
    check_clock_insertion: partition registers at 401.4 ps through the top, top registers at 396.5 ps, +4.9 ps apart
    check_clock_insertion: PASS the partition's insertion moved by up to 21.3 ps, and the top's tree meets it within 5 ps
    scan-sim cpe_top: PASS 41 chains: 32 through partition of 725, 8 clk of 785 to 786, 1 axi_clk of 423
    The top's own instances draw 25.403 mW, apart from the 6.000 mW assumed for its SRAMs and the 172.666 mW of its partitions.
    21 passed, 0 failed

The worst paths::

    cpe_part_l2 setup/func/SS 0.024659 ns (at least 0), coef_valid to u_coef_gate.u_icg/ENA
    cpe_part_l2 hold/func/FF 0.010208 ns (at least 0), g_lane[0].u_lane.u_cordic.stage[6][1]$_DFF_P_/QN to g_lane[0].u_lane.u_cordic.stage[5][14]$_DFF_P_/SI
    cpe_top_l2 setup/func/SS 0.014026 ns (at least 0), u_part3/sum_y0[8] to u_pair_high.pair_y0[22]$_DFF_P_/D
    cpe_top_l2 min_period/func/SS 0.019521 ns (at least 0), u_part0/clk
    cpe_top_l2 hold/func/FF 0.00918 ns (at least 0), u_pass_through.stage1_data[516]$_DFF_P_/QN to u_pass_through.stage1_data[7]$_DFF_P_/SI

The ``record`` check compared the run's figures with ``runs/signoff.csv``
from the record run at commit 30b48ba (``runs/l2-2.rst``), and ``goals``
held the locked outline: 17,458 um² for the partition (at most 17,460) and
120,207 um² for the die (at most 120,210), with the fast loop at 31 cycles
(at most 32) and a lane rate of 32 × 2 = 64.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cpe_part_l2``
     - ``cpe_top_l2``
   * - Setup at SS, func and shift (ps)
     - +24.7, +4,598.9
     - +14.0, +4,295.7
   * - Hold at FF, both modes (ps)
     - +10.2
     - +9.2
   * - Partitions' minimum period at the top, SS (ps)
     -
     - +19.5
   * - Flat timing (the own check)
     -
     - setup +4.6 ps at SS, hold +10.0 ps at FF, 0 unconstrained
   * - Clock skew, insertion at SS (ps)
     - 13.4, 194.9
     - 22.0, 379.1
   * - Static IR drop, worst rail, and summed
     - 0.326% (budget 0.5%)
     - 1.445% (budget 2.5%); 1.771% summed (3%)
   * - Power at TT on the workload
     - 43.17 mW (SRAMs 27.81 mW, clock 2.02 mW, leakage 1.04 mW)
     - 204.07 mW for the block, the top's own instances 25.40 mW
   * - Die area (goal)
     - 17,457.8 um² (at most 17,460)
     - 120,206.9 um² (at most 120,210)
   * - Logic cells, placed cells
     - 29,963, 34,804
     - 23,005, 49,751
   * - RVT share, SLVT cells
     - 80.9%, 0
     - 76.7% (79.8% assembled), 0
   * - Global-route overflow into detailed routing
     - 0
     - 0
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 100%, 97.2%
     - 100%, 98.6%
   * - Mutants caught, all and control
     - 93.3%, 90%
     - 96.7%, 100%
   * - Fast loop, lanes, re-estimation
     - 31 cycles, 2, 32 cycles
     - 31 cycles, 2, 32 cycles

Every own check passed on the same layouts: flat timing, the IR sum, the
census (``runs/census-l2.txt``), the floorplan with its site selftest, the
scan simulation, clock insertion with its selftest, the power breakdown and
reports with their selftests, the route check (no overflow, 0 violations
and antennas), the bench through the derivative's patch, the four-state
reset check and the sum-gate test. Sign-off's mutants check still lists
the partition mutant that inverts the clock at one sum gate, which the
sum-gate test catches.

Hand-off views
--------------

``make handoff-l2 HANDOFF_THREADS=4`` then ran on the release build (5 min
51 s) and wrote all 26 views: both levels' GDS and DEF, the abstracts, the
partition's and the top's models at SS, TT and FF, the netlists with and
without supplies, SPEF and the constraints of both modes. Every view read
back, with 0 unconstrained endpoints in either mode at either level, and
the GDS and DEF matched their abstracts and netlists. The read-back failed
one item, its comparison with sign-off's recorded slacks::

    signoff cpe_part: setup 24.6 ps read back (func ss) against 24.7 ps signed off (cpe_part_l2), -0.1 ps
    signoff cpe_part: hold 10.4 ps read back (func ff) against 10.2 ps signed off (cpe_part_l2), +0.2 ps
    FAIL signoff cpe_top: setup 4.7 ps read back (func ss) against 14.0 ps signed off (cpe_top_l2), -9.3 ps, more than 3 ps apart
    signoff cpe_top: hold 10.0 ps read back (func ff) against 9.2 ps signed off (cpe_top_l2), +0.8 ps
    handoff: FAIL, 26 views, 1 failures

The read-back's worst top path is the flow's own worst (``u_combine.sum_y2[0]``
into ``u_solve_y.u_mult_a2.partial[0][21]``, +4.6 ps after the ECO stage and
in flat timing), and sign-off reads the same path at +16.4 ps. The data
arrives 3.8 ps earlier in sign-off (1,233.9 against 1,237.7 ps), and the
capture clock 8.5 ps later. On the clock trunk, sign-off's stage delays on ``clk (in)``, ``clkbuf_0_clk``
and ``clkbuf_1_0__f_clk`` are 23.3, 34.0 and 52.1 ps against the delivered
SPEF's 16.5, 43.0 and 44.8 ps on the capture side. Sign-off extracts the
wires itself (``clknet_0_clk`` 33.1 fF against 29.8 fF, ``clk`` 8.3 fF
against 9.1 fF), while the hand-off delivers the flow's extraction. The
partition's model is not on this path. On run l2-1's layouts the same comparison had passed, with
the top's worst setup on a partition's sum output (``runs/handoff-1.rst``).
The check stays at 3 ps and this item stays open.

``make GRADE=l2 handoff-compare`` on the same views (37 s)::

    outputs at ss: largest difference 0.1 ps (corr clock-to-output max), within 0.5 ps

Every output of the partition's model lies within 0.1 ps of the routed
timing at SS and FF. The ``rst_n`` input's setup at SS reads 7.7 ps above
the routed netlist (176.4 against 168.7 ps), and its hold 2.8 ps above,
which is pessimistic. The Vt census of both levels is
``runs/census-l2.txt`` (no SLVT instance). At the 1100 MHz grade the model
lies within 0.1 ps as well (``runs/handoff-1.rst``).

CI
--

CI ran alone from a fresh clone of commit a0206ef with an empty HOME
(``.ci/run``) in 24 min 44 s on 15 cores, and all 53 steps passed,
``release-1.5-defs`` (``sha256sum -c runs/release-1.5.sha256``),
``route-l2`` with no overflow and ``clock-insertion-l2`` among them, beside
release 1.0's, 1.1's and 1.4's DEF checks. The derivative's layout lane
took 11.7 minutes.

What is open
------------

- ``make handoff-l2`` fails its comparison with sign-off at the top's
  setup (9.3 ps apart against 3 ps), for the reason above; the 1100 MHz
  grade's read-back is 11.9 ps apart on a path in the same gated solve.
  CI does not run the derivative's hand-off.
- Flat setup at SS is +4.6 ps, and the partitions' registers stand 4.9 ps
  after the top's against the clock-insertion check's 5 ps.
