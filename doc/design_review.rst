========================
Lukuga-CPE Design Review
========================

The plan was reviewed on the requirements and the plan alone, before any
design work, by reviewers who had no part in it. They worked concrete
cases through the plan step by step and recomputed its budgets, and each
fault below was shown with a failing case (R1 to R14). A second reading of
the plan on the same terms found five more cases (S1 to S5). The plan was
fixed for every finding, and the Specification follows the fixes.

Names in the last column are testbench runs (``+case=NAME`` for the
model-compared cases, ``+test=NAME`` for the others) unless a layout run or
a sign-off check is named. The status of each is given below the table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sums taken on r = theta - P - o(s) leave a neutral mode between C
       and the quadratic part of o(s). With 10,000 LSB of quadratic phase
       the slow loop stops with about 2,200 LSB (22%) left in o(s).
     - serious
     - Sums are taken on e = r + o(s), the error against the polynomial
       alone.
     - ``dispersion``, with a static quadratic phase. The dispersion sent
       converges to the injected value, and o(s) holds no quadratic part.
   * - R2
     - The correction rotation runs freely, so the coefficient table
       changes at any phase of a block. At phase 2, streams 0 and 1 of
       every lane are unwrapped against the older set, and a steady offset
       of 1,000 LSB per block leaks -139 LSB into B and +42 into C.
     - serious
     - Each lane latches the coefficient set at ``pe_sob`` and unwraps the
       whole block against it with a second evaluator. Corrections use
       the newest set.
     - ``freq_gaps``, a frequency offset with ``pe_valid`` gaps at every
       phase. B and C stay at their true values.
   * - R3
     - The slow window restarted at the handshake and measured the step it
       had just sent, 2.3% of it again with no compensator latency and
       nearly all of it with 500 blocks of latency.
     - minor
     - The window stays empty for CD_SETTLE blocks after a handshake.
     - ``dispersion``, with a modelled compensator latency. No update
       repeats an earlier step.
   * - R4
     - The top writes one 32-bit entry a block into 64-bit words with no
       write mask, so block 2m+1 overwrites block 2m.
     - minor
     - The even entry waits in a register, and both entries are written
       every second block.
     - ``dispersion``, the mean sent over full windows against the model.
   * - R5
     - The partitions' coefficient copies had no reset while corrections
       are valid from reset. For about 40 cycles corrections and unwraps
       use unknown values, Phi stays unknown in four-state simulation,
       and gate-level simulation from a random start fails.
     - serious
     - ``rst_n`` sets the coefficient copies, latched sets and prediction
       state to the top's reset state.
     - ``resets``, the four-state reset simulation and gate-level
       simulation from random start states.
   * - R6
     - M(s) took in unwritten memory while the window filled. From an
       all-ones start o(s) is 1 LSB off for good, from a random start
       about 1,670 LSB at one sigma.
     - serious
     - ``rst_n`` clears M(s) and the fill count, and the leaving entry
       counts as zero until the window has been filled once. The top's
       window follows the same rule.
     - ``history``, from all-ones and random memory over at least 130
       blocks, against the model.
   * - R7
     - One-cycle ``clk`` events were lost in ``axi_clk`` status registers.
       With 16-cycle blocks every event can land on an edge that
       ``axi_clk`` skips, so a clamp never sets its flag, and a two-cycle
       AXI strobe clears an event twice.
     - serious
     - Sticky flags and counters live in the ``clk`` domain and are read
       as levels. Each AXI write acts once in the ``clk`` domain.
     - ``axi``, events on both ``clk`` phases and a clear racing an
       event. ``settings_mid_block`` for writes that act once.
   * - R8
     - The AXI port accepted transfers during ``rst_n`` alone, while the
       status and loop state behind it were in reset.
     - serious
     - The port accepts nothing while either reset is active, and
       ``rst_n`` lasts at least two ``clk`` cycles.
     - ``resets``. An access during ``rst_n`` alone is not accepted, and
       one in the first cycle after it ends completes.
   * - R9
     - The slow loop kept sending while C was frozen. With C = 4,096 and
       KCD = 3 the compensator had received 12 × 512 after 100 us, twelve
       times the one correction measured.
     - serious
     - The window is written only while C is updated, held empty while
       the loop is frozen or disabled, and refilled from the unfreeze.
     - ``freeze``, with the slow loop enabled. No update is sent until a
       settle and a full window after the unfreeze.
   * - R10
     - ``rst_n`` in mid-traffic dropped pass-through symbols and withdrew
       a pending update without a stated rule.
     - minor
     - The pass-through is independent of ``rst_n``, and the withdrawn
       update is specified.
     - ``resets`` in mid-traffic. Every symbol leaves after exactly two
       cycles.
   * - R11
     - The top strip was short of horizontal tracks. About 1,645 wires
       cross the centre cut, and a 55 um strip gives about 1,240 usable
       tracks on M4 and M6 after the SRAM shadow and the router's layer
       adjustment. The west edge also lacked pin slots.
     - serious
     - An 80 um strip in a 540 × 270 um die, partition pairs combined
       near their channels, and the top SRAMs away from the busiest cut.
     - Placement and global route of the top, with no overflow, and the
       congestion at the centre cut.
   * - R12
     - Facing SRAM columns put 24 mW in a 40 × 168 um seam (3.6 W/mm²).
       Scaled from a measured case, the top alone drops 2.3 to 4.8%
       against a 2% share, while the partition needs only about 0.2% of
       its 1%.
     - serious
     - The budget is split 0.5% for the partition and 2.5% for the top,
       and bumps stand at 35 um or less over the seams, given to sign-off
       as pad areas.
     - The IR check of each level and the sum of the two levels' drops.
   * - R13
     - Two CORDIC iterations per cycle leave about 80 ps for wire and
       placement (two dependent 18 to 20-bit add/subtracts take 670 ps at
       SS on LVT). Falling back to one per cycle breaks the 32-cycle
       bound.
     - serious
     - Three iterations per two cycles (11 cycles, loop 31). Two per cycle
       only with 60 ps of placed slack.
     - Placed timing of the trial partition netlist at SS with scan,
       derates and uncertainty, and the fast-loop figure of ``workload``.
   * - R14
     - Scan area was left out of the 63% and 60% sizing, and the swap to
       scan flops raises placed utilization to 67 or 68%.
     - minor
     - Areas are counted with scan flops.
     - First placement of each level, placed utilization against the
       floorplan.
   * - S1
     - Both clock roots are ports, and nothing bounded the difference in
       their arrival. A path between ``clk`` and ``axi_clk`` with less
       than 20 ps of hold slack fails when ``axi_clk`` arrives 20 ps late,
       because the constraints assumed equal arrival.
     - serious
     - The integration holds the two arrivals within 20 ps either way, and
       the constraints add 20 ps to the setup and hold uncertainty of every
       path between the clocks.
     - Sign-off timing of the top in ``func`` mode at the slow and fast
       corners, and ``axi``.
   * - S2
     - While the loop is disabled or frozen, Phi, B and C stand still and
       e carries the carrier drift into the history. After the loop runs
       again the polynomial takes up the same drift while o(s) still
       holds it, so the phase is corrected twice until the window has
       slid past.
     - serious
     - ``hist_hold`` is 1 while the loop is disabled or frozen and for
       OFFSET_SETTLE blocks after it runs again.
     - ``freeze``
   * - S3
     - A freeze or an ``rst_n`` pulse during CD_SETTLE only paused the
       count, and the window refilled from the release. With a compensator
       that takes 1,500 blocks to act, CD_SETTLE = 2,000 and a freeze from
       block 100 to 110 after a handshake at block 0, the window is full
       again at about block 622 while the first step has not acted, so the
       same step is sent twice and the dispersion is overcorrected.
     - serious
     - ``rst_n`` and every unfreeze or re-enable reload the full CD_SETTLE
       count, and the window stays empty until it ends.
     - ``freeze`` (the next update comes exactly CD_SETTLE + 512 blocks
       after the release), ``cd_loop`` and ``resets``.
   * - S4
     - ``rst_n`` reaches the core through a four-stage delay line, and
       ``axi_clk`` samples it only on every other ``clk`` edge. A ready that
       followed ``rst_n`` one register late could accept a write after the
       core reset had begun, so a status clear was lost while the master
       saw OKAY. A ready gated straight from the ``clk``-domain line leaves
       about 60 ps for the path and cannot close timing.
     - serious
     - The ready outputs are ``axi_clk`` registers, high while idle and
       loaded low from ``rst_n`` and the line, so the last transfer accepted
       acts in ``clk`` before the core reset begins. Ready rises only after
       the core reset has ended.
     - ``resets`` (a write in each cycle around ``rst_n``, and an access in
       the first cycle that ready allows after each reset ends),
       top-place-4 for the ready paths' timing.
   * - S5
     - A short block while the history fills writes its complete groups,
       and the next block rewrites the same words of the same slot. With
       the leaving entry counted as zero during the fill, the short
       block's entries stay in M(s) for good.
     - serious
     - M(s) changes only with its word's write, the slot is reused, and
       entries already written in the current slot are subtracted, also
       during the fill.
     - ``framing``, short blocks during the fill, and ``history``.

The 1100 MHz grade
------------------

The plan of the 1100 MHz grade was reviewed once against its budgets, with
the requirements, the plan, the grade's limits and release 1.0's figures,
and five faults were found (G1 to G5). The plan was fixed for each of
them, and the Specification's section The 1100 MHz grade follows the
fixes. The last column names the grade's own runs and checks.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The top's IR drop would exceed its share. Release 1.0's 2.389%,
       scaled by the clock and by the 3.15 mW SRAMs, gives about 2.50%
       against the top's 2.5%, before any leakage of the LVT cells that the
       grade adds.
     - serious
     - The grade's top grid is designed for at most about 2.35% at
       1.10 GHz, with the M8 and M9 straps and the bump columns over the
       seams. The 0.5% and 2.5% split stays.
     - Sign-off's IR check of ``cpe_top_1100``, and the IR-drop sum in
       ``make signoff-1100``
   * - G2
     - The plan's +8 ps estimate at the top covered register-to-register
       paths only, while the output ports lose the full 43 ps as well.
       Counted against the top's 346 ps insertion delay, the ``cd_upd_``
       (520 ps) and ``corr_`` (480 ps) outputs have little or no room at
       0.909 ns. The same count predicts a miss at 0.952 ns, which
       sign-off passed, so the margins must come from release 1.0's port
       paths.
     - serious
     - The Specification takes each port group's slack from release 1.0's
       sign-off and subtracts what the shorter period takes, which leaves
       +84.5 ps for ``corr_`` and +158.0 ps for ``cd_upd_``. The launch
       registers (the ``cd_upd_`` slice, the correction registers) take an
       early clock branch, at most 40 ps ahead, only if the grade's
       measured slack needs it.
     - Sign-off timing of ``cpe_top_1100`` per port group, reported in
       ``runs/release-1.2.rst``
   * - G3
     - Two more full-size levels, built after the released pair, take CI
       to about 60 minutes against its 30-minute aim.
     - serious
     - The grade's flow runs in a lane of its own beside the released
       levels' flow, and each chain has a time budget taken from the
       grade's first CI run.
     - CI's step times, and the chain that sets its length, in
       ``runs/release-1.2.rst``
   * - G4
     - Two of the plan's sources of speed give no sign-off slack. Keeping
       one release of each cell library changes what the flow reads and
       no delay, and the partition's worst register path is already LVT
       in all but one of its data cells.
     - minor
     - The partition's shortfall and its margin are counted against
       synthesis for the period, sizing, placement and clock skew. The
       library change is counted as the flow's correlation with
       sign-off.
     - Placed and routed timing of ``cpe_part_1100`` at SS in the grade's
       run records (``runs/g1100-*.rst``), and its sign-off slack
   * - G5
     - Useful skew costs hold. A capture 20 ps later at SS is about 10 ps
       later at FF, more than the partition's +8.1 ps and flat timing's
       +7.7 ps of hold at FF. A partition tree and the top's matching
       delay in different threshold voltages drift about 8 ps apart at
       FF.
     - minor
     - Skew is paired with hold repair at FF, and the cells that repair
       adds are counted. The partition's tree and the top's matching
       delay use the same threshold voltage.
     - Sign-off hold at FF of ``cpe_part_1100`` and ``cpe_top_1100``, and
       flat timing at 0.909 ns

Power recovery of the 1100 MHz grade
------------------------------------

The plan to recover the grade's power was reviewed once against the budgets
and at the limits, with the requirements, the plan and release 1.2's
figures, and five faults were found (P1 to P5). The plan was fixed for each
of them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The first goal (79.4 mW a partition, 358.6 mW for the block) needs
       6.8% less logic energy a cycle than the 1050 MHz layout of the same
       RTL and workload. The grades differ by the clock rate (2.64 mW) and
       the SRAM figure (1.20 mW), and by 0.28 mW of layout. Swapping LVT
       to RVT saves about 0.04 mW of leakage at TT.
     - serious
     - The goals are 5% of the power that a layout can move: 80.7 mW a
       partition, with the SRAMs' assumed 25.2 mW fixed, and 364.5 mW for
       the block. The project's breakdown reports the top's own figure
       apart.
     - Sign-off's power goals of both levels, and the breakdown before and
       after (``make power-breakdown``)
   * - P2
     - Hold repair only to sign-off's bar fails at FF. The flow repairs to
       +8 ps where sign-off reads +5.5 ps at the top and +6.7 ps flat, so
       the same paths would sign off at about -2.5 and -1.3 ps.
     - serious
     - The flow keeps its 8 ps hold margin, and a hold buffer goes only
       where the flow still shows that margin without it.
     - Sign-off hold at FF at both levels, and flat timing at FF
   * - P3
     - A rebuilt partition tree moves the clock side of the ``coef_valid``
       path into the coefficient clock gate (+3.0 ps). One LVT BUFx4 stage
       less ahead of the gate (31 to 39 ps at SS) ends near -28 ps, and the
       top's matching delay no longer matches.
     - serious
     - The partition's insertion to its registers and clock gates stays
       within 2 ps of release 1.2's, or the top's matching delay is rebuilt
       in the same release.
     - ``make clock-insertion`` against ``runs/clock-1.2.txt``, flat
       timing and sign-off's port budgets
   * - P4
     - One tree of a matched pair in RVT breaks hold at FF. RVT delay is
       1.27 times LVT at SS and 1.16 times at FF, so a partition tree
       balanced at SS with 150 ps of insertion arrives 7.3 ps early at FF,
       more than the +6.7 ps flat and +5.5 ps top hold.
     - serious
     - Both clock trees stay LVT, as in release 1.2 (finding G5).
     - The census of clock cells by threshold voltage, and flat timing hold
       at FF
   * - P5
     - The pass-through's wires cannot be shortened. Its 1,024 bits cross
       about 530 um, about 98 pF, about 13 mW at random symbols, a third of
       the top's own 36.6 mW.
     - serious
     - The bus wire counts as fixed in the top's budget, and the
       pass-through is left out of the placement mean.
     - The breakdown by function, pass-through row

Power of the 1100 MHz grade in the RTL
--------------------------------------

The plan to recover the grade's power in the RTL was reviewed once, in
ordinary operation, at the limits and mode changes, and against the
budgets, with the requirements, the plan, the RTL of release 1.2 and release
1.3's power record. Five faults were found (C1 to C5), and the plan was
fixed for each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A clock gate beside its SRAM cannot drive the macro's 25 fF clock
       pin. An ICGx1 at SS into 25 fF gives about 184 ps of delay and
       357 ps of transition, against the macro's 227 ps limit and the
       tree's 45 ps. The clock-tree scripts find each SRAM's leaf by the
       register pins on its net, which a gated net no longer holds, so they
       stop at every macro.
     - serious
     - Each gate feeds a leaf buffer of its own that drives the macro, and
       the clock-tree scripts take the gate's output as the macro's branch.
       The gate sits two cell delays ahead of the macro.
     - Sign-off's slew and timing checks at the SRAM pins, the clock-tree
       stage's log and the insertion report
   * - C2
     - One gate on the top's solve, opened only at ``block_valid``, gives no
       edge to its second and third stages or to ``valid_line``, so
       ``out_valid`` never rises and no correction follows a block. Leaving
       only ``valid_line`` free uses a solve two blocks old and breaks the
       32-cycle loop.
     - serious
     - One gate per stage, enabled by ``block_valid``, ``valid_line[0]``
       and ``valid_line[1]``. ``valid_line`` stays on the free clock. The
       saving is 2.61 mW, not 2.8 mW.
     - The locked bench's fast-loop cases and fast-loop figure, and a
       mutant that holds a stage's gate closed
   * - C3
     - The estimates counted the SRAMs' leakage and data pins as clock
       energy, credited the reduction, which is gated already, and left out
       the window sums M(s), 1,472 registers that load once a block
       (1.8 mW).
     - minor
     - The figures are corrected: 18.2 mW a partition and 5.55 mW at the
       top for the SRAMs, 2.3 mW for the sums, and 63.2 mW for the
       partition.
     - The breakdown before and after, with each mean's saving against its
       estimate
   * - C4
     - A block goal of 320.0 mW counts each partition at its own run, so
       with partitions at 64.9 mW the top's own instances could grow to
       54.1 mW, twice their 28.4 mW estimate, and still pass.
     - serious
     - The project's breakdown holds the top's own instances to 31.1 mW
       (28.4 mW and a third of their 8.2 mW saving), and the block goal is
       317.4 mW.
     - The breakdown's bound on the top's own instances, in the pending
       list while it is missed, and sign-off's block goal
   * - C5
     - The RTL-to-RTL comparison with the SRAM macros as black boxes fails
       rather than giving no answer. Release 1.2 clocks each macro from
       ``clk`` and the change from a gate, and the two differ in every cycle
       without an access.
     - minor
     - The gate goes inside the SRAM wrapper, which is the black box of that
       comparison, with its new ``scan_en`` port held at 0. The wrapper's
       gate rests on the macro's rule that an edge with ``ce`` low changes
       nothing, shown from the model.
     - The equivalence run and its record

Status
------

Every testbench run named above passes under the sign-off command's bench
check, and in four-state simulation, at commit 80f3a8b, and both levels'
whole sign-off runs pass (signoff-1). The layout rows stand as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - ID
     - Result
     - Run
   * - R11
     - Closed with a changed strip. The bus band has a lower part on M6
       alone over the SRAMs, which stand unturned in the south corners, and
       an upper part on M4 and M6 with the pass-through blocks. Global route
       leaves 15 tracks of overflow, one or two an edge inside the
       pass-through blocks, with which detailed routing starts and ends with
       no violation.
     - top-route-2, top-route-3
   * - R12
     - Closed. Sign-off's IR check gives 0.38% in the partition and 2.40%
       at the top, 2.77% together against 3%, with bumps over the seams and
       at the quarters of each partition, about 32 um apart.
     - signoff-1, ``make check-ir-sum``
   * - R13
     - The partition's CORDIC stages meet with three iterations per two
       cycles (+22.2 ps worst setup slack at SS after routing), flat timing
       meets across the hierarchy (+21.6 ps at SS, +7.5 ps hold at FF), and
       the fast loop takes 31 cycles.
     - signoff-1, ``make flat-timing``, testbench workload run
   * - R14
     - The partition places at 63% with scan flops counted.
     - part-place-5

The grade's findings stand as follows. Each figure is sign-off's unless
another check is named, on the grade's layouts, which the release run
rebuilt byte for byte (``runs/release-1.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - ID
     - Result
     - Run
   * - G1
     - Closed. On the 1050 MHz grade's grid the grade's top dropped 2.512%
       on VSS, at ``u_part1``'s supply pins. M8 and M9 straps of 2.0 um and
       five bump columns over each partition bring it to 2.351%, with
       0.464% in the partition and 2.815% together against 3%.
     - g1100-2, release-1.2, IR-drop sum
   * - G2
     - Closed without the early clock branch. Every port group keeps room:
       ``cd_upd_`` outputs +130.3 ps, ``corr_`` outputs +138.8 ps, and the
       closest groups are the ``rst_n`` input (+46.7 ps) and the ``pe_``
       inputs (+62.7 ps).
     - g1100-1, release-1.2
   * - G3
     - Closed. The grade runs in a lane of its own, and CI's 32 steps took
       23 min 36 s alone on 15 cores at commit a1dab47. The grade's flow
       and its top's timing checks set CI's length (``runs/release-1.2.rst``).
     - release-1.2, section CI
   * - G4
     - Confirmed. The kit's two SIMPLE RVT names at FF are one file, so
       reading one of them changed no delay. The partition met 0.909 ns
       from synthesis for the period alone (+3.0 ps setup), with its
       worst register path at +11.4 ps, and no other means were needed.
     - g1100-1
   * - G5
     - No useful skew was used, so no hold was spent on it. Hold at FF is
       +8.4 ps in the partition, +5.5 ps at the top and +6.7 ps in flat
       timing. Both trees are LVT (360 buffers in the partition, 400 and
       the 16 cells of the ``axi_clk`` delay chain at the top).
     - release-1.2, ``make flat-timing``, ``runs/census-1100.txt``

The recovery's findings stand as follows, from the power-priced build that
was signed off and the release 1.3 run, which keeps release 1.2's layouts
(``runs/power-1.rst``, ``runs/release-1.3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - ID
     - Result
     - Run
   * - P1
     - Open. The goals count the SRAM models' clock energy (24.97 mW a
       partition) and the registers' clock-pin energy (13.5 mW) as power
       that a layout can move; neither changes with slew, size or threshold
       voltage. The power-priced build saved 0.74 mW a partition and
       3.30 mW for the block, of 2.9 and 13 mW, and was not released. Both
       goals stand in ``signoff/pending``.
     - power-1, release-1.3, ``make power-breakdown``
   * - P2
     - Covered. The power-priced build left one FF hold path at +4.4 ps in
       the flow, so its ECO repaired hold to the flow's 8 ps. Sign-off read
       +8.1 ps in the partition and +7.4 ps at the top; release 1.3 keeps
       +8.4 and +5.5 ps.
     - power-1, release-1.3
   * - P3
     - Covered by the rebuilt matching delay. The power-priced partition's
       insertion fell by 23 ps to its registers and 18 ps to its clock
       gates. The top's tree met a partition register within 4.0 ps of its
       own, and the ``coef_valid`` path signed off at +10.7 ps. Release 1.3
       keeps release 1.2's trees (0 ps change).
     - ``make clock-insertion``, power-1
   * - P4
     - Covered. Both trees stayed LVT in every build.
     - ``runs/census-1100.txt``, flat timing
   * - P5
     - Confirmed and larger. The pass-through draws 19.5 mW with the repair
       buffers on its nets, against 13 mW. It is the largest row of the
       top's own power, and it also holds the top's global-route overflow.
     - ``make power-breakdown``, power-1

The findings on the RTL power plan stand as follows, from the release 1.4
run and the runs on the same layouts (``runs/power-2.rst``,
``runs/release-1.4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - ID
     - Result
     - Run
   * - C1
     - Closed. The clock-tree stage of each level hangs every SRAM gate on
       the branch of the nearest register leaf, 4 to 12 um away in the
       partition and 5 and 16 um at the top, with a BUFx4f leaf buffer to
       its macro, and logs each one. Sign-off's slew, capacitance and timing checks pass at every
       SRAM pin of both levels. The partition's registers stay within
       0.2 ps of release 1.2's insertion, and its SRAMs are clocked 15 ps
       later than before.
     - ``6_cts.log`` of both levels, sign-off ``electrical`` and ``slack``,
       ``make clock-insertion``
   * - C2
     - Closed. The solve has one gate per stage, and ``valid_line`` stays on
       the free clock. The fast loop takes 31 cycles in the locked bench,
       as before, and every gate opens in 6.1% of the workload's cycles.
       The solve saved 2.49 mW against 2.61 mW estimated. No mutant that
       holds a solve gate closed was drawn; sign-off's draw at the top
       caught 30 of 30 and 20 of 20, and one that holds a solve gate open
       was proved to change no output. In the partition a mutant that holds
       a window-sum gate shut was caught.
     - Locked bench, ``make power-breakdown``, sign-off ``mutants``
   * - C3
     - Confirmed. The partition saved 18.27 mW in its SRAMs (18.2 mW
       estimated) and 1.88 mW in the window and regression sums (2.3 mW),
       and 0.78 mW more in its clock tree. The top saved 5.61 mW in its
       SRAMs (5.55 mW estimated).
     - power-2, ``make power-breakdown``
   * - C4
     - Closed. The top's own instances draw 27.90 mW against the bound of
       31.1 mW, which the breakdown enforces; its selftest fails at a bound
       of 1.0 mW. The block draws 285.05 mW against 317.4 mW.
     - ``make power-breakdown power-breakdown-selftest``
   * - C5
     - Closed for the partition, open for the top. With the SRAM wrapper as
       a box on both sides and its ``scan_en`` tied to 0, the partition's
       RTL is equivalent to release 1.2's, with the sum gates read as
       enables. At the top the tool gave no answer (exit 2) after 511 s and
       named the solve's gates, whose registers differ from release 1.2's
       in every cycle without a block while the outputs agree. The locked
       bench at RTL and on both routed netlists is the evidence there. The
       kit's model and the project's make ``rd_out`` unknown after an edge
       with ``ce`` low and write nothing, so the gated macro's held read is
       one of the values the model allows.
     - ``make GRADE=1100 equivalence-rtl``, its selftest, sign-off
       ``gatesim``

The two-lane derivative
-----------------------

The plan for the two-lane derivative (Specification, section The two-lane
derivative) was reviewed against the locked testbench, the utilization
rule, release 1.4's cell breakdown and the floorplan check. Four faults were
found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The locked testbench waits for absolute edge counts sized for
       16-cycle blocks. At LANES = 2 the window fills at about 4,300 edges
       but ``resets`` checks it at 2,360, the first dispersion update of
       ``cd_loop`` cannot come before 24,576 edges but the wait ends at
       24,000, and the watchdog of ``ctrl_reset`` fires at 19,000 edges,
       before its update near 33,570.
     - serious
     - The derivative's testbench is the locked one with a patch that make
       applies to its copy of the sources, which multiplies the absolute
       edge counts by BLOCK_CYCLES/16 and changes no check. Both grades at
       LANES = 4 keep the locked testbench as it is.
     - Every run at LANES = 2 at RTL and on both routed netlists; the
       patch's selftest
   * - D2
     - The 63% is taken over the core, not the outline, so a
       115 × 150 um partition with a 112.84 × 147.84 um core starts at
       65.4%.
     - minor
     - The outline is sized over the core and frozen from the first
       synthesis.
     - The floorplan check of placed utilization
   * - D3
     - The cell estimate took two thirds of the partition's logic as
       per-lane where release 1.4's breakdown gives 72%, and the area used
       the routed mean of 0.150 um² where a synthesized cell places at
       0.163 um². The two errors cancel in the area.
     - minor
     - Estimate 32,000 cells a partition, locked ceiling 64,000; area per
       synthesized cell as placed.
     - The first synthesis's counts against the estimate
   * - D4
     - The floorplan check requires west-half macros mirrored and east-half
       ones unmirrored, which the back-to-back centre pair breaks.
     - minor
     - The floorplan check takes the derivative's own macro sites and
       orientations.
     - The floorplan check on the derivative, seen to fail once on a bad
       site

The findings stand as follows after the derivative's trial and first full
pass (``runs/l2-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - ID
     - Result
     - Run
   * - D1
     - Closed. Without the patch ``resets``, ``cd_loop`` and ``ctrl_reset``
       fail on their counts at LANES = 2, and so does ``axi``, which the
       finding did not name: it starts the blocks of its W1C race, counter
       clear race and split counter clear up to 51 edges before a write
       that lies 40 edges ahead. The patch scales ten counts (``REF_CYCLES``
       and the watchdog of ``resets``, four leads of ``axi``, the two waits
       and the watchdog of ``cd_loop`` and the watchdog of ``ctrl_reset``),
       each written ``N * BLOCK_CYCLES / 16``. The expected first update of
       ``ctrl_reset`` is computed from BLOCK_CYCLES in the testbench
       (16,799 edges at four lanes, 33,567 at two), and the model's unit
       check confirms both. All twelve runs pass at RTL, and sign-off's
       bench check passes at both levels.
     - ``make GRADE=l2 l2-sim l2-bench-selftest``, sign-off ``bench`` and
       ``gatesim``
   * - D2
     - Closed. The core is 113.508 × 148.77 um inside a 115.668 × 150.93 um
       outline, and the partition places at 62.8% of it.
     - ``make GRADE=l2 check-floorplan``
   * - D3
     - Confirmed. Synthesis gives 29,973 cells a partition (6% under the
       estimate) and 23,016 at the top (23% under 30,000), and a
       synthesized cell places at 0.165 um².
     - l2-1 synthesis and trial placement
   * - D4
     - Closed. The derivative's targets list the eight banks' sites and
       orientations, and the check fails on a copy of the placed partition
       with lane 1's fourth bank turned to face lane 0.
     - ``make GRADE=l2 check-floorplan check-floorplan-site-selftest``
