Hand-off views of release 1.4 and of the two-lane derivative (handoff-1)
=========================================================================

This run reads back release 1.4's hand-off views with the partition models
whose clock-to-output tables are timed again at every index point
(``runs/model-1.rst``), and builds the first hand-off views of the two-lane
derivative. Both ran on copies of finished builds: ``build/g1100`` with
release 1.4's layouts and ``build/l2`` with the layouts of run l2-1's
second pass. Make remade no layout in either (``make -n`` before each
target). The routed DEFs' SHA-256 sums match the releases::

    sha256sum -c (runs/release-1.4.sha256, 8_finish.def lines)
    build/g1100/cpe_part/8_finish.def: OK
    build/g1100/cpe_top/8_finish.def: OK
    d93805e1...  build/l2/cpe_part/8_finish.def, as run l2-1
    a8745980...  build/l2/cpe_top/8_finish.def, as run l2-1's second pass

Release 1.4
-----------

``make handoff-1100`` at commit b030d22, from an empty hand-off folder with
4 threads, took 9 min 25 s::

    view_tables: late rise: largest shift -0.669 ps (corr_data[21])
    handoff: PASS, 24 views, 0 failures

The partition's model now lies within 0.1 ps of the routed timing at SS
and FF (``model_compare.rpt``, largest difference 0.1 ps), where release
1.4's record gave 0.6 ps. The ``corr_`` clock-to-output maximum reads
430.0 ps in both at SS, and 228.2 ps in both at FF.

.. list-table:: Read-back against sign-off's recorded figures, release 1.4 (ps)
   :header-rows: 1

   * - Level, figure
     - Read-back (worst corner and mode)
     - Sign-off (``cpe_*_1100``)
   * - Partition setup at SS
     - +4.3
     - +4.5
   * - Partition hold at FF
     - +9.1
     - +8.9
   * - Top setup at SS
     - +12.1
     - +24.0
   * - Top hold at FF
     - +7.8
     - +7.8

The top's setup differs by 11.9 ps. The read-back's worst path is
``u_solve_x.u_mult_c0.partial[2][1]`` to ``product[52]`` inside the gated
solve, with its capture clock 52.8 ps earlier than its launch clock. The
router's own timing after the ECO stage reads the same path at +11.9 ps,
while sign-off's worst top setup is the ``u_mult_c2`` multiply at +24.0 ps.
The delivered views therefore time the grade's top 12 ps worse than its
sign-off. The cause was not looked for. The new comparison with sign-off
(below) is not turned on for the grades, and would refuse this build.

``make GRADE=1100 handoff-selftest`` (2 threads, next to the derivative's
runs, 32 minutes) refused every damaged view for its own reason::

    handoff-selftest: PASS the check refuses empty_spef: FAIL .../empty_spef/handoff/cpe_top_ff.spef: empty
    handoff-selftest: PASS the check refuses cut_gds: FAIL .../cut_gds/gds.rpt: .../cut_gds/handoff/cpe_part.gds: unreadable (unexpected end of file)
    handoff-selftest: PASS the check refuses cut_lef: FAIL .../cut_lef/handoff/cpe_top.lef: no complete MACRO with a SIZE
    handoff-selftest: PASS the check refuses sourced_sdc: FAIL .../sourced_sdc/handoff/cpe_part.func.sdc: still uses 'source'
    handoff-selftest: PASS the check refuses untimed_shift: FAIL .../untimed_shift/readback_cpe_part_shift.rpt: sdc cpe_part.shift: clocks clk, 3302 unconstrained endpoints
    handoff-selftest: every damaged view fails the check

Two-lane derivative
-------------------

``make handoff-l2`` (the same as ``make GRADE=l2 handoff``) writes the
derivative's views into ``build/l2/handoff``. Before this run, ``make
GRADE=l2 handoff`` would have built release 1.1's change tree on the
derivative's routed top. For ``GRADE=l2`` the Makefile turns on two
additions to the grades' hand-off (``HANDOFF_DEF``, ``HANDOFF_SIGNOFF``):

- ``cpe_part.def`` and ``cpe_top.def``, the routed DEF of both levels,
  which the check reads for a complete file, the level's name, its die
  against the abstract, its signal pins against the abstract and its
  components against the netlist with supply pins.
- A comparison of each level's worst setup and hold, over every corner and
  mode of the read-back, with sign-off's rows of ``cpe_part_l2`` and
  ``cpe_top_l2`` in ``runs/signoff.csv``. It fails on a gap over 3 ps: the
  derivative's figures lie up to 1.7 ps apart, and the first pass's top
  signed off with 3.8 ps less hold than the recorded one.

For every build, the model comparison now fails when an output's
clock-to-output lies over 0.5 ps from the routed timing at SS.

The grades' hand-off keeps its views and read-back. ``make handoff-1100``
ran again on the same build at commit 9f741ee (7 min 43 s with 2 threads).
Its layout stamps did not change, so only the read-back and the comparison
ran. ``readback.rpt`` and all 24 views came out byte for byte as before,
and ``model_compare.rpt`` gained one line::

    outputs at ss: largest difference 0.1 ps (sum clock-to-output min), within 0.5 ps

``make GRADE=1100 handoff-check-selftest`` then refused the late model
(0.6 ps on ``corr_`` at SS).

``make handoff-l2`` at commit 95b4aad, with 2 threads, took about
10 minutes and wrote 29 files::

    view_tables: 884 tables of 221 outputs refilled over 6 clock slews (SS)
    view_tables: late fall: largest shift -0.533 ps (corr_data[19])
    def cpe_part: 115.668 x 150.93 um, 214585 components, 449 pins (447 signal), 37749 nets
    def cpe_top: 490.32 x 245.16 um, 1248977 components, 2709 pins (2709 signal), 54455 nets
    gds cpe_part.gds: top cell cpe_part, 157 cells, 8 fakeram_256x64
    gds cpe_top.gds: top cell cpe_top, 205 cells, 4 cpe_part, 34 fakeram_256x64
    signoff cpe_part: setup 24.6 ps read back (func ss) against 24.7 ps signed off (cpe_part_l2), -0.1 ps
    signoff cpe_part: hold 10.4 ps read back (func ff) against 10.2 ps signed off (cpe_part_l2), +0.2 ps
    signoff cpe_top: setup 11.6 ps read back (func ss) against 12.8 ps signed off (cpe_top_l2), -1.2 ps
    signoff cpe_top: hold 11.8 ps read back (func ff) against 10.1 ps signed off (cpe_top_l2), +1.7 ps
    handoff: PASS, 26 views, 0 failures

The abstracts give the partition 447 signal pins (100 north, 347 south) and
the top 2,709 (400 north, 193 south, 1,091 west, 1,025 east), that is
``pe_data[255:0]`` and ``corr_data[127:0]`` at the top. The read-back
linked 4 partitions and 2 SRAMs at the top with 0 unconstrained endpoints
in both modes at both levels. The top's worst setup is the same path as
sign-off's, ``u_part2`` ``sum_x0[9]`` into ``u_pair_high.pair_x0[21]``, and
its worst hold the same pass-through scan link.

The partition's model against its routed netlist::

    group  dir  figure                 ss view  ss routed   diff   ff view  ff routed   diff
    ----------------------------------------------------------------------------------------
    pe     in   setup                     98.1       98.2   -0.1      40.8       40.8   +0.0
    pe     in   hold                     119.4      119.4   +0.0      76.9       77.0   -0.1
    coef   in   setup                     35.0       35.1   -0.1       5.3        5.3   +0.0
    coef   in   hold                     109.9      109.9   +0.0      75.2       75.2   +0.0
    reset  in   setup                    176.4      168.7   +7.7      93.7       93.5   +0.2
    reset  in   hold                      87.9       85.1   +2.8      59.2       59.2   +0.0
    scan   in   setup                    -19.2      -19.1   -0.1     -29.5      -29.5   +0.0
    scan   in   hold                     106.7      106.7   +0.0      77.6       77.7   -0.1
    corr   out  clock-to-output max      431.5      431.4   +0.1     227.5      227.5   +0.0
    corr   out  clock-to-output min      295.6      295.6   +0.0     165.0      165.0   +0.0
    sum    out  clock-to-output max      365.0      365.0   +0.0     208.7      208.7   +0.0
    sum    out  clock-to-output min      264.9      264.9   +0.0     149.0      149.0   +0.0
    scan   out  clock-to-output max      378.1      378.1   +0.0     200.1      200.2   -0.1
    scan   out  clock-to-output min      272.6      272.6   +0.0     148.4      148.4   +0.0

    largest difference: 7.7 ps
    outputs at ss: largest difference 0.1 ps (corr clock-to-output max), within 0.5 ps

Every output lies within 0.1 ps at SS and FF. The reset input does not:
the model reads ``rst_n``'s setup at SS 7.7 ps above the routed netlist
and its hold 2.8 ps above, while the grades' models match it within
0.1 ps. Both are pessimistic for the top, and the top's read-back meets
timing with them. The model's ``rst_n`` constraint tables are the router's
as written, since only clock-to-output tables are timed again, and the
cause was not looked for.

``make GRADE=l2 handoff-check-selftest`` took 6 s on the run's own
reports::

    handoff-check-selftest: PASS the comparison refuses late_model: outputs at ss: largest difference 0.7 ps (corr clock-to-output max), FAIL more than 0.5 ps
    handoff-check-selftest: PASS the check refuses cut_def: FAIL .../cut_def/handoff/cpe_part.def: no END DESIGN, the file is cut short
    handoff-check-selftest: PASS the check refuses late_signoff: FAIL signoff cpe_top: setup 11.6 ps read back (func ss) against 22.8 ps signed off (cpe_top_l2), -11.2 ps, more than 3 ps apart
    handoff-check-selftest: PASS the check refuses no_signoff: FAIL .../no_signoff/signoff.csv: no figure setup_slack_ns of cpe_top_l2

``make GRADE=l2 handoff-selftest`` (2 threads, 27 minutes) refused the
grades' five damaged views on the derivative's folder, ran the cases above
again, and passed::

    handoff-selftest: PASS the check refuses empty_spef: FAIL .../empty_spef/handoff/cpe_top_ff.spef: empty
    handoff-selftest: PASS the check refuses cut_gds: FAIL .../cut_gds/gds.rpt: .../cut_gds/handoff/cpe_part.gds: unreadable (unexpected end of file)
    handoff-selftest: PASS the check refuses cut_lef: FAIL .../cut_lef/handoff/cpe_top.lef: no complete MACRO with a SIZE
    handoff-selftest: PASS the check refuses sourced_sdc: FAIL .../sourced_sdc/handoff/cpe_part.func.sdc: still uses 'source'
    handoff-selftest: PASS the check refuses untimed_shift: FAIL .../untimed_shift/readback_cpe_part_shift.rpt: sdc cpe_part.shift: clocks clk, 2986 unconstrained endpoints
    handoff-selftest: every damaged view fails the check

The two settings first stood in ``flow/derivative_l2.mk``. The
derivative's synthesis, floorplans and grids follow that file's date, so
``make -n GRADE=l2 check-route`` then showed the whole flow rebuilt from
synthesis on the existing ``build/l2``. The hand-off's targets were not
affected, since they take layout files as built. The settings moved to the
Makefile's ``GRADE=l2`` block, the settings file is back to its content at
b030d22, and the same dry run then rebuilt nothing.

Not run
-------

Sign-off and CI were not run, and CI has no step for ``make handoff-l2``. The 1050 MHz grade's hand-off (``make
handoff``) was not run with the changed checks. The derivative's views
come from run l2-1's layouts, and a release run will write them again.
