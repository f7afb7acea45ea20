Release 1.0 (tag v1.0, commit dae7524)
======================================

``make signoff RELEASE=1`` ran once from a fresh clone of commit dae7524,
the commit tagged ``v1.0``, with an empty ``build/`` and an empty HOME, on
15 cores (layout at 8 threads, sign-off at ``-j 8``). CI had passed at that
commit (28 min 17 s). The variable gives both ``signoff run`` calls
``--release``. The run rebuilt both levels to GDS through the spare cells
and the ``7_eco`` stage, ran ``signoff run`` on the partition and then on
the top, and then the project's own checks on the same layouts. Nothing
else ran on the machine. It took 49 min 9 s, with at most 14,162,448 kB
resident. ``make handoff`` then ran on that build, in 6 min 48 s with at
most 3,654,860 kB resident. Both ended with exit status 0.

The clone lay beside the project's working folder, so ``lock`` was judged,
and ``record`` compared the run's figures with ``runs/signoff.csv`` (run
signoff-2): every item was within 2%.

Report lines
------------

``make signoff RELEASE=1``::

    signoff: commit dae7524, flags '--release'
    13:23:55  commands      pass      0 s
    13:24:03  kit           pass      8 s
    13:25:54  layout-part   pass    111 s
    13:28:21  layout-top    pass    147 s
    13:28:22  bump-points   pass      1 s
    13:28:38  pictures      pass     16 s
    13:40:28  signoff-part  pass    710 s
    14:11:53  signoff-top   pass   1885 s
    14:12:44  flat-timing   pass     51 s
    14:12:47  scan          pass      3 s
    14:12:47  reset-xcheck  pass      0 s
    14:12:47  ir-sum        pass      0 s
    14:13:00  census        pass     13 s
    14:13:03  floorplan     pass      3 s
    14:13:03  route         pass      0 s
    cpe_part: SIGNOFF PASS
    cpe_top: SIGNOFF PASS
    15 passed, 0 failed

The verdicts of ``signoff run``, with ``release`` true and nothing left
unrun in both ``report.json`` files::

    SIGNOFF PASS cpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``levels`` at the top passed on the partition's run, and ``lock`` and
``record`` passed at both levels. The checks that were not applicable say
why: the configuration freezes nothing and lists no ``[[rebuilt]]`` view
and no ``[[fault]]``, the kit has no antenna rules, and the partition holds
no hardened block.

The project's own checks on the same layouts::

    check_flat_timing: PASS 4 report(s)
    scan-sim cpe_part: PASS 8 chains: 8 clk of 1131
    scan-sim cpe_top: PASS 41 chains: 32 through partition of 1131, 8 clk of 785 to 786, 1 axi_clk of 423
    pass  reset-xcheck
    check_ir_sum: PASS 0.418% + 2.389% = 2.807%, at most 3.0%
    census: cpe_part PASS, no SLVT, RVT 74.9%, every instance classified
    census: cpe_top PASS, no SLVT, RVT 72.7%, every instance classified
    census: cpe_top assembled PASS, no SLVT, RVT 74.6%, every instance classified
    check_floorplan: cpe_part PASS
    check_floorplan: cpe_top PASS
    check_route: cpe_part PASS
    check_route: cpe_top PASS

Flat timing's four reports (SS and FF, func and shift) give +24.3 ps of
setup at SS in func and +7.7 ps of hold at FF in both modes (+9.8 ps at
SS), with 0 unconstrained endpoints, as in run signoff-2.

Figures
-------

Sign-off's figures, from ``build/signoff/LEVEL/report.json``. They equal
those of run signoff-2 in every digit given.

.. list-table::
   :header-rows: 1

   * - Figure
     - cpe_part
     - cpe_top
   * - Setup at SS, func / shift (ps)
     - +22.7 / +4,575
     - +50.7 / +4,213
   * - Hold at FF, both modes (ps)
     - +8.1
     - +8.6
   * - Setup at FF, func (ps)
     - +126.6
     - +256.4
   * - Placed cells
     - 57,004 (560 spares)
     - 44,319 (434 spares)
   * - Synthesized cells, registers
     - 50,467, 9,048
     - 23,050, 6,705
   * - RVT share, SLVT cells
     - 74.9%, 0
     - 72.7% (74.6% assembled), 0
   * - Static IR drop, worst rail
     - 0.418%
     - 2.389%
   * - Power at TT
     - 79.5 mW
     - 359.1 mW
   * - Clock skew, insertion at SS
     - 18.7 ps, 179 ps
     - 18.1 ps, 346 ps
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0
   * - Coverage (lines, branches), mutants killed
     - 100%, 100%, 96.7%
     - 100%, 99.6%, 100%

The routed DEF files of both levels are byte for byte those of run
signoff-2 (commit 9e2d33f). The GDS files have the same sizes and differ
only in the BGNLIB and BGNSTR records, which hold the time of writing. The
pictures ``runs/signoff-2-top.png`` and ``runs/signoff-2-part.png`` show
these layouts.

Hand-off views
--------------

``make handoff`` ended ``handoff: PASS, 24 views, 0 failures``. Its
manifest lists 27 files: the 24 views and the reports
``clock_arrival.rpt``, ``readback.rpt`` and ``model_compare.rpt``.

.. list-table::
   :header-rows: 1

   * - View
     - cpe_part (bytes)
     - cpe_top (bytes)
   * - GDS
     - 75,384,846
     - 236,968,210
   * - LEF
     - 85,134
     - 520,375
   * - Liberty SS / TT / FF
     - 1,431,167 / 1,483,355 / 1,476,767
     - 8,131,972 / 8,005,383 / 7,974,766
   * - Netlist, with supply pins
     - 7,161,819, 24,319,790
     - 4,797,923, 92,998,594
   * - SPEF, each corner
     - 38,365,625
     - 48,913,355
   * - SDC func / shift
     - 256,045 / 256,604
     - 1,357,097 / 1,360,189

The manifest names the commit as ``dae7524...-dirty``. The release run had
rewritten ``runs/census.txt``, whose lines then named the DEF files' times
of writing; its counts were unchanged. Since commit c0ad545 the report names
each DEF by its checksum, so that a rebuild leaves the checkout clean.

Read-back, from ``readback.rpt``:

- OpenROAD read both LEF files, the netlists (57,012 instances in the
  partition, 44,325 at the top with 4 partitions and 2 SRAMs), the SPEF
  with 0 unannotated drivers, and the SDC: 0 unconstrained endpoints in
  ``func``, 998 (partition) and 4,096 (top) in ``shift``.
- Top timed through the partition's model, ``func``: setup +38.6 ps at SS,
  hold +8.8 ps at FF. ``shift``: +4,200.4 ps and +12.2 ps. The partition
  alone, ``func``: +21.8 ps at SS and +8.7 ps at FF.
- The power netlists: every cell's VDD and VSS connected, the SRAMs' supply
  pins open (they have no power pins in their view).
- KLayout: ``cpe_part.gds`` has top cell ``cpe_part``, 153 cells and 8
  SRAMs; ``cpe_top.gds`` has top cell ``cpe_top``, 199 cells, 4 partitions
  and 34 SRAMs.

The model comparison (``model_compare.rpt``) gives a largest difference of
0.3 ps between the partition's timing model and its routed netlist at SS
and FF over all arc groups. The table stands in the Integration Notes,
section Views.

Mean clock arrivals, from ``clock_arrival.rpt`` (SS / TT / FF, ps): the
partition's ``clk`` 180.8 / 132.2 / 105.6; the top's ``clk``
343.9 / 252.8 / 202.1 and ``axi_clk`` 342.9 / 252.5 / 199.8.

What was not run
----------------

- CI's own steps were not part of this run: equivalence by the project's
  own rule, the hand-off and reset-edge selftests and the early checks ran
  in CI at the same commit.
- DRC ran on sampled windows: 47 of 234 in the partition and 292 of 1,458
  at the top. Markers in rules that stock blocks break too (17,109 and
  206,128) are not judged.
- ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The SRAMs are black boxes taken as
  their LEF pins, and at the top the partition is traced to its pins.
- Sign-off's RTL-to-netlist comparison was not a full proof: 1,415 of
  27,989 compare points in the partition and 1 of 22,820 at the top rest
  on 20,000 random cycles. Equivalence is compared with ``scan_en`` at 0.
- Every figure through an SRAM rests on its typical-only view, and power
  and IR drop on the assumed 3 mW per SRAM.
