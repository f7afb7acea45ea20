Engineering change 2: the settle at the first rise of SLOW_EN (eco-2)
=====================================================================

The slow loop's SLOW_EN rise detector, ``u_slow_loop.previous_slow_en``,
reset to 1, release 1.0's SLOW_EN. Engineering change 1 made the shadow
that it follows (``u_combine.shadow_slow_en``) reset to 0 but left the
detector's memory at 1. When software wrote CD_SETTLE and SLOW_EN = 1
after a core reset and before the first block, block 0 saw no rise, the
settle was not loaded again, and the first dispersion update followed the
1,024 blocks that the end of the reset had loaded: after partition edge
24,607 instead of 8,351 at four lanes (Specification, section Slow loop).

The detector now resets to ``CTRL_RESET[1]``, in the RTL and in the model.
Release 1.0's sources keep 1, and its routed DEFs still match release
1.0's SHA-256. Each delivered top with release 1.1's function carries the
change in metal on its released layout (Specification, section Change 2):

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Release
     - Sign-off design
     - Layout before the change
   * - 1.6
     - ``cpe_top_eco2``
     - release 1.1's top, rebuilt from release 1.0 and change 1
   * - 1.7
     - ``cpe_top_1100``
     - release 1.4's top, 1100 MHz
   * - 1.8
     - ``cpe_top_l2``
     - release 1.5's top, two-lane derivative

The partitions do not change, and their sign-off runs again in each
release run.

The new run before and after the mend
-------------------------------------

``+test=settle_first_block`` (the specification's bench patch) writes
CD_SETTLE = 8 and SLOW_EN after both resets and before block 0, and
expects SETTLING = 0 in block 12 and the first update after partition edge
BLOCK_CYCLES × 520 + 31.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Design
     - Before the mend
     - After
   * - RTL, 1050 MHz sources (4 lanes)
     - FAIL: STATUS 00001800 in block 12; no update by partition edge
       8,417, expected after 8,351
     - PASS, first update after partition edge 8,351
   * - RTL, 1100 MHz sources (4 lanes, clock gates)
     - FAIL, the same two errors
     - PASS, 8,351
   * - RTL, derivative (2 lanes)
     - FAIL: STATUS 00001800 in block 12; no update by partition edge
       16,801, expected after 16,671
     - PASS, 16,671
   * - Netlist, 1050 MHz top (change 1 / change 2)
     - FAIL, the same two errors (``eco2-gate-selftest``)
     - PASS, 26 s (``eco2-gate-sim``)
   * - Netlists of the grades (release 1.4's and 1.5's tops / the changed
       tops)
     - see the release runs below (``eco2-gate-selftest``)
     - see the release runs below (``eco2-gate-sim``)

Sign-off's design check admits twelve bench runs, and each sign-off
design of release 1.1's function lists twelve, so the first release run
of the derivative (commit 0f59b58) failed its design check on both levels
with ``bench/runs: 13 runs (at most 12)`` once ``settle_first_block`` was
added to them. The designs keep the twelve runs that their releases were
signed off with, and ``settle_first_block`` runs in the project's own
steps of each sign-off run and of CI: on the RTL in ``eco1-sim`` (1050
MHz sources), ``eco2-sim`` (the 1100 MHz grade's, with its clock gates)
and ``l2-sim``, and on the netlists in ``eco2-gate-selftest`` (before the
change) and ``eco2-gate-sim`` (after). Sign-off's bench, gatesim, coverage
and mutants checks do not run it.

The RTL runs were built by Verilator from copies of the patched sources
before and after the mend, at commit f0613a9 with the specification's
bench patch and at 392e52f. The model's new unit test
(``test_slow_en_written_before_first_block``) fails on the unmended model
with no update in its run and passes with the mend at both lane counts.
No case changes: release 1.1's cases and the derivative's generate
byte for byte as committed.

A new layout was tried first
----------------------------

Each grade's top was first laid out anew from the mended RTL (commit
392e52f's sources). The one-gate change in synthesis gave a different
placement, and neither top closed:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Top
     - After the ECO stage, func at SS
     - Global route
   * - 1100 MHz grade
     - setup -52.7 ps, TNS -323.4 ps
     - not judged
   * - Derivative
     - setup -16.1 ps, TNS -215.4 ps at ``corr_data`` outputs of
       ``u_part2`` behind four hold buffers
     - 1 track of overflow into detailed routing (0 allowed)

The grades therefore keep their released layouts: synthesis reads the
patched sources with ``eco/eco2/rtl.patch`` taken back out, the routed
top is finished into ``cpe_top/base`` and matches release 1.4's and 1.5's
top DEF byte for byte, and the change writes the finished stage from it.

The reset net of the change
---------------------------

The first script took ``released`` from the net that change 1 used, the
inverter's output behind the core reset's last flop. On the grades' tops
that net is the trunk of a buffer tree with wiring on M5 to M7, and the
change routes every net it touches again on M2 to M4, so sign-off's
``frozen`` check on the derivative failed 6 of 20 items::

    fail layer/V4: 1 changes: _07577_ (VIA45 gone from 167.724 24.876)
    fail layer/M7: 1 changes: _07577_ (VIA67 gone from 184.464 27.6)

The script now takes the net of that buffer tree nearest the register
among the nets wired on M4 and below (``core_reset_released_near``), and
``frozen`` passes 20 of 20 at both grades (282 s and 301 s, ``signoff run
--only frozen``). On the 1050 MHz top the trunk itself qualifies, and
change 1's layout still matches release 1.1's SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 12 24 20 20 24

   * - Release
     - Spare, distance
     - ``released`` net
     - D pin setup / hold at SS, FF before
     - after
   * - 1.6
     - ``spare_slow_loop_4_11``, 16.0 um
     - ``_07567_``
     - +400.2 / +47.9 ps
     - +283.7 / +84.1 ps
   * - 1.7
     - ``spare_slow_loop_0_11``, 4.2 um
     - ``net4203``
     - +332.1 / +44.0 ps
     - +280.4 / +63.0 ps
   * - 1.8
     - ``spare_slow_loop_0_11``, 7.0 um
     - ``net30694``
     - +477.5 / +46.2 ps
     - +416.3 / +69.7 ps

Each change routes 4 nets with 0 router violations and 0 antennas, and
the tops' worst slacks in both modes at SS and FF stay as they were
(``eco2-time``, ``change-time``). Equivalence passes in both links at all
three tops (21 to 33 s a link). The tops before the change fail the
layout link inside ``u_slow_loop``: the 1050 MHz and 1100 MHz tops with
no answer under a guessed pairing at the register, whose name carries its
reset value (``previous_slow_en$_SDFFE_PP0P_`` in the patched netlist,
``PP1P`` in the layout), and the derivative NOT-EQUIVALENT at
``u_slow_loop.u_window_y.u_macro.ce_in`` in frame 223.

Pictures of the changed nets: ``runs/eco-2-1050-close.png``,
``runs/eco-2-1100-close.png``, ``runs/eco-2-l2-close.png``.

Release runs
------------

Each release ran its sign-off target with ``RELEASE=1`` from a fresh
clone of commit d835e43 beside the specification's lock, with an empty
HOME, one sign-off run at a time; release 1.6 ran again at commit 8ab68c1
(below). A release's own checks after its top's
sign-off overlapped the next release's layout steps.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Release
     - Run
     - Outcome
   * - 1.8
     - ``make signoff-l2 RELEASE=1``, 16:07 to 17:49
     - 26 of 26 steps passed. ``SIGNOFF PASS cpe_part_l2: 29 passed``,
       ``SIGNOFF PASS cpe_top_l2: 31 passed`` (``frozen`` 20 of 20). The
       synthesized netlists, the partition's DEF, the top's DEF before
       the change (release 1.5's) and after it match
       ``runs/release-1.8.sha256``.
   * - 1.6, first run
     - ``make signoff-eco2 RELEASE=1``, from 18:37
     - Release 1.0's DEFs and change 1's DEF matched their sums, and the
       partition passed (``SIGNOFF PASS cpe_part: 29 passed``). The top
       failed: ``SIGNOFF FAIL cpe_top_eco2 (not signed off): 30 passed;
       failed: record`` (``runs/signoff.csv has no row for cpe_top_eco2:
       run once with --record, and commit it``). ``frozen`` passed 20 of
       20. The step ``ir-sum``, which needs the top's pass, did not run;
       the two reports give 0.418% + 2.389% = 2.807%. The step
       ``equivalence`` failed on its selftest: both links passed (12 s and
       16 s), and change 1's top came out NOT-EQUIVALENT first at
       ``s_axi_rdata[11]`` (SETTLING's read-back bit) in frame 11,156, not
       inside ``u_slow_loop``, where the runs at 3 threads had found it.
       The selftest takes either from commit 359ec14. 21 of 24 steps
       passed; the bench's 13 runs, the gate-level runs, flat timing
       (+24.3 ps setup at SS, +7.7 ps hold at FF), scan, census (RVT
       72.7% at the top), floorplan and route passed.
   * - 1.6, record
     - ``signoff run signoff/cpe_top_eco2.toml --record -j 8`` on the
       first run's build at commit 8f03402, 21:09 to 21:50, alone
     - ``SIGNOFF PASS cpe_top_eco2: 30 passed; not applicable: antenna,
       rebuilt, faults, record`` ("16 figures were written to
       runs/signoff.csv, not compared"). The rows are committed in
       8ab68c1: setup +50.72 ps, hold +8.61 ps, 22,974 cells, 359.06 mW,
       1,007,430 um of wire, 31,356 timed endpoints. An earlier
       ``--record`` run at 19:46, beside a CI run and the first run's own
       checks, was killed by the kernel's out-of-memory killer about
       7 minutes in (a sign-off process of 11.8 GB) and wrote no row.
       ``--record`` with ``--release`` is refused ("CI and releases
       compare figures with the record; write it in a run of your own").
   * - 1.6
     - ``make signoff-eco2 RELEASE=1`` from a fresh clone of commit
       8ab68c1, 21:57 to 23:26, alone
     - 24 of 24 steps passed. ``SIGNOFF PASS cpe_part: 29 passed``,
       ``SIGNOFF PASS cpe_top_eco2: 31 passed`` (``record`` 18 of 18,
       ``frozen`` 20 of 20). Release 1.0's DEFs and change 1's DEF match
       their SHA-256; the IR-drop sum is 0.418% + 2.389% = 2.807%; flat
       timing +24.3 ps setup at SS, 0 unconstrained endpoints; both
       equivalence links EQUIVALENT and both selftests failing as they
       must (change 1's top first differs at ``s_axi_rdata[11]`` in frame
       11,156); the bench's 13 runs, gate-level runs, scan, census,
       floorplan and route passed. Tagged ``v1.6``.
   * - 1.7
     - ``make signoff-1100 RELEASE=1``, 17:22 to 18:49
     - 25 of 25 steps passed. ``SIGNOFF PASS cpe_part_1100: 29 passed``,
       ``SIGNOFF PASS cpe_top_1100: 31 passed`` (``frozen`` 20 of 20). The
       DEFs and netlists match ``runs/release-1.7.sha256``, the top
       before the change release 1.4's.

Release 1.7's figures are release 1.4's: partition setup +4.5 ps and
hold +8.9 ps, top +24.0 ps and +7.8 ps; flat timing +10.4 ps setup at SS
and +2.3 ps hold at FF with 0 unconstrained endpoints; IR drop 0.470% +
1.763% = 2.233%; power at TT 62.712 mW a partition and 285.050 mW for the
block; the partitions' registers +0.8 ps after the top's. The project's
gate-level runs::

    pass  gate-level test=ctrl_reset on build/g1100/cpe_top/8_finish.v  (107 s)
    pass  gate-level test=settle_first_block on build/g1100/cpe_top/8_finish.v  (34 s)
    pass  eco2-gate-selftest: settle_first_block fails on build/g1100/cpe_top/base/8_finish.v with the expected errors

Release 1.8's figures are release 1.5's: partition setup +24.7 ps and
hold +10.2 ps, top +14.0 ps and +9.2 ps; flat timing +4.6 ps setup at SS
and +10.0 ps hold at FF with 0 unconstrained endpoints; IR drop 0.326% +
1.445% = 1.771%; power at TT 43.166 mW a partition and 204.069 mW for the
block; the partitions' registers +4.9 ps after the top's. The top's
census moves one spare into logic (RVT 76.7%, ``runs/census-l2.txt``).
The project's gate-level runs took 1,023 s, 980 s of it for
``ctrl_reset`` at two lanes::

    pass  gate-level test=ctrl_reset on build/l2/cpe_top/8_finish.v  (980 s)
    pass  gate-level test=settle_first_block on build/l2/cpe_top/8_finish.v  (23 s)
    pass  eco2-gate-selftest: settle_first_block fails on build/l2/cpe_top/base/8_finish.v with the expected errors

Release 1.6's figures are release 1.1's (setup and hold above). Its
project gate-level runs at commit 8ab68c1 (``gate-sim``, 271 s)::

    pass  gate-level test=ctrl_reset on build/eco2/cpe_top/cpe_top_eco2.v  (14 s)
    pass  gate-level test=settle_first_block on build/eco2/cpe_top/cpe_top_eco2.v  (19 s)
    pass  eco2-gate-selftest: settle_first_block fails on build/eco1/cpe_top/cpe_top_eco1.v with the expected errors
    pass  eco1-gate-selftest: ctrl_reset fails on release 1.0's routed top with the expected errors

``make handoff-1100`` on release 1.7's build: ``handoff: PASS, 24 views, 0
failures``. ``make handoff`` on a build of commit 7747512, whose layouts
are release 1.6's (the same DEF sums): PASS, 24 views.

``make handoff-l2`` on release 1.8's build delivered the 26 views and read
them back with one failure, release 1.5's listed miss unchanged::

    FAIL signoff cpe_top: setup 4.7 ps read back (func ss) against 14.0 ps signed off (cpe_top_l2), -9.3 ps, more than 3 ps apart
    signoff cpe_top: hold 10.0 ps read back (func ff) against 9.2 ps signed off (cpe_top_l2), +0.8 ps

Sign-off's checks on settle_first_block
---------------------------------------

Sign-off's design check admits twelve bench runs, and each design of
release 1.1's function lists twelve. ``make signoff-settle`` (commit
a31bd04) writes a copy of the top's design description whose bench lists
``+test=settle_first_block`` alone (``scripts/bench_listing.py``) and runs
``signoff run`` on the top's configuration with that copy, ``--only
design,bench,gatesim``. It passes only when all three pass. Each ran at
three threads on a build whose DEFs match the release's SHA-256: release
1.6's release build (commit 8ab68c1) and the CI build of 8ab68c1 for the
grades::

    cpe_top_eco2   PASS design 14 of 14, bench 5 of 5 (119 s), gatesim 2 of 2 (198 s)
    cpe_top_1100   PASS design 14 of 14, bench 5 of 5 (72 s), gatesim 2 of 2 (189 s)
    cpe_top_l2     PASS design 14 of 14, bench 5 of 5 (66 s), gatesim 2 of 2 (178 s)
    each: synth/test=settle_first_block and final/test=settle_first_block "passes from seed1, seed2, seed3, ones"
    SIGNOFF PARTIAL cpe_top_eco2 (not signed off): 3 passed; not run: lock, coverage, mutants, ...

With ``SETTLE_RUNS=+test=settle_first_blok`` on release 1.6's build the
target failed (exit 2), with ``SIGNOFF FAIL cpe_top_eco2 (not signed off):
1 passed; failed: bench, gatesim`` ("ERROR edge 0: unknown test
settle_first_blok"). The target was not run on the tops before change 2;
the project's ``eco2-gate-selftest`` shows the run failing there.

CI
--

A CI run of commit d835e43 (``.ci/run`` from a fresh clone, empty HOME,
15 cores, beside release 1.6's record run) passed 56 of 57 steps in
32 min. ``equivalence-rtl-top-1100`` failed (``eq-rtl cpe_top: FAIL,
release: not equivalent (exit 1 after 43 s)``), because release 1.2's
reference of the top lacked change 2's RTL patch. Commit 7f77ec3 applies
it, and ``make GRADE=1100 equivalence-rtl-top-open
equivalence-rtl-top-open-selftest solve-gates solve-gates-selftest`` then
passed on this build.

Commit 8ab68c1: ``.ci/run`` from a fresh clone with an empty HOME, 15
cores, alone, ``57 passed, 0 failed, 29 min``. Commit a31bd04, which adds
the steps ``settle``, ``settle-1100`` and ``settle-l2`` (``make
signoff-settle``, 207 s, 210 s and 228 s), the same way: ``60 passed, 0
failed, 32 min``.

Open
----

- ``settle_first_block`` is outside the sign-off designs' twelve bench
  runs, so the whole sign-off runs passed without it; sign-off's design,
  bench and gatesim checks run it only in ``make signoff-settle``, with a
  PARTIAL verdict, and its coverage and mutants checks not at all.
