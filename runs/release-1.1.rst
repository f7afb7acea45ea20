Release 1.1 (tag v1.1, commit 814e57d)
======================================

Release 1.1 is release 1.0 with engineering change 1 (SLOW_EN off after
reset, ``runs/eco-1.rst``). ``make signoff-eco1 RELEASE=1`` ran once from a
fresh clone of commit 814e57d, the commit tagged ``v1.1``, with an empty
``build/`` and an empty HOME, on 15 cores (layout at 8 threads, sign-off at
``-j 8``). The variable gives both ``signoff run`` calls ``--release``. The
run rebuilt release 1.0's partition and top to GDS from the committed
files and checked their routed DEFs against release 1.0's SHA-256, applied
the patches to a copy of the sources, synthesized the patched RTL, ran the
change script on release 1.0's routed top, ran ``signoff run`` on the
partition and then on the changed top (``signoff/cpe_top_eco1.toml``), and
then the project's own checks on the same layouts. It took 1 h 16 min 51 s,
with at most 16,844,988 kB resident, and ended with exit status 0. A CI run
of the same commit shared the machine for its first 41 minutes, on 7 of the
15 cores, and passed (below). ``make handoff`` then ran on that build
(below).

The clone lay beside the project's working folder, so ``lock`` was judged,
and ``record`` compared the run's figures with ``runs/signoff.csv``
(``cpe_part`` from run signoff-2, ``cpe_top_eco1`` from the change's record
run at d65e9bd): every item passed.

Report lines
------------

``make signoff-eco1 RELEASE=1``::

    signoff-eco1: commit 814e57d, flags '--release'
    21:18:12  commands      pass      0 s
    21:18:22  kit           pass     10 s
    21:21:02  layout-part   pass    160 s
    21:24:05  layout-top    pass    183 s
    21:24:06  release-defs  pass      1 s
    21:24:06  sources       pass      0 s
    21:24:18  synthesis     pass     12 s
    21:26:09  eco-layout    pass    111 s
    21:26:20  eco-timing    pass     11 s
    21:26:52  pictures      pass     32 s
    21:41:37  signoff-part  pass    885 s
    22:21:22  signoff-top   pass   2385 s
    22:27:36  bench-release pass    374 s
    22:31:45  gate-sim      pass    249 s
    22:33:20  equivalence   pass     95 s
    22:34:22  flat-timing   pass     62 s
    22:34:26  scan          pass      4 s
    22:34:27  reset-xcheck  pass      1 s
    22:34:27  ir-sum        pass      0 s
    22:34:37  census        pass     10 s
    22:34:50  floorplan     pass     13 s
    22:35:03  route         pass     13 s
    cpe_part: SIGNOFF PASS
    cpe_top_eco1: SIGNOFF PASS
    22 passed, 0 failed

The routed DEFs of release 1.0 rebuilt with release 1.0's SHA-256
(``eco/eco1/release-1.0.sha256``)::

    build/cpe_part/8_finish.def: OK      ed9501fa478b579a...
    build/cpe_top/8_finish.def: OK       62ac373babfe8704...

The verdicts of ``signoff run``, with ``release`` true and nothing left
unrun in both ``report.json`` files::

    SIGNOFF PASS cpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

At the changed top ``lock``, ``record``, ``frozen``, ``goals``, ``levels``,
``rtl`` (against the patched RTL) and ``equiv`` (against the patched RTL's
synthesized netlist) passed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       20 of 20 items passed, 299 s
    PASS  gatesim      24 of 24 items passed, 352 s
    PASS  rtl          7 of 7 items passed, 484 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The checks that were not applicable say why: the kit has no antenna rules,
no configuration lists a ``[[rebuilt]]`` view or a ``[[fault]]``, the
partition's configuration freezes nothing, and the partition holds no
hardened block.

Frozen figures, against release 1.0's routed top: ``cells_added`` 0,
``cells_removed`` 0, ``cells_moved`` 0, ``cells_resized`` 0 (goals at most
0), ``nets_rerouted`` 8 (goal at most 9); ports, clock tree, placement,
base layers, pins, pin order, outline and the layers V0, V4, M5 to V9 and
Pad with 0 changes each. The change's DEF has the same SHA-256
(d30214a829fe...) as in the record run at d65e9bd.

The project's own checks on the same layouts::

    pass  eco1-bench-selftest: ctrl_reset fails on release 1.0's RTL with the expected errors
    pass  gate-level RUN on build/eco1/cpe_top/cpe_top_eco1.v   for each of the 12 runs of the patched bench
    pass  eco1-gate-selftest: ctrl_reset fails on release 1.0's routed top with the expected errors
    equivalence proof 1: PASS in 15 s                 the patched synthesized netlist against the patched RTL
    equivalence proof 2: PASS in 18 s                 the changed layout's netlist against that netlist
    equivalence: PASS, the designs differ first at s_axi_rdata[1], as expected    release 1.0's top against the patched netlist
    equivalence: PASS, the designs differ first at s_axi_rdata[1], as expected    the changed netlist against release 1.0's RTL
    check_flat_timing: PASS 4 report(s)
    scan-sim cpe_part: PASS 8 chains: 8 clk of 1131
    scan-sim cpe_top: PASS 41 chains: 32 through partition of 1131, 8 clk of 785 to 786, 1 axi_clk of 423
    pass  reset-xcheck
    pass  reset-xcheck-selftest: the check fails with the core reset unknown
    check_ir_sum: PASS 0.418% + 2.389% = 2.807%, at most 3.0%
    census: cpe_part PASS, no SLVT, RVT 74.9%, every instance classified
    census: cpe_top PASS, no SLVT, RVT 72.7%, every instance classified
    census: cpe_top assembled PASS, no SLVT, RVT 74.6%, every instance classified
    check_floorplan: cpe_top PASS
    check_route: cpe_top PASS

The two proofs' own lines stand in ``tools/logs/release-1.1-equivalence.txt``;
they are given here in the project's words. Flat timing's four reports give +24.3 ps of setup at SS in func and +7.7 ps
of hold at FF in both modes (+9.8 ps at SS), with 0 unconstrained
endpoints, as in release 1.0. The census counts the three spares that the
change used as logic and the other 431 of the top's spares in the spare
row (``runs/census-eco1.txt``, which the run wrote unchanged). The
pictures it drew are byte for byte ``runs/eco-1-top.png``,
``runs/eco-1-close.png`` and ``runs/release-1.1-part.png`` (the routed
partition with its wiring).

Figures
-------

Sign-off's figures, from ``build/signoff/LEVEL/report.json``. The
partition's equal release 1.0's in every digit given.

.. list-table::
   :header-rows: 1

   * - Figure
     - cpe_part
     - cpe_top (changed)
     - cpe_top, release 1.0
   * - Setup at SS, func / shift (ps)
     - +22.7 / +4,575
     - +50.7 / +4,212
     - +50.7 / +4,213
   * - Hold at FF, both modes (ps)
     - +8.1
     - +8.6
     - +8.6
   * - Setup at FF, func (ps)
     - +126.6
     - +256.4
     - +256.4
   * - Placed cells
     - 57,004 (560 spares)
     - 44,319 (431 spares, 3 used)
     - 44,319 (434 spares)
   * - Synthesized cells
     - 50,467
     - 23,048 (patched RTL)
     - 23,050
   * - RVT share, SLVT cells
     - 74.9%, 0
     - 72.7% (74.6% assembled), 0
     - the same
   * - Static IR drop, worst rail
     - 0.418%
     - 2.389%
     - 2.389%
   * - Power at TT
     - 79.5 mW
     - 359.1 mW
     - 359.1 mW
   * - Clock skew, insertion at SS
     - 18.7 ps, 179 ps
     - 18.1 ps, 346 ps
     - 18.1 ps, 346 ps
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - Coverage (lines, branches), mutants killed
     - 100%, 100%, 96.7%
     - 100%, 99.6%, 100% (patched RTL)
     - 100%, 99.6%, 100%

Hand-off
--------

``make handoff`` on that build, in the same clone, built release 1.1's
views from the changed top and read each back, in 8 min 51 s with at most
3,655,160 kB resident, exit status 0::

    handoff: PASS, 24 views, 0 failures
    readback cpe_top func: sdc cpe_top.func: clocks axi_clk, clk, 0 unconstrained endpoints
    readback cpe_top shift: sdc cpe_top.shift: clocks axi_clk, clk, 0 unconstrained endpoints
    readback cpe_part shift: sdc cpe_part.shift: clocks clk, 0 unconstrained endpoints
    readback cpe_top shift: slack shift ss: setup 3719.7 ps, tns 0.0 ps, hold 31.1 ps, tns 0.0 ps
    readback cpe_top func: slack func ff: setup 259.0 ps, tns 0.0 ps, hold 8.8 ps, tns 0.0 ps
    gds cpe_top.gds: top cell cpe_top, 199 cells, 4 cpe_part, 34 fakeram_256x64

In shift mode the read-back now times every endpoint of both levels with
the delivered SDC (0 unconstrained, where release 1.0 left 998 in the
partition and 4,096 at the top untimed). The partition's timing model is
within 0.3 ps of its routed timing on every arc group at SS and FF
(``model_compare.rpt``). ``MANIFEST.tsv`` gives commit 814e57d for every
view; the top's netlist ``cpe_top.v`` has SHA-256 4a9db026...

CI
--

CI (``.ci/run``) at commit 814e57d, from a fresh clone with an empty HOME,
on 7 of the 15 cores beside the release run: 22 passed, 0 failed, in 41
minutes. The ``eco-gate-sim`` step ran and passed (62 s) but was not in CI's
count; commit 58885cd adds it, and commit 7cb21af makes CI fail any step
that runs without being counted.

CI at commit 7c27cac (this record's first commit), from a fresh clone with
an empty HOME and nothing else on the machine: 23 passed, 0 failed, in 31
min 15 s with at most 8,178,080 kB resident. Its longest steps were
sign-off's layout checks on the routed top (1,524 s) and on the partition
(915 s); the change's steps took ``eco-layout`` 123 s, ``eco-frozen``
197 s, ``eco-equivalence`` 82 s, ``eco-gate-sim`` 37 s and ``eco-bench``
657 s.
