First build of the 1100 MHz grade (g1100-1)
===========================================

.. image:: g1100-1-part.png

This run builds both levels of the grade from the files of commit aa7f45a
with ``make GRADE=1100 finish-part routed-views-part finish-top`` at 8
layout threads, into ``build/g1100``. Synthesis, the floorplan, the grid,
placement, the trees, routing, the ECO stage and the scripts are the
1050 MHz grade's. What changes is the period (909 ps through
``CPE_CLK_PERIOD_PS``, which also moves the partition's budgets that are
shares of the cycle), the kit with one file name per library, and the top's
sources, which are release 1.1's patched RTL. The layouts were judged by
sign-off's slack, electrical, clocks and sdc checks, by flat timing
(``make GRADE=1100 flat-timing``) and by a partial ``power,ir`` run at the
top.

Paths before the run
--------------------

Release 1.0's sign-off reports, read before this run (Specification, section
The 1100 MHz grade), put the partition's register paths at about -14 ps and
the top's register paths at about +8 ps at 0.909 ns. Synthesis for the new
period gave the partition 50,586 cells (50,467 at 0.952 ns) with a worst
slack of -128 ps on ideal clocks and fan-out wires, against the flow's usual
margin at that stage. Placement then read +6.2 ps (+18.4 ps in the
1050 MHz grade), so the run went on to routing unchanged.

Results
-------

Both levels met every bar that was checked. The flow's figures after the
ECO stage correlate with sign-off's as in release 1.0: the partition read
+1.8 ps there and +3.0 ps at sign-off (release 1.0: +21.0 and +22.7).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 1050 MHz (release 1.0)
     - Partition, g1100-1
     - Top, 1050 MHz (release 1.0)
     - Top, g1100-1
   * - Setup at SS, sign-off (ps)
     - +22.7
     - +3.0
     - +50.7
     - +30.0
   * - Hold at FF, sign-off (ps)
     - +8.1
     - +8.4
     - +8.6
     - +7.6
   * - Setup, hold, flow after the ECO stage (ps)
     - +21.0, +8.7
     - +1.8, +8.8
     - +34.9, +1.5
     - +23.7, +7.5
   * - Cells in the Vt shares, RVT share
     - 57,004, 74.9%
     - 56,210, 64.6%
     - 44,319, 72.7%
     - 45,855, 70.6%

The partition's worst setup path is the ``coef_valid`` input into the clock
gate ``u_coef_gate.u_icg`` (+3.0 ps). Its budget is 70% of the cycle, so it
lost 30 ps of its 1050 MHz room, and the gate is clocked about 120 ps ahead
of the registers' mean, near the tree's root. Its worst register path is a
CORDIC stage (``u_cordic.stage[3]`` to ``stage[4]``, +11.4 ps), almost all in
LVT::

    setup/func/SS 0.003031 ns (at least 0), coef_valid to u_coef_gate.u_icg/ENA
    hold/func/FF 0.008388 ns (at least 0), ...u_history.write_enable[2]... to ...mean_sum[2][3].../SI

At the top, the worst setup path is a partition's ``sum_`` output into the
pair register (+30.0 ps), and the partitions' timing view sets a minimum
period of 905.1 ps (``min_period/func/SS`` +3.9 ps at ``u_part0/clk``)::

    setup/func/SS 0.030011 ns (at least 0), u_part3/sum_y2[9] to u_pair_high.pair_y2[35]$_DFF_P_/D
    hold/func/FF 0.007592 ns (at least 0), u_pass_through.stage1_valid$_DFF_P_/QN to ...stage1_data[764].../SI

Flat timing at 0.909 ns, both netlists with their parasitics, gave +3.9 ps
setup at SS (a CORDIC stage in ``u_part1``) and +4.1 ps hold at FF
(``sym_in_data[49]`` into the pass-through's first stage), with 0
unconstrained endpoints in both modes.

Every port group of the top kept room at sign-off (setup at SS, func mode,
worst path of each group), so the early clock branch that the Specification
plans for the ``cd_upd_`` and ``corr_`` launch registers was not needed:

.. list-table::
   :header-rows: 1

   * - Group
     - Estimate from release 1.0 (ps)
     - g1100-1 (ps)
   * - ``pe_`` in, ``corr_`` out
     - +76.0, +84.5
     - +63.1, +92.1
   * - ``sym_in_`` in, ``sym_out_`` out
     - +135.0, +83.1
     - +136.6, +91.1
   * - ``cd_upd_`` in, out
     - +99.5, +158.0
     - +31.9, +118.2
   * - ``s_axi_`` in, out
     - +170.7, +709.0
     - +257.8, +663.7
   * - ``rst_n``; scan in, out
     - +76.2; +124.5, +110.2
     - +31.3; +94.7, +118.8

``cd_upd_ready`` (+31.9 ps) and ``rst_n`` (+31.3 ps) are the closest
inputs; both end on a register of the top strip, whose clock reaches it at
the mean.

Not checked in this run: drc, lvs and the function checks at the top, which
the sign-off run of the grade makes.
