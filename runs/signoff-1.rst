Whole sign-off runs of both levels (signoff-1)
==============================================

These are the first whole runs of ``signoff run`` at each level, in the
order the levels need: the partition first, then the top, which reads the
partition's run for its ``levels`` check. Each ran alone on 8 cores::

    signoff run signoff/cpe_part.toml -j 8 --record
    signoff run signoff/cpe_top.toml -j 8 --record
    make check-ir-sum

Both end in SIGNOFF PASS. The partition's run is of commit 80f3a8b (15 min,
7.4 GB), the top's of commit 28e4609 (33 min, 14.8 GB), which changes
only the pending list. The layouts are those that commit 221b7b8 builds.
``runs/signoff.csv`` holds the recorded figures.

Runs before these
-----------------

The first whole partition run (at 3afbfe9's configuration, before the
scan entry) failed equivalence: scan is swapped in after synthesis, so 8
scan outputs and every register's next state differed from the netlist
of synthesis. An ``[[inserted]]`` entry with ``scan_en`` held at 0 made
the comparison functional. All other failures were pending rows that
covered nothing.

The first whole top run (layout of 8cce624) failed these checks:

* ``structure``: 13 unread inputs, the register port's byte-address bits
  and ``s_axi_wdata[31:23]``, above the widest register field. They are
  listed under ``[[allow]]`` with that reason.
* ``ir``: a feed point off the end of an M9 strap, and 2.875% drop on VSS
  at the top against 2.5%. The bump columns went from 7 to 15 (quarters of
  each partition, about 32 um apart), the pads from 10 to 16 um, and feed
  points lie only on the straps.
* ``drc``: 92 M4.S.2 markers inside the fakeram, whose drawing from its
  LEF put rails 24 nm from pins; 1,105 M6.W.2 and 191 V7.M7.EN.1 markers
  at the M5-to-M8 via stacks, whose pads spanned the 1.6 um M8 straps.
  The GDS now leaves the fakeram empty as the kit's flow does (sign-off
  takes it as a black box with its LEF pins), and the stacks have at most
  six rows of cuts.

The partition passed DRC in its own first run although it holds the same
fakeram drawing: the deck samples windows, and none of its 47 windows
fell on an SRAM edge. Its GDS changed with the fix, so it was run again.

Verdicts
--------

The top's run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  bench        15 of 15 items passed, 79 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    2 of 2 items passed, 116 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  rtl          6 of 6 items passed, 152 s
    PASS  gatesim      22 of 22 items passed, 302 s
    PASS  power        4 of 4 items passed, 646 s
    PASS  mutants      2 of 2 items passed, 648 s
    PASS  grid         7 of 7 items passed, 726 s
    PASS  lvs          7 of 7 items passed, 742 s
    PASS  electrical   13 of 13 items passed, 861 s
    PASS  parasitics   3 of 3 items passed, 863 s
    PASS  corners      11 of 11 items passed, 863 s
    PASS  slack        36 of 36 items passed, 864 s
    PASS  macros       11 of 11 items passed, 1459 s
    PASS  exceptions   3 of 3 items passed, 1460 s
    PASS  clocks       16 of 16 items passed, 1460 s
    PASS  constrained  19 of 19 items passed, 1460 s
    PASS  sdc          21 of 21 items passed, 1463 s
    PASS  ir           2 of 2 items passed, 1634 s
    PASS  drc          3 of 3 items passed, 1890 s
    PASS  routing      6 of 6 items passed, 1974 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Report lines
------------

::

    cpe_part slack setup/func/SS: 0.022205 ns (at least 0), coef_valid to u_coef_gate.u_icg/ENA
    cpe_part slack hold/func/FF: 0.006338 ns (at least 0), coef_c_y[10] to coef[12]$_SDFF_PP0_/D
    cpe_part ir drop/VDD: 0.37657 % (at most 0.5), 2.64 mV
    cpe_top slack setup/func/SS: 0.044475 ns (at least 0), u_fast_loop.curve_sum[1][2]$_DFF_P_/QN to u_status.sat_count[0]$_SDFFE_PP0P_/D
    cpe_top slack hold/func/FF: 0.007088 ns (at least 0), u_pass_through.stage1_data[546]$_DFF_P_/QN to u_pass_through.stage1_data[416]$_DFF_P_/SI
    cpe_top slack setup/shift/SS: 4.2111 ns (at least 0), s_axi_awaddr[6] to u_axi_regs.cd_settle[8]$_SDFFE_PP0P_/D
    cpe_top ir drop/VSS: 2.3956 % (at most 2.5), 16.8 mV at u_part1 (202.806, 178.041)
    cpe_top routing opens: 0 of 48098 signal nets open
    cpe_top levels cpe_part: build/signoff/cpe_part/report.json says PASS
    check_ir_sum: PASS 0.377% + 2.396% = 2.772%, at most 3.0%

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cpe_part
     - cpe_top
   * - Setup slack, func, SS / TT / FF (ps)
     - +22.2 / +91.7 / +128.4
     - +44.5 / +177.7 / +238.8
   * - Hold slack, func, SS / TT / FF (ps)
     - +12.7 / +9.5 / +6.3
     - +32.9 / +17.7 / +7.1
   * - Setup and hold, shift, SS and FF (ps)
     - +4,584, +6.3
     - +4,211, +7.1
   * - Clock skew, insertion delay at SS, pin slew at TT
     - 13.9 ps, 181 ps, 31.6 ps
     - 19.9 ps, 363 ps, 31.1 ps
   * - Power (mW), worst IR drop
     - 79.8, 0.38%
     - 359.9 with the partitions, 2.40%
   * - Lines, branches, mutants caught
     - 100%, 100%, 29 of 30
     - 100%, 99.6%, 30 of 30
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0

Flat timing of the same layouts (``make flat-timing``): func +21.6 ps
setup at SS and +7.5 ps hold at FF, shift +4,201 ps and +7.5 ps, no
unconstrained endpoint.

Not checked
-----------

DRC samples windows (292 of the top's 1,458). ASAP7 has no LVS deck: the
metal was traced to the cells' pins and no device was extracted. Every SRAM
figure rests on its typical-only view and on the assumed 3 mW a macro.
