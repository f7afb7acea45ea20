=========================
Lukuga-CPE Specification
=========================

Lukuga-CPE tracks the common phase, the linear phase slope and the
quadratic phase term (the residual chromatic dispersion) of one optical
carrier over 128 subbands on each of two polarizations, X and Y. The
carrier recovery sends one phase-error phasor per subband and polarization
in every block. Four identical hardened partitions (``cpe_part``) turn the
phasors into residuals and partial regression sums, and return one phase
correction per subband to the derotators. The top (``cpe_top``) adds the
partial sums, fits the three terms for each polarization, closes a fast
phase loop every block and a slow dispersion loop over many blocks, and
sends dispersion updates to the CD compensator. The top also carries the
equalizer's 1,024-bit symbol bus from west to east through two register
stages.

The block is built on ASAP7 with RVT and LVT cells only and runs at
1.05 GHz in the SS corner (0.63 V, 100 C). Its ports, registers and the
outcome of every request that can meet another are given in the Interface
document. What an integrator needs is in the Integration Notes. A second
speed grade at 1.10 GHz is described in section The 1100 MHz grade.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Name
   * - Levels
     - ``cpe_part`` (four instances ``u_part0`` to ``u_part3``, west to
       east) and ``cpe_top``
   * - Sizing parameter
     - ``LANES`` in package ``cpe_pkg``. It is 4 at plan and 2 is
       accepted. Three lanes cannot divide the 64 streams of a partition.
       It applies to the whole design and is never overridden per instance.
   * - Derived sizes
     - ``BLOCK_CYCLES`` = ``LANE_STREAMS`` = 64/LANES (16), ``GROUPS`` =
       LANE_STREAMS/4 (4), ``BANKS`` = LANE_STREAMS/8 (2)
   * - Clocks
     - ``clk`` (core) and ``axi_clk`` (register file)
   * - Resets
     - ``rst_n`` (on ``clk``) and ``s_axi_aresetn`` (on ``axi_clk``), both
       synchronous and active low
   * - Modes
     - ``func`` and ``shift``
   * - Corners
     - ASAP7 SS (0.63 V, 100 C), TT and FF, in RVT and LVT

Function
========

Streams and block order
-----------------------

A block holds one phasor for every subband and polarization, 256 in all.
Partition *p* owns subbands 32p to 32p+31 of both polarizations, which
are its 64 streams. Block cycles are counted in valid cycles from
``pe_sob``. In block cycle *c* (0 to BLOCK_CYCLES-1) lane *l* of every
partition takes stream j = c·LANES + l. Stream *j* belongs to polarization
X when j < 32 and to Y otherwise, and its subband is k = 32p + (j mod 32).
A block therefore takes 16 valid cycles at LANES = 4 and 32 at LANES = 2.
``pe_valid`` may drop between any two cycles, and there is no
backpressure.

Every subband has the frequency term f = 2k - 127 (odd, -127 to 127) and
its square f2. A partition takes *p* from its tie-off port ``part_id``, so
the four instances are identical.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Phasor
     - {I[15:0], Q[15:0]}, two's complement, I in the upper half
   * - Phase (theta, r, corrections)
     - 16 bits, 2^16 = 2 pi, wrapping
   * - Residual e
     - 17-bit signed
   * - f, f2
     - 8-bit signed, 14-bit unsigned (at most 16,129)
   * - Phi
     - 24-bit Q16.8 phase, wrapping modulo 2^24
   * - B
     - 24-bit signed, 2^-14 phase LSB per unit of f
   * - C
     - 24-bit signed, 2^-20 phase LSB per unit of f2
   * - nu (loop integrator)
     - 24-bit signed Q16.8, clamped rather than wrapped
   * - History entry h
     - 16-bit signed, h = sat16(e)
   * - Running sum M(s), offset o(s)
     - 23-bit signed, 16-bit signed

The unwrap and the corrections evaluate the polynomial of a coefficient set
(Phi, B, C) in exact integer arithmetic::

    acc  = (Phi << 12) + ((B * f) << 6) + C * f2
    P(f) = ((acc + 2^19) >>> 20) mod 2^16

Only the low 36 bits of ``acc`` reach the result, because the phase wraps
at 16 bits.

Block framing
-------------

Each partition frames blocks on its own ``pe_valid`` and ``pe_sob`` bits.
After reset, and after a complete block, no block is open.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - pe_valid
     - pe_sob
     - State
     - Action
   * - 1
     - 1
     - any
     - Opens a new block with count 1. If a block was open with a count of
       1 to BLOCK_CYCLES-1, that block is short: its sums are dropped and
       ``frame_err`` pulses for one cycle.
   * - 1
     - 0
     - block open
     - The phasor is taken and the count rises by 1. At count
       BLOCK_CYCLES the block is complete and closes.
   * - 1
     - 0
     - no block open
     - The phasor is stray. It is ignored and ``frame_err`` pulses.
   * - 0
     - any
     - any
     - Nothing happens.

Block cycle *c* is the count minus 1. Lane *l* takes slice *l* of
``pe_data``.

CORDIC arctangent
-----------------

Every lane turns its phasor into a phase with the following procedure,
which the model and the RTL follow bit for bit::

    x = |I| << 4, y = |Q| << 4        four guard bits, |-32768| = 32768
    swap = y > x
    if swap: x, y = y, x
    z = 0                             units of 2^-18 turn
    for i in 0..13:                   simultaneous update, >>> is floor
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
    a = (z + 2) >>> 2                 0 to 0x2000
    if swap:  a = 0x4000 - a
    if I < 0: a = 0x8000 - a
    if Q < 0: a = -a
    theta = a mod 2^16

T[i] = round(atan(2^-i) / (2 pi) · 2^18), which gives 32768, 19344, 10221,
5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10 and 5. The values x and y
fit in 22-bit signed registers. For (I, Q) = (0, 0) the output is what the
procedure gives.

The guard bits keep the truncation of the shifts small for weak phasors.
The error against atan2 over every phasor, in LSB of theta, is as follows.

.. list-table::
   :header-rows: 1

   * - amplitude
     - worst
     - rms
   * - 256 to 511
     - 10.8
     - 1.98
   * - 1,024 to 2,047
     - 3.77
     - 0.96
   * - 8,192 and above
     - 2.46
     - 0.85

Above 8,192 the error comes from the table and the last iteration. Below
it the truncation adds up to about 2^12 / amplitude, so that the error stays
under 2.5 + 2^12 / amplitude LSB from an amplitude of 256 up. You can
measure the figures with ``python3 model/test_model.py``, which sweeps every
phasor of the first octant in about four minutes, and ``make model-test``
checks the bound on 20,000 random phasors.

The fold and the 14 iterations take 11 cycles at three iterations per two
cycles. Two iterations per cycle (8 cycles) are allowed only if placed
timing of the trial netlist shows at least 60 ps of slack on them, because
two dependent add/subtracts of this width take about 670 ps at SS on LVT.
The trial netlist keeps three iterations per two cycles (part-place-5).

Unwrap and residual
-------------------

At the edge that samples a block's ``pe_sob`` phasor, each lane latches
the partition's coefficient register as it stood before that edge: Phi, B
and C of both polarizations, ``offset_en`` and ``hist_hold``. Every phasor
of the block is unwrapped against this set, so one block never mixes two
coefficient sets. A second evaluator in each lane forms P(f) in stream
order by forward differences along f, and needs no multiplier. For stream
*s*::

    o(s) = (offset_en and window_full) ? (M(s) >>> 7) : 0
    pu   = (P(f) + o(s)) mod 2^16
    r    = wrap16(theta - pu)
    e    = r + o(s)

``window_full`` holds in a lane once 128 blocks have been written to its
history. The residual *e* is the phase error against the polynomial alone,
so the polynomial takes all of the polynomial phase and o(s) keeps only
what the polynomial cannot fit.

Weights and partial sums
------------------------

Each lane adds e, f·e and f2·e into the sums S0, S1 and S2 of the
stream's polarization over the block. The widths below are wide enough
that every sum is exact and nothing saturates, at LANES = 4 and at
LANES = 2.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Sum
     - Lane
     - Partition
     - Top
   * - S0
     - 20 bits
     - 22 bits
     - 24 bits
   * - S1
     - 28 bits
     - 30 bits
     - 32 bits
   * - S2
     - 34 bits
     - 36 bits
     - 38 bits

A partition adds its lane sums and sends the six results (S0, S1, S2 for X
and Y) with a one-cycle ``sum_valid`` once per complete block, also when
the history is held. The sums of a short block are dropped.

History and running mean
------------------------

Each lane keeps, for each of its streams, a ring of the last 128 history
entries and their running sum M(s). One 64-bit word holds one block's
entries of four consecutive block cycles c = 4g to 4g+3 (group *g*), with
the entry of c = 4g in bits 15:0. The word address in the lane's ring is
slot·GROUPS + g, for slot 0 to 127. The split into banks and macro
addresses is left to the RTL.

A word is written only when all four phasors of its group have been taken.
In the cycle of the write, M(s) of its four streams changes by
h_new - h_leaving. The leaving entry is the old word's entry when the lane
has written 128 blocks, or when the same word has already been written in
the current slot. In every other case it counts as zero, so unwritten or
stale memory never reaches a result.

The slot pointer and the count of blocks written (saturating at 128)
advance when a block completes. A short block does not advance them, and
the next block reuses the same slot. A flag per group marks the words
already written in the current slot, and the flags clear when the slot
advances. When the block's latched ``hist_hold`` is 1, no word is written,
M(s) does not change and the slot does not advance, but the block still
sends its sums.

``rst_n`` clears M(s), the block count, the slot pointer and the flags.
The SRAM contents are never reset.

Note that a short block can arrive while the window is still filling. Its
complete groups are written, and M(s) takes their entries. The next block
writes the same words of the same slot again, and the flags make it
subtract the short block's entries even though the window is not yet full.
Without the flags those entries would stay in M(s) for good.

The timing of the history is fixed, and the model uses the same figures.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - o(s) used for a phasor sampled at edge t
     - o(s) as it stands after t+11
   * - Word write and M(s) update for a group whose last phasor is
       sampled at t
     - t+15
   * - Slot pointer and block count advance for a block whose last
       phasor is sampled at tL
     - tL+15

Corrections
-----------

One evaluator per lane works through the lane's streams in a free-running
rotation, one stream a cycle. At rotation index i (0 to BLOCK_CYCLES-1) it
produces the correction of stream j = i·LANES + l::

    pc = (P(f) + o(s)) mod 2^16

Here P uses the newest coefficient register of the stream's polarization,
and o(s) uses ``offset_en`` from that register, not from the latched set.
The correction that leaves after edge t is built from the coefficient
register and the o(s) state as they stood after edge t-4. ``corr_first``
marks rotation index 0, and ``corr_valid`` is 1 in every cycle once the
partition is out of reset.

Partition reset
---------------

The partition's ``rst_n`` port carries the top's core reset. It sets the
coefficient register, the latched sets and every copy of nu, Phi, B and C
to zero, with ``offset_en`` = 1 and ``hist_hold`` = 1. The top sends the
real values with its first ``coef_valid``. It also clears the history
state and closes the framing. The correction pipeline is reset as well, so
the corrections after partition edges 0 to 3 are zero and no correction
is built from a value that was not reset.

Combine
-------

Partitions 0 and 1 are added in a pair register near their shared channel,
and partitions 2 and 3 near theirs, at edge E18 (see the pipeline table).
The combine at E19 takes a block only when all four partitions reported
``sum_valid`` in the same cycle. The top sums are exact. When some but not
all partitions report ``sum_valid`` in one cycle, the top flags a
mismatch, and that block gives no loop update and no block count. It is
no top block start either: it takes no shadow copy, and the 0-to-1 checks
of running and SLOW_EN and the settle counts do not see it. The check
compares only the cycle in which the partitions complete. Slices
that frame different blocks which happen to complete in the same cycle
are not detected.

Fixed solve
-----------

Because f is symmetric about zero, the normal matrix of the fit
a + b·f + c·f2 over the 128 subbands is constant. With N = 128,
F2 = 699,008, F4 = 6,870,549,632 and D = N·F4 - F2^2 = 390,818,168,832, the
top computes for each polarization::

    a_q8  = (S0 * 1208082462 - S2 * 122910)     >>> 28
    b_q14 = (S1 * 25167360)                     >>> 30
    c_q20 = (S2 * 184376 - S0 * 1006878780)     >>> 29

The constants are round(F4·2^36/D), round(F2·2^36/D), round(2^44/F2),
round(N·2^49/D) and round(F2·2^49/D). ``a_q8`` is the common phase error in
Q.8 phase LSB, ``b_q14`` and ``c_q20`` are in the units of B and C.

Fast loop
---------

At every combined block, each polarization runs the loop filter with the
block's shadow settings (see Register file below)::

    if not FAST_EN:  nu = Phi = B = C = 0, held
    elif FREEZE:     all held
    else:
        nu'  = clamp(nu + (a_q8 >>> KI), NU_LIMIT)
        Phi' = (Phi + (a_q8 >>> KP) + nu') mod 2^24
        B'   = clamp(B + (b_q14 >>> KB), B_LIMIT)
        C'   = clamp(C + (c_q20 >>> KC), C_LIMIT)

clamp(v, L) = min(max(v, -L), L), with L a 23-bit unsigned limit. The
intermediate sums are wide enough never to wrap before the clamp. A clamp
that changes a value sets its sticky flag (NU_SAT, B_SAT or C_SAT) and
counts one SAT event for the block. A block counts at most once, whatever
the number of clamps in both polarizations.

The new Phi, B and C of both polarizations leave on the coefficient
broadcast with ``coef_valid``, together with ``offset_en`` from the shadow
settings and ``hist_hold``.

History hold around a freeze
----------------------------

The loop is running when FAST_EN = 1 and FREEZE = 0. While it is not
running, Phi, B and C stand still and the carrier phase keeps moving, so
e carries the drift. If the history took it in, o(s) and the polynomial
would both correct the same phase once the loop ran again. The top
therefore sends::

    hist_hold = not running or offset_settle != 0

``offset_settle`` is loaded with OFFSET_SETTLE when the core reset ends and
whenever running goes from 0 to 1 (evaluated at block starts). It falls by
1 at every combined block while the loop runs and the count is not zero.
The history is held while the loop is disabled or frozen, and for
OFFSET_SETTLE blocks after it runs again.

Slow loop
---------

The slow loop keeps a window of the last 512 values of C for each
polarization, sign-extended to 32 bits, two to a 64-bit word (odd block in
bits 63:32, even block in bits 31:0), in one ``fakeram_256x64`` per
polarization. The macro has no write mask, so the even block's C waits in
a register, and the leaving word is read at the even block and both
entries are written at the odd one. Mx and My change at every entry, which
replaces the entry 512 before it. The first entry after the window empties
is an even one. The running sums Mx and My are 33-bit signed, and ``fill`` counts the entries
in the window (0 to 512). As in the partitions, the leaving entry counts as
zero until ``fill`` has reached 512 once since the window last emptied.

One entry per polarization is written at each combined block, but only
while SLOW_EN = 1, the loop is running and ``settle`` is zero. Whenever
SLOW_EN = 0 or the loop is not running, the window is emptied: ``fill``,
Mx and My go to zero and the waiting even entry is dropped.

``settle`` is loaded with CD_SETTLE, and the window is emptied, when the
core reset ends, at every handshake on ``cd_upd_``, when running goes from
0 to 1 and when SLOW_EN goes from 0 to 1. A handshake loads CD_SETTLE from
the shadow of the last block start. The end of the core reset loads the
register file's value. It falls by 1 at every combined block while it is
not zero, and window writes resume when it reaches zero. The block at which
settle is loaded writes no entry, also with CD_SETTLE = 0.
A freeze, a disable or a reset in the middle of a settle therefore
restarts the full count, and the window stays empty until it ends. The
settle is longer than the compensator's latency and the fast loop's
settling, so a step is never measured and sent twice.

An update is computed when ``fill`` is 512, at least CD_INTERVAL combined
blocks have passed since the last handshake or core reset, no update is
pending and SLOW_EN = 1::

    mean = (Mx + My) >>> 10                     C units
    step = clamp(mean >>> KCD, CD_STEP_LIMIT)   sets CD_SAT when clamped
    cd_upd_data = {mean[31:0], step[31:0]}      both sign-extended

The block count since the handshake saturates at 16 bits. ``cd_upd_valid``
then stays at 1 and ``cd_upd_data`` stays stable until ``cd_upd_ready`` is
seen high. While the update is pending, no new update is computed, and the
window keeps filling and sliding. At the handshake CD_UPDATES counts one,
``settle`` reloads and the window empties.

A block lasts 16 × 0.952 ns = 15.2 ns at plan. With the reset values
(CD_SETTLE = 1,024, a full window of 512 entries) an update can follow the
previous handshake after 1,536 blocks at the earliest, about 23.4 us.
CD_INTERVAL (512 at reset) only matters when it is set above 1,536.

From release 1.1, SLOW_EN is 0 after ``s_axi_aresetn`` (CTRL resets to
0x0000_0005), and so is its shadow after the core reset. The slow loop
then keeps its window empty and offers no update until software writes
SLOW_EN = 1, which it must do only after it has loaded the CD compensator
and CD_STEP_LIMIT. The shadow takes the 1 at the next block start, and
from that block on the settle count and the window fill run as above, so
with the reset values the first update can follow the write after
1,536 blocks at the earliest. In release 1.0 CTRL reset to 0x0000_0007,
and the slow loop started on its own after every ``s_axi_aresetn``.

Register file
-------------

The register file is an AXI4-Lite slave on ``axi_clk``. It holds the
enables, gains, limits, interval and settle counts, and reads back status,
event counts and a snapshot of the loop state. The register map and the
protocol are in the Interface document.

The ``clk`` domain takes a shadow copy of the settings at every top block
start (E19), from the registers as they stand after edge E18, so one block
always runs on one set. Sticky status flags and event counters live in the
``clk`` domain and are read as levels, because a one-cycle ``clk`` event
can fall between two ``axi_clk`` edges. An AXI write lasts one ``axi_clk``
cycle, which is two ``clk`` cycles, and acts exactly once in the ``clk``
domain, on the first of them.

Pass-through
------------

``sym_in_valid`` and ``sym_in_data`` reach ``sym_out_valid`` and
``sym_out_data`` through exactly two register stages. The data registers
of each stage load only when the incoming valid bit is 1, through a clock
gate, and the valid bits load every cycle. Nothing in the pass-through is
reset, so the equalizer's bus never sees a tracker reset, and the valid
bits are known two cycles after the sender drives ``sym_in_valid``. Stage 1
is placed in the west third of the top strip and stage 2 in the east
third.

Pipeline and fast-loop budget
=============================

The fast loop is measured from the edge that samples the last phasor of a
block at ``pe_data`` (E0) to the edge at which the receiver samples the
first correction built on that block's update. The bound is 32 cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - Edge
     - Stage
     - Level
     - Cycles
   * - E0
     - Input register
     - part
     - 1
   * - E1 to E11
     - CORDIC, theta registered at E11
     - part
     - 11
   * - E12
     - Unwrap (r)
     - part
     - 1
   * - E13, E14
     - Weight multiplies
     - part
     - 2
   * - E15
     - Lane accumulate, the block's sums are complete
     - part
     - 1
   * - E16
     - Lane reduction
     - part
     - 1
   * - E17
     - Output register at the south edge, ``sum_valid`` leaves
     - part
     - 1
   * - E18
     - Pair registers near the channels, absorbing the wire
     - top
     - 1
   * - E19
     - Combine and settings shadow copy (top block start)
     - top
     - 1
   * - E20 to E22
     - Fixed solve
     - top
     - 3
   * - E23, E24
     - Loop filter and clamps, loop state registered at E24
     - top
     - 2
   * - E25
     - Coefficient broadcast register, ``coef_valid`` for one cycle
     - top
     - 1
   * - E26
     - Coefficient register at the partition's south edge
     - part
     - 1
   * - E27 to E29
     - Correction evaluation
     - part
     - 3
   * - E30
     - Correction output register at the north edge, absorbing the
       crossing
     - part
     - 1
   * - E31
     - The receiver samples the first correction built on the update
     -
     -
   * - Total
     -
     -
     - 31

The loop takes 31 of its 32 cycles, so one cycle is the only margin (four
if the CORDIC runs two iterations per cycle). A stage that needs more must
take it from another stage of the table, for example by merging the weight
multiplies and the lane accumulate into one carry-save multiply-accumulate.
Each stage has the period less the setup uncertainty, 952 - 30 = 922 ps,
before the 5% derate. The testbench's workload run measures the total.

Memories
========

All 34 memories are ``fakeram_256x64`` macros (256 words of 64 bits,
16.72 × 42.0 um), each behind the wrapper ``sram_256x64``. The wrapper is a
single-port memory with a one-cycle read latency, and its read data is
used only in the cycle after a read.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Use
     - Macros
     - Access
   * - Partition history
     - 8 per partition, 32 in all
     - A lane's ring has GROUPS × 128 words, two macros at LANES = 4 and
       four at LANES = 2. Per block the lane reads every leaving word and
       writes the new one at the same address, 2 × GROUPS accesses. That
       is 8 of the 32 macro cycles of a lane's pair in a 16-cycle block at
       LANES = 4, and 16 of 128 at LANES = 2.
   * - Slow-loop window
     - 2 at the top
     - One per polarization, 256 words of two entries. One read and one
       write per macro every second combined block.

The macro views are typical only. The clock-to-output time is 218 ps in
that view, sign-off derates the macros by 10%, and every timing figure
through a macro is an estimate. Each macro is assumed to draw 3 mW for
the IR-drop analysis, 102 mW for all 34.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 0.952 ns (1.05 GHz)
     - Core clock, input port of ``cpe_top`` and ``cpe_part``
   * - ``axi_clk``
     - 1.904 ns (525 MHz)
     - Generated from ``clk`` by the chip clock controller, rising on every
       other ``clk`` rising edge. Input port of ``cpe_top`` only.
   * - Both, in ``shift``
     - 10 ns (100 MHz)
     - Scan shift

The two clocks are synchronous. Every transfer between them is timed at
one ``clk`` period, and no synchronizer is built. Because both roots are
ports, the ``axi_clk`` tree is balanced against the ``clk`` tree at the
register file. The integration must also hold the arrival of each
``axi_clk`` rising edge at the port within 20 ps of the ``clk`` rising
edge it coincides with, early or late. The constraints add these 20 ps to
the setup and hold uncertainty of every path between ``clk`` and
``axi_clk``, which gives 50 ps for setup and 30 ps for hold.

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode ``scan_en`` is 1 and
both clocks run at 10 ns.

Resets
======

Both resets are synchronous and active low. Each one clears only its own
domain. Datapath registers behind a valid bit have no reset, and every
other register has a synchronous one, except the two valid bits of the
pass-through.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Reset
     - Minimum
     - Clears
     - Keeps
   * - ``rst_n``
     - 2 ``clk`` cycles
     - Every ``clk`` register of the top and the partitions except the
       pass-through, through a four-stage delay line
     - The register file and its AXI state, the pass-through
   * - ``s_axi_aresetn``
     - 2 ``axi_clk`` cycles (4 ``clk`` cycles)
     - The register file (to its reset values) and the AXI channels
     - Everything in the ``clk`` domain, including status flags, counters
       and loop state

Core reset
----------

``rst_n`` passes a line of four registers (rq1 to rq4) on ``clk``, and the
core reset is rq4. When ``rst_n`` is first sampled low at edge t0, the core
is reset from edge t0+4. When it is first sampled high at edge t1, the
core runs from edge t1+4, which is called partition edge 0. The partitions
take ``pe_`` from partition edge 0, ``corr_valid`` is 1 after it, and the
output after partition edge k has rotation index k mod BLOCK_CYCLES.

Every core register resets at the first edge that samples rq4 low, so one
cycle would clear the core. The minimum of two cycles makes sure that an
``axi_clk`` edge, which comes on every other ``clk`` edge, sees the reset
line low.

During the core reset the partitions ignore ``pe_``, ``corr_valid`` and
``cd_upd_valid`` are 0, and the loop state, status flags and counters are
zero. A pending update is withdrawn and never sent again, and the slow
loop restarts with its settle count. The top's ``offset_settle`` and
``settle`` follow OFFSET_SETTLE and CD_SETTLE while the core is in reset,
so they hold the register file's values when it ends. The register file
keeps its values, and the pass-through keeps running.

AXI ready (``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``) comes
from registers in the ``axi_clk`` domain, which sample ``rst_n`` and rq1 to
rq4 at every ``axi_clk`` edge and are 0 after any edge that sees one of
them low. The latest accepting edge is t0 when ``axi_clk`` rises at t0 and
t0+1 when it rises at t0+1, so a transfer accepted there acts in the
``clk`` domain by t0+2. No transfer acts on logic in reset, and none is
lost. Ready rises again after the first ``axi_clk`` edge at or after t1+4,
the first that samples the whole line high.

Register file reset
-------------------

``s_axi_aresetn`` returns the register file to its reset values and the AXI
channels to idle, and drops a held write address or data. Ready is 0 after
every edge that samples it low and rises after the first edge that samples
it high, so a transfer can be accepted from the edge after that one. Every
register it clears is reset at the first ``axi_clk`` edge that samples it
low, and the second cycle is margin. The core keeps running and takes the
reset values at its next block start, through the shadow copy. The
shadow's own reset values, which the core reset sets, are the register
file's, SLOW_EN = 0 among them from release 1.1. A write
accepted before the reset has already acted in the ``clk`` domain, because
it acts on the first ``clk`` cycle after it is accepted and the reset can
be sampled no earlier than the next ``axi_clk`` edge.

Implementation rules
====================

Threshold voltage
-----------------

No SLVT cell is used at any level. Synthesis and repair draw on LVT and
RVT only, from a run-time copy of the kit that the flow's setup step makes
without any SLVT library, LEF or GDS, and that is otherwise unchanged.
Hold buffers and the clock tree also use only RVT and LVT. After timing, a
recovery step swaps non-critical LVT cells to RVT until RVT is at least
30% of the cells at each level, for the leakage budget. A census counts
every instance by threshold voltage at each level.

Scan
----

The design is fully scanned with mux-D scan flops, which are swapped in
after the floorplan and stitched by location after global placement. Each
partition has 8 chains. The top adds 8 chains on ``clk`` and 1 on
``axi_clk``, so ``cpe_top`` has 41 chains.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``scan_in`` / ``scan_out`` bits
     - Chain
   * - [8p+7:8p]
     - The 8 chains of partition p
   * - [39:32]
     - Top chains on ``clk``
   * - [40]
     - Top chain on ``axi_clk``

Clock gating
------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``clock_gate``, with the test enable on ``scan_en`` so that every gate is
open while shifting. The pass-through stages are gated by their valid
bits.

Clock tree
----------

``clk`` enters at the south centre. A trunk along the top strip taps each
partition's clock pin at its south edge, and the top's registers are
delayed to match the partitions' own insertion delay. The SRAM clock pins
hang on the register tree. ``axi_clk`` also enters at the south centre
and is balanced against ``clk`` at the register file.

Spare cells
-----------

Both levels carry spare gates for a later metal-only fix. They are added
after global placement, before legalization, in clusters of 13 RVT gates
and one ``TIELOx1`` cell that ties every spare input low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cells in a cluster
     - Count
   * - ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AO22x1``
     - 2 each
   * - ``BUFx4``, ``AOI21x1``, ``AOI22x1``, ``TIELOx1``
     - 1 each

The kit has no MUX2 cell, so ``AO22x1`` stands in for it. The clusters are
centred by k-means over the registers of the logic that a late fix is most
likely to touch. Every spare cell and tie net is marked ``dont_touch``, so
that repair neither uses nor moves it.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Level
     - Clusters
     - Cells
   * - ``cpe_part``
     - 8 over each lane, and 8 over the coefficient path (the coefficient
       and latched registers, the unwrap and correction sets and each
       lane's polynomial evaluators)
     - 40 clusters, 560 cells
   * - ``cpe_top``
     - 6 over the fast loop, 12 over the solve, 6 over the register file
       and status registers, 7 over the slow loop, all in the strip
     - 31 clusters, 434 cells

That is about 1% of each level's placed cells. Spare flip-flops are left
out, because the clock tree builder stops on a flop marked ``dont_touch``.
The census lists spares in a row of their own, and the cell counts compared
with the size estimates leave them out.

Engineering changes
-------------------

A post-route ECO stage (``7_eco``) follows detailed routing at both levels,
and finishing, the GDS and sign-off read its database. It extracts the
routed wires as sign-off does and times both modes at SS and FF. Where a bar
is missed (negative setup, hold under the level's floor, or any slew, load
or fan-out violation), it sizes and buffers with every existing cell locked,
routes the changed nets again incrementally, repairs antennas and connects
the supplies of the new cells. Where nothing misses, it says so and copies
its input unchanged.

The partition's hold floor is 0. The top's is 5 ps, because flat timing
counts the port budgets from the mean clock arrival over the partitions'
registers too, which comes 7 ps ahead of the top's own at FF. Port paths
that met hold by 1.5 ps at the top missed it by 5.3 ps in flat timing. The
stage lifts the case analysis on ports while it counts slew, load and
fan-out, because the timer checks no limit on a net held constant and
sign-off does.

Change 1: SLOW_EN off after reset
---------------------------------

Release 1.1 carries one functional change, made as a metal-only change on
release 1.0's routed top. System software must load the CD compensator and
CD_STEP_LIMIT before the slow loop may offer its first dispersion update,
so CTRL now resets to 0x0000_0005 and SLOW_EN is 0 until software sets it.
The RTL change (``CTRL_RESET`` in the package) and the matching model,
testbench and case changes are patches that make applies to a copy of the
released sources. The released sources, constraints and flow stay as they
are, so that make still rebuilds release 1.0's layouts byte for byte. The
partitions do not change.

Two registers hold SLOW_EN's reset value: ``u_axi_regs.slow_en`` on
``axi_clk``, reset by ``s_axi_aresetn``, and ``u_combine.shadow_slow_en``
on ``clk``, reset by the core reset. Synthesis built each reset to 1 into
the gate in front of the D pin as an OR with the next state, so the old D
net equals the next state whenever the reset is released. The change puts
an AND in front of each D pin::

    before:  D = reset OR next          reset value 1
    after:   D = next AND released      reset value 0

where ``released`` is 1 exactly when the register's reset is not asserted.
A spare ``AO22x1`` forms the AND (A1 takes the old D net, A2 the released
reset, B1 and B2 stay on the cluster's tie-low net). For the shadow,
``released`` is ``core_rst_n``, the inverted output of rq4 that the
netlist already holds. For ``slow_en`` the nearest such net is the output
of the ``s_axi_aresetn`` input buffer, but a path from that port straight
into the gate held only 7 ps at FF, less than the 7 ps that flat timing
takes from port paths (section Engineering changes above). A spare
``INVx2`` therefore inverts the register file's reset-asserted net
instead, which keeps the path at 25 ps.

``u_slow_loop.previous_slow_en``, the memory of the slow loop's SLOW_EN
rise detector, takes the shadow's reset value (``CTRL_RESET[1]``) at the
core reset, 0 from release 1.1. The end of a core reset loads ``settle``
with the register file's CD_SETTLE, and the first block start whose shadow
holds SLOW_EN = 1 loads it again with the CD_SETTLE of that shadow. In
the 1050 MHz grade's layout this register is changed by change 2 below.

The change script (``eco/eco1/eco_top.tcl``) finds both registers by
their RTL names, the reset nets by query from the port and from rq4, and
the spares in the register file's cluster nearest each register with the
cells it needs free. It rewires the spares, drops the wires of every net
whose pins changed, and routes those nets on M2 to M4 in a session in
which every other signal net is held as special wiring, so the router
cannot move a neighbour. Their wiring is then spliced into the rewired
layout. No cell is added, removed, moved or resized, and the fill stays as
it was.

.. list-table::
   :header-rows: 1
   :widths: 30 28 14 28

   * - Register
     - Spare
     - Cell
     - Place (um), distance
   * - ``u_axi_regs.slow_en``
     - ``spare_registers_5_11``
     - AO22x1
     - (189.70, 24.30), 11.7
   * - ``u_axi_regs.slow_en``
     - ``spare_registers_5_0``
     - INVx2
     - (185.87, 24.57), 8.2
   * - ``u_combine.shadow_slow_en``
     - ``spare_registers_5_12``
     - AO22x1
     - (190.19, 24.30), 15.4

Each register's gate touches four nets: the old D net, the gate's output
to D, the reset net and the cluster's tie-low net, and the inverter adds
its output net. The change can therefore reroute at most 9 nets, and 8
when both registers take spares of one cluster, as they do. That bound is
the goal on ``nets_rerouted`` in the change's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Net rerouted
     - Pins
     - Role
   * - ``_24809_``
     - 2
     - ``slow_en``'s old D net, now into the gate
   * - ``eco1_slow_en_d``
     - 2
     - the gate's output to ``slow_en``'s D pin (new)
   * - ``_07974_``
     - 7
     - the register file's reset-asserted net, now also into the inverter
   * - ``eco1_slow_en_release``
     - 2
     - the inverter's output to the gate (new)
   * - ``net24026``
     - 2
     - the shadow's old D net, now into its gate
   * - ``eco1_shadow_slow_en_d``
     - 2
     - the gate's output to the shadow's D pin (new)
   * - ``_07567_``
     - 3
     - ``core_rst_n``, now also into the shadow's gate
   * - ``spare_low_registers_5``
     - 24
     - the cluster's tie-low net, which loses the three spares' inputs

The change fits in metal because the register file's six spare clusters
each hold two ``AO22x1`` and two ``INVx2`` and cluster 5 lies within 16 um
of both registers, and because an AND in front of a D pin needs no new
register and no clock. Sign-off's ``frozen`` check holds the ports, pins,
outline, placement, base layers and clock tree, and every metal and via
layer from V4 up, with V0, to release 1.0's routed top.

Change 2: the settle at the first rise of SLOW_EN
-------------------------------------------------

The slow loop's rise detector (``u_slow_loop.previous_slow_en``) resets
to the shadow's reset value of SLOW_EN (section Change 1 above). Every
delivered top with release 1.1's function carries the change in metal,
on the layout that it was released with. The partitions do not change.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Release
     - Top
     - Layout before the change
   * - 1.6
     - ``cpe_top_eco2``
     - release 1.1's top (change 1 on release 1.0's), 1050 MHz
   * - 1.7
     - ``cpe_top_1100``
     - release 1.4's top, 1100 MHz
   * - 1.8
     - ``cpe_top_l2``
     - release 1.5's top, the two-lane derivative

The change puts the same AND in front of the register's D pin as change
1 does, with ``released`` taken from ``core_rst_n``. The gate's input
net is routed again from scratch on M2 to M4, so the script takes the
net of ``core_rst_n``'s buffer tree nearest the register among the nets
wired on M4 and below. Rerouting a trunk of the tree would move its
wiring on M5 to M7.

.. list-table::
   :header-rows: 1
   :widths: 14 22 28 36

   * - Release
     - Spare ``AO22x1``
     - Place (um), distance
     - ``released`` net, pins before the change
   * - 1.6
     - ``spare_slow_loop_4_11``
     - (161.46, 25.92), 16.0
     - ``_07567_`` (``core_rst_n``), 3
   * - 1.7
     - ``spare_slow_loop_0_11``
     - (182.14, 23.76), 4.2
     - ``net4203``, 16
   * - 1.8
     - ``spare_slow_loop_0_11``
     - (152.28, 23.22), 7.0
     - ``net30694``, 3

Each change reroutes 4 nets: the old D net, the gate's output to D (new),
the ``released`` net and the cluster's tie-low net. That bound is the
goal on ``nets_rerouted`` in each top's sign-off configuration, and
sign-off's ``frozen`` check holds the same layers as for change 1 to the
layout before the change.

The 1050 MHz grade's top of change 2 is written from change 1's routed
top in ``build/eco2``. A grade's top is synthesized from the patched
sources with ``eco/eco2/rtl.patch`` taken back out, so that its layout
repeats its release's byte for byte. The routed top is finished into
``cpe_top/base``, and the change then writes the grade's finished stage.
Equivalence proves each changed top against the patched RTL in change
1's two links.

Floorplan
=========

The die is a 2:1 rectangle with its long edge east-west. Its width comes
from the four partitions in a row along the north edge::

    4 × 128 um  partitions
    3 × 6 um    channels (at most 12 um allowed)
    2 × 4 um    to the die edges
    = 538 um, rounded to a 540 × 270 um die

Each partition is about 128 × 179 um and faces its own ``pe_`` and
``corr_`` slice directly above it. Below the partitions 270 - 4 - 179 = 87 um
remain, which hold a channel of about 6 um and the top strip of about
80 um along the south edge.

Top strip height
----------------

ASAP7's M7 is vertical and the partitions own M1 to M6, so the 1,024-bit
bus cannot run east-west over them. It runs through the top strip on M4
and M6 (and on M2 where there are no cells), beside the wiring between the
partitions and the top. That track demand, not the top logic's area, sets
the strip height.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Wires crossing the centre cut
     - Count
   * - Pass-through bus (1,024 data and valid)
     - 1,025
   * - Partition sums after pair combining
     - about 400
   * - Coefficient broadcast
     - about 150
   * - ``cd_upd_`` (64 data, valid, ready)
     - 66
   * - Total
     - about 1,650

M4 (48 nm pitch) and M6 (64 nm pitch) give 20.8 + 15.6 = 36.5 tracks per
micron. The router's layer adjustment leaves 75%, or 27.3 tracks per
micron, so the wires alone need 1,650 / 27.3 = 60 um. The remaining 20 um
of the 80 um strip carry the centre logic's own wiring. Pre-combining the
partition pairs near their channels halves the sums at the centre cut, and
the top SRAMs stand away from that cut because they block M1 to M4.

Utilization
-----------

Areas are counted with scan flops (a scan flop is about 25% larger, some
12% of the cell area). A partition core is sized to 63% utilization, with
cells, taps and macros over the core area. The top logic is placed at 60%
density inside the strip, and the rest of the strip is the bus corridor.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Partition
     - Area
   * - Outline, 128 × 179 um
     - 22,912 um²
   * - At 63%
     - 14,435 um²
   * - Eight macros, 8 × 702 um²
     - 5,618 um²
   * - Left for cells and taps
     - 8,817 um²
   * - Per cell, at the estimate of 65,000 cells
     - about 0.136 um²

The first synthesis gives the real areas, and the outline is frozen at RTL
freeze. The top's 30,000 cells at the same mean size and 60% density take
about 6,800 um² of the 43,200 um² strip, and the two macros take 1,404 um²,
so the strip's overall utilization stays low. The first synthesis also
counts cells against the estimates, and LANES is set to the accepted value
nearest to them.

Macros and pins
---------------

Inside a partition the eight SRAMs stand in two columns of four against the
west and east edges, 4 × 42 = 168 um tall. Their pins, all on the macro's
west edge on M4, face the logic, so the west column is mirrored (MY) and
the east column is unrotated (R0). The lanes run north to south between the
columns. The two top SRAMs stand unrotated in the south corners of the
strip, the west one mirrored (MY) and the east one R0, so that their pins
face the strip. Turned R270, their M4 pins would cross the M4 tracks, and
the router reaches no such pin. Their origins sit on the 0.048 um grid of
the M4 tracks, since an origin off it leaves every pin off its track. In
the corners nothing but the bus has to cross them.

The strip is organized in horizontal bands, all measured from the core's
south edge (1.08 um above the die's):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Band
     - Contents
   * - 0 to 19 um
     - logic at the top's placement density
   * - 19 to 44.5 um
     - the bus's lower bits on 70% of the M6 tracks (M6 crosses the
       SRAMs, which end at 42 um), logic, and the partition pairs' sum
       registers under their channels
   * - 44.5 to 70.7 um
     - the bus's upper bits on M4 and M6, the two pass-through blocks
       (west and east fifths of the die), other logic at 5% density
   * - 70.7 to 86.7 um
     - wiring to the partitions' south pins, logic at 40% density, and
       the ``cd_upd_`` slice at the west edge

The global router keeps 25% of each layer's tracks in reserve, but only 5%
of M4 and M6 in the bus band and of M2 in its upper part, because the bus
runs straight from pin to pin on its own tracks. The strip's M5 straps stop
1 um short of the partitions, so that the partitions' edge pins on M5 stay
reachable.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Pins
   * - ``cpe_part`` north
     - ``pe_`` and ``corr_``
   * - ``cpe_part`` south
     - ``sum_``, ``frame_err``, ``hist_full``, ``coef_``, ``part_id``,
       ``clk``, ``rst_n`` and scan
   * - ``cpe_top`` north
     - ``pe_`` and ``corr_``, slice p above partition p
   * - ``cpe_top`` west
     - ``sym_in_`` and ``cd_upd_``
   * - ``cpe_top`` east
     - ``sym_out_``
   * - ``cpe_top`` south
     - ``s_axi_`` with ``s_axi_aresetn``, scan, and ``clk``, ``axi_clk``
       and ``rst_n`` at the centre

Power plan
==========

A partition has M1/M2 rails along the rows, M5 and M6 straps, and its
supply pins on M6. The top adds M7 straps, which pick up the partitions'
M6 pins, and an M8/M9 mesh. The mesh is fed from bump sites on M9, which
are given to sign-off as pad areas rather than points.

The static IR-drop budget is 3% of the supply per rail, split 0.5% for the
partition and 2.5% for the top, because the two levels' drops add. The
SRAM columns of neighbouring partitions face each other across the
channels, which puts 8 × 3 mW = 24 mW in a seam of about 40 × 168 um, some
3.6 W/mm². The bumps over the three seams therefore stand at a pitch of
35 um or less. Every IR-drop figure rests on the assumed 3 mW per macro and is an
estimate.

Routing layers
==============

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Signals
     - Power
   * - ``cpe_part``
     - M1 to M6
     - M1, M2, M5, M6
   * - ``cpe_top``
     - M1 to M7
     - M7, M8, M9

Timing budgets
==============

Every clock has 30 ps of setup and 10 ps of hold uncertainty, and paths
between ``clk`` and ``axi_clk`` have 20 ps more (see Clocks and modes).
Cells and nets are derated by 5% early and late, and the typical-only
macros by 10%. Port budgets count from the mean clock arrival at the
registers. Every port's minimum outside delay is 0, so hold at a port is
checked with no help from outside.

Ports of cpe_top in func mode
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Ports
     - Clock
     - Budget
     - Reason
   * - ``pe_valid``, ``pe_sob``, ``pe_data``
     - ``clk``
     - 430 ps in
     - Limit
   * - ``corr_valid``, ``corr_first``, ``corr_data``
     - ``clk``
     - 480 ps out
     - Limit
   * - ``sym_in_valid``, ``sym_in_data``
     - ``clk``
     - 380 ps in
     - Limit
   * - ``sym_out_valid``, ``sym_out_data``
     - ``clk``
     - 420 ps out
     - Limit
   * - ``cd_upd_valid``, ``cd_upd_data``
     - ``clk``
     - 520 ps out
     - Limit
   * - ``cd_upd_ready``
     - ``clk``
     - 520 ps in
     - The compensator drives ready with the same interface timing as it
       receives valid and data. Ready is used in the same cycle at the
       west register slice, which leaves 952 - 520 - 30 = 402 ps inside.
   * - ``s_axi_*``, ``s_axi_aresetn``
     - ``axi_clk``
     - 860 ps in and out
     - Limit. The reset comes from the same controller as the rest of the
       port.
   * - ``rst_n``
     - ``clk``
     - 476 ps in
     - Half the period. It feeds only the first stage of the reset line at
       the south centre.
   * - ``scan_en``
     - none
     - held at 0
     - The functional mode never shifts.
   * - ``scan_in``, ``scan_out``
     - ``clk``, ``axi_clk`` for bit 40
     - 476 ps in and out
     - No functional data crosses them, but a port without a delay would
       be left untimed. Half the period leaves the other half for the wire
       to the first or last flop of a chain, which can stand anywhere in a
       partition.

In ``shift`` mode every port of ``cpe_top``, the functional ones included,
has 5 ns (half the 10 ns period) as input and output delay on its own
clock. Only the scan chains carry data while shifting, and the half
period leaves the tester and the chains the same share.

Ports of cpe_part in func mode
------------------------------

The partition's budgets split each cycle between the partition and the
top, so that the partition can close on its own and the flat timing of the
top still meets.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Ports
     - Budget
     - Reason
   * - ``pe_valid``, ``pe_sob``, ``pe_data``
     - 450 ps in
     - The top's 430 ps plus 20 ps for the feed from the north die edge,
       4 um away.
   * - ``corr_valid``, ``corr_first``, ``corr_data``
     - 500 ps out
     - The top's 480 ps plus 20 ps for the same feed.
   * - ``sum_valid``, ``sum_*``, ``frame_err``, ``hist_full``
     - 666 ps out (70%)
     - Launched from the output register at the south edge. The top needs
       the rest of the cycle for the wire to the pair register.
   * - ``coef_valid``, ``coef_*``
     - 666 ps in (70%)
     - Captured by the coefficient register at the south edge. The
       broadcast crosses up to about 250 um of strip from the centre.
   * - ``rst_n``
     - 476 ps in (50%)
     - Half for the top to bring rq4 to the partition, half for the
       partition's own reset tree.
   * - ``part_id``
     - 476 ps in (50%)
     - It is tied to a constant at the top. The figure keeps the port
       timed without an exception.
   * - ``scan_en``
     - held at 0
     - The functional mode never shifts.
   * - ``scan_in``, ``scan_out``
     - 48 ps in and out (5%)
     - No functional data crosses them. A port without a delay would be
       left untimed, and a short budget leaves the chain's ends free to
       stand anywhere in the partition.

In ``shift`` mode every port of ``cpe_part`` has 5 ns, as at the top.

RTL freeze
==========

The RTL is frozen at commit 61703f1, the last change to ``rtl/``. The
whole sign-off runs of both levels and the flat timing below ran on it, and
they called for no further RTL change. The outlines that the utilization
targets gave, measured on the routed layouts, are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Die
     - Core
   * - ``cpe_part``
     - 127.98 × 175.77 um
     - 127.98 × 175.77 um less the rows beside the SRAM columns; placed
       at 63%, 65% after routing (cells, taps and macros)
   * - ``cpe_top``
     - 540 × 270 um (2:1)
     - 537.84 × 267.84 um; top logic placed at 60% density, strip
       86.67 um tall, channels 6.23 um

Measured figures
================

The top holds 44,319 cells after routing against 23,050 after synthesis.
The census of the release 1.0 run (commit dae7524, ``runs/census.txt``)
gives them by role. The pass-through bus's repeaters are counted under the
router's repair buffers, whose names do not tell them apart.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Role at the top
     - Cells
   * - Logic from synthesis (registers, clock gates, gates), less what
       timing repair rebuilt
     - 21,116
   * - Timing repair (rebuffering and rebuilt logic)
     - 10,074
   * - Repeaters from slew, load and length repair, the bus's among them
     - 5,735
   * - Hold buffers (the ECO's 335 among them)
     - 3,390
   * - Port buffers
     - 2,633
   * - Tie cells
     - 484
   * - Clock trees
     - 439
   * - ``axi_clk`` delay chain
     - 14
   * - Spares
     - 434
   * - Taps and end caps, not counted
     - 3,979


The figures below come from the runs that the run records name, at the
commits that the README gives. Slacks are sign-off's, on extracted wires
with 5% OCV. Every figure that involves an SRAM rests on its typical-only
view, and every power and IR-drop figure on the assumed 3 mW per SRAM
macro, so these are estimates.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``cpe_part``
     - ``cpe_top``
   * - Synthesized cells (registers)
     - 50,467 (9,048)
     - 23,050 (6,705), partitions aside
   * - Placed cells after routing, RVT share, SLVT
     - 57,004, 74.9%, 0
     - 44,319, 72.7%, 0
   * - Setup slack, func, at SS / TT / FF (ps)
     - +22.7 / +90.2 / +126.6
     - +50.7 / +204.9 / +256.4
   * - Hold slack, func, at SS / TT / FF (ps)
     - +29.3 / +17.8 / +8.1
     - +28.4 / +18.2 / +8.6
   * - Flat timing across both levels, func, setup at SS and hold at FF (ps)
     - +24.3, +7.7
     - the same run
   * - Clock skew, insertion delay at SS (ps)
     - 18.7, 179
     - 18.1, 346
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - Power (mW)
     - 79.5
     - 359.1, the partitions included
   * - Static IR drop, worst rail
     - 0.42%
     - 2.39%; 2.81% with a partition's
   * - Scan chains
     - 8 of 1,131 flops
     - 8 of 785 or 786 and 1 of 423, and 32 through the partitions
   * - Fast-loop cycles, re-estimation interval
     - 31, 16 cycles
     -
   * - Lines, branches, mutants caught
     - 100%, 100%, 96.7%
     - 100%, 99.6%, 100%

The 1100 MHz grade
==================

The 1100 MHz grade is a second speed grade of the same design, with the
core clock at 1.10 GHz in the SS corner (0.63 V, 100 C). Its function is
release 1.1's, the released RTL with engineering change 1's patch, so CTRL
resets to 0x0000_0005. The grade changes no RTL, model, testbench or case,
and it differs from release 1.1 only in its implementation. Its levels
``cpe_part_1100`` and ``cpe_top_1100`` are sign-off configurations of the
modules ``cpe_part`` and ``cpe_top``. Clock names, modes and port prefixes
are those of the sections above.

The grade keeps the 1050 MHz grade's floorplan, so you can place either
grade in the same place.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kept from the 1050 MHz grade
     - Value
   * - ``cpe_part`` outline
     - 127.98 × 175.77 um, for a goal of 22,500 um²
   * - ``cpe_top`` outline
     - 540 × 270 um (145,800 um²)
   * - Pins
     - Edges, layers and slices as in section Macros and pins
   * - Partition sites
     - Four in a row along the north edge, as in section Floorplan
   * - Spare cells
     - 40 clusters in the partition and 31 at the top, as in section Spare
       cells

Clocks of the grade
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 0.909 ns (1.10 GHz)
     - Core clock, input port of ``cpe_top`` and ``cpe_part``
   * - ``axi_clk``
     - 1.818 ns (550 MHz)
     - ``clk`` divided by two, as in the 1050 MHz grade
   * - Both, in ``shift``
     - 10 ns (100 MHz)
     - Scan shift, unchanged

The uncertainty (30 ps setup, 10 ps hold, and 20 ps more between ``clk``
and ``axi_clk``), the 5% derate of cells and nets and the 10% derate of
the SRAMs are those of section Timing budgets. Each pipeline stage has
909 - 30 = 879 ps before the derate. Every figure that the function gives
in cycles stays, the fast loop's 31 of 32 cycles among them, so times in
nanoseconds shrink with the period. A block lasts 16 × 0.909 = 14.5 ns,
and with the reset values the first dispersion update can follow a
handshake or the write of SLOW_EN after about 22.3 us (1,536 blocks).
``cd_upd_ready`` leaves 909 - 520 - 30 = 359 ps inside the top.

Both grades share one set of constraint files. Each functional SDC reads
the core period in picoseconds from the environment variable
``CPE_CLK_PERIOD_PS`` and uses 952 when it is unset. The grade's build
(``make GRADE=1100``, into ``build/g1100`` with the settings of
``flow/grade_1100.mk``) and its sign-off configurations
(``signoff/cpe_part_1100.toml`` and ``signoff/cpe_top_1100.toml``, in the
variables of mode ``func``) set it to 909.

Budgets of the grade
--------------------

Port budgets that stand for the neighbours stay in picoseconds, because
the neighbours' output delays and the wires to them do not scale with this
block's clock. Budgets that split one cycle between the two sides of a port
are shares of the cycle and follow the period. The constraints round each
share to whole picoseconds. Every budget counts from the mean register
clock arrival, as before.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 14 18

   * - Level
     - Ports
     - 1050 MHz
     - 1100 MHz
     - Rule
   * - ``cpe_top``
     - ``pe_`` in
     - 430 ps
     - 430 ps
     - picoseconds
   * - ``cpe_top``
     - ``corr_`` out
     - 480 ps
     - 480 ps
     - picoseconds
   * - ``cpe_top``
     - ``sym_in_`` in, ``sym_out_`` out
     - 380, 420 ps
     - 380, 420 ps
     - picoseconds
   * - ``cpe_top``
     - ``cd_upd_`` in and out
     - 520 ps
     - 520 ps
     - picoseconds
   * - ``cpe_top``
     - ``s_axi_`` in and out, on ``axi_clk``
     - 860 ps
     - 860 ps
     - picoseconds
   * - ``cpe_top``
     - ``rst_n``, ``scan_in``, ``scan_out``
     - 476 ps
     - 455 ps
     - half the cycle
   * - ``cpe_part``
     - ``pe_`` in, ``corr_`` out
     - 450, 500 ps
     - 450, 500 ps
     - the top's budget and 20 ps of feed
   * - ``cpe_part``
     - ``sum_``, ``frame_err``, ``hist_full`` out, ``coef_`` in
     - 666 ps
     - 636 ps
     - 70% of the cycle
   * - ``cpe_part``
     - ``rst_n``, ``part_id``
     - 476 ps
     - 455 ps
     - half the cycle
   * - ``cpe_part``
     - ``scan_in``, ``scan_out``
     - 48 ps
     - 45 ps
     - 5% of the cycle

The other budgets follow from the 1050 MHz grade's.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Budget
     - 1050 MHz
     - 1100 MHz
   * - SRAM power assumption
     - 3 mW per ``fakeram_256x64``, 102 mW for all 34
     - 3.15 mW per macro (3 mW × 1100/1050, rounded up), 107.1 mW for
       all 34
   * - Static IR drop per rail
     - 0.5% in the partition, 2.5% at the top, 3% summed
     - the same split
   * - Threshold voltage
     - No SLVT, RVT at least 30% of the cells at each level
     - the same rule

The grade's extra speed comes from synthesis for the new period, sizing,
placement, clock skew and LVT cells where slack needs them, and not from a
new cell class. Useful skew is paired with hold repair at FF, and the cells
that repair adds are counted. The partition's clock tree and the top's
delay that matches it use the same threshold voltage, because trees of
different threshold voltage drift about 8 ps apart at FF.

Cell libraries
--------------

The kit names the SIMPLE RVT library at FF twice, as release 211120 and
release 250407, and the 211120 name is a symbolic link to the 250407 file.
The 1050 MHz grade's flow reads every release of a library by a file-name
pattern at each corner, so at FF it read the same tables twice. Sign-off
reads the 211120 name, which is the same file. The grade's kit keeps one
name for each library, the one that sign-off reads (``KIT_ONE_RELEASE=1``
in the kit's setup step). This changes what the flow reads but not any
delay, so it gives no sign-off slack.

Estimated slack at 0.909 ns
---------------------------

The estimate starts from release 1.0's layouts rebuilt at commit aa7f45a,
sign-off slack check. Its worst setup and hold slacks at every corner
equal those of the release run (section Measured figures). Each group
below takes the worst setup slack at SS in ``func`` over the endpoints
whose worst path starts or ends at the group's ports, from the check's
per-endpoint slacks of each level (``timing/func/SS/sta.tsv``).

The period shrinks by 43 ps, and the estimate moves each group as follows.

* A register-to-register path loses 43 ps, and so does a port path whose
  budget is in picoseconds.
* A port whose budget is a share of the cycle loses 43 ps less the change
  of its budget. That is 13 ps at 70% (666 to 636 ps), 22 ps at half the
  cycle (476 to 455 ps) and 40 ps at 5% (48 to 45 ps).
* Paths between ``clk`` and ``axi_clk`` are timed at one ``clk`` period
  and lose 43 ps. Paths on ``axi_clk`` alone lose 86 ps, which is what its
  period shrinks by, and so do the ``s_axi_`` ports.
* Hold does not move, because it compares one edge with itself and every
  port's minimum delay stays 0.

A per-endpoint slack names only the worst path to its endpoint, so a group
whose paths are never the worst at any endpoint has no figure of its own.
``part_id`` is such a group. Its paths have at least the slack of the
endpoints they reach, and its row takes the figure of ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 14 22

   * - ``cpe_part`` group
     - Release 1.0 (ps)
     - Change (ps)
     - At 0.909 ns (ps)
   * - Register to register (lane 0, CORDIC stage 3 to 4)
     - +29.0
     - -43
     - -14.0
   * - ``pe_`` in, 450 ps
     - +265.4
     - -43
     - +222.4
   * - ``corr_`` out, 500 ps
     - +178.9
     - -43
     - +135.9
   * - ``coef_`` in, 70%
     - +22.7
     - -13
     - +9.7
   * - ``sum_``, ``frame_err``, ``hist_full`` out, 70%
     - +54.3
     - -13
     - +41.3
   * - ``rst_n``, ``part_id`` in, half
     - +51.4
     - -22
     - +29.4
   * - ``scan_in``, ``scan_out``, 5% (worst of the two, out)
     - +680.2
     - -40
     - +640.2
   * - Level
     - +22.7
     -
     - -14.0

.. list-table::
   :header-rows: 1
   :widths: 46 18 14 22

   * - ``cpe_top`` group
     - Release 1.0 (ps)
     - Change (ps)
     - At 0.909 ns (ps)
   * - Register to register on ``clk``
     - +50.7
     - -43
     - +7.7
   * - Partition outputs to top registers (``sum_`` to the pair
       registers)
     - +61.8
     - -43
     - +18.8
   * - Top registers to partition inputs
     - +152.8
     - -43
     - +109.8
   * - Minimum period of the partition's model at its ``clk`` pin
       (927.7 ps)
     - +24.3
     - -43
     - -18.7
   * - Between ``clk`` and ``axi_clk``
     - +196.3
     - -43
     - +153.3
   * - ``axi_clk`` to ``axi_clk``
     - +1,617.6
     - -86
     - +1,531.6
   * - ``pe_`` in, 430 ps
     - +119.0
     - -43
     - +76.0
   * - ``corr_`` out, 480 ps
     - +127.5
     - -43
     - +84.5
   * - ``sym_in_`` in, 380 ps
     - +178.0
     - -43
     - +135.0
   * - ``sym_out_`` out, 420 ps
     - +126.1
     - -43
     - +83.1
   * - ``cd_upd_ready`` in, 520 ps
     - +142.5
     - -43
     - +99.5
   * - ``cd_upd_valid``, ``cd_upd_data`` out, 520 ps
     - +201.0
     - -43
     - +158.0
   * - ``s_axi_`` in, 860 ps
     - +256.7
     - -86
     - +170.7
   * - ``s_axi_`` out, 860 ps
     - +795.0
     - -86
     - +709.0
   * - ``rst_n`` in, half
     - +98.2
     - -22
     - +76.2
   * - ``scan_in``, half, into the partitions' chains
     - +146.5
     - -22
     - +124.5
   * - ``scan_out``, half, from the partitions' chains
     - +132.2
     - -22
     - +110.2
   * - Level, setup
     - +50.7
     -
     - +7.7

Bit 40 of the scan ports is on ``axi_clk``, whose period shrinks by 86 ps
while its half-cycle budget shrinks by 21 ps. It keeps about +1,080 ps.
Flat timing across both levels gave +24.3 ps of setup at SS in release 1.0
(``make flat-timing``, ``runs/release-1.0.rst``). The partitions' ports lie
inside the design there, so the estimate takes its worst path as register
to register and subtracts 43 ps, which gives -18.7 ps. Hold at FF stays
at the release's +8.1 ps in the partition, +8.6 ps at the top and +7.7 ps
flat.

The partition's release figure of +22.7 ps is its ``coef_valid`` input,
whose budget shrinks with the cycle, so the level's estimate is set by its
register paths at -14.0 ps and not by that figure less 43 ps. The top's
setup stays positive, but its minimum-period check at the partitions'
``clk`` pins and flat timing carry the partition's register paths as the
top sees them, at -18.7 ps. The grade's synthesis, sizing,
placement and clock skew must recover about 19 ps in the partition's
register paths and a margin. Every port group keeps a positive estimate,
the smallest being ``coef_`` at the partition (+9.7 ps), and the top's own
register paths keep +7.7 ps.

Output ports and early clocks
-----------------------------

The ``corr_`` and ``cd_upd_`` outputs have budgets in picoseconds, so
they lose the full 43 ps. Their estimates are
+84.5 ps and +158.0 ps at the top and +135.9 ps for ``corr_`` at the
partition, so no change is planned for them. If the grade's sign-off shows
either group short, its launch registers (the ``cd_upd_`` slice at the
top, the correction registers of each lane) take an early branch of the
clock tree. The branch may arrive at most 40 ps ahead of the level's mean
register arrival at SS. This budget is set by what the branch costs
elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path that the early branch shortens
     - At 0.909 ns (ps)
     - With the branch (ps)
   * - Setup into the ``cd_upd_`` slice at SS, from +99.2 ps
     - +56.2
     - +16.2
   * - Setup into the correction registers at SS, from at least +114.5 ps
     - at least +71.5
     - at least +31.5
   * - Hold of the ``cd_upd_`` outputs at FF
     - +58.1
     - about +34
   * - Hold of the partition's ``corr_`` outputs at FF
     - +55.0
     - about +31

At FF the branch arrives about 24 ps early, in the ratio of the insertion
delays at FF and SS (205 to 346 ps at the top, 105 to 179 ps in the
partition).

Top grid
--------

Release 1.0's top dropped 2.389% of its 2.5% share at 1.05 GHz, with
0.418% in the partition and 2.807% together. The current scales with the
clock by 1100/1050 = 1.048, and the SRAM assumption rises from 3 to
3.15 mW, by 1.05, which adds less than 0.01% to the drop. On the same grid
the top would drop about 2.389 × 1.048 = 2.50%, at its share before any
leakage of the LVT cells that the grade adds, and the partition about
0.44%.

The grade's top grid is therefore designed for at most about 2.35% at
1.10 GHz. That leaves 0.15% for the added leakage and for the estimate
itself, and about 2.79% with the partition against the 3%. The drop must
fall by about 6% for the same current. The grid lowers the resistance from
the bumps to the partitions' M7 pick-ups with wider or more closely spaced
M8 and M9 straps, and with bump columns over the three seams, where the
SRAM columns of neighbouring partitions face each other. The partition's
grid stays as it is. Sign-off's IR check of ``cpe_top_1100`` and the IR-drop
sum of ``make signoff-1100`` measure the result, and the grade's release
record (``runs/release-1.2.rst``) gives it.

On the 1050 MHz grade's grid the grade's first routed top dropped 2.512% on
VSS, at ``u_part1``'s supply pins, with the partitions at their own
sign-off power of 83.65 mW each (0.464% inside the partition). The grade's
grid therefore differs from the 1050 MHz grade's in two settings:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setting
     - 1050 MHz grade
     - 1100 MHz grade
   * - M8 and M9 straps (width, spacing, pitch)
     - 1.6, 2.72, 8.64 um
     - 2.0, 2.32, 8.64 um
   * - Bump columns over each partition, besides those over the seams
     - 3, at the quarters
     - 5, at the sixths
   * - Top drop on VSS at 1.10 GHz
     - 2.512%
     - 2.351%

2.0 um is the widest strap that M8 and M9 allow. The bumps still alternate
VDD and VSS every 17.28 um along a column, with 16 um pads. The settings
are ``TOP_MESH_WIDTH``, ``TOP_MESH_SPACING`` and ``TOP_BUMP_SHARES`` in
``flow/grade_1100.mk``, and the feed points that sign-off reads are in
``signoff/cpe_top_1100.power.toml`` (runs/g1100-2.rst).

Power of the 1100 MHz grade
===========================

Power is sign-off's at TT on the workload's activity. Each SRAM counts at its
Liberty power and at the 3.15 mW that the specification assumes on top of
it. The grade's goals are at most 70.0 mW a partition and 317.4 mW for the
block, and the project's breakdown holds the top's own instances to
31.1 mW, since sign-off counts each partition at its own run and a top that
grew would hide behind partitions under their goal.

Releases 1.2 and 1.3 clocked every SRAM and every register of the running
sums in each cycle. The grade's RTL (``CPE_GATED_CLOCKS``, which the grade's
settings define) clocks them through gates of their own, and gates the
top's solve by stage. The function at every port is release 1.1's, cycle
for cycle, and the 1050 MHz grade reads the same sources without the macro.

Clock gates
-----------

Every gate is the clock-gate wrapper (``ICGx1_ASAP7_75t_R``) with
``scan_en`` on its test enable, so each gated register shifts with the rest
in ``shift`` mode. Each new enable comes from registers through at most a
small decode; the coefficient and latch gates of the first release take
their enables from the partition's ports. Where the gated registers reset synchronously, the enable also holds
the gate open while ``rst_n`` is low. The share of cycles is the gate's
output edges against ``clk``'s on the workload, from sign-off's activity
(``scripts/gate_activity.py``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 32 10 10

   * - Unit
     - Gate
     - Enable
     - Gates
     - Open
   * - Lane history
     - ``g_bank[b].u_sram.u_clock_gate``, new
     - the bank's ``ce`` at that edge
     - 8
     - 23.1%
   * - Lane history
     - ``g_group_gate[g].u_group_gate``, new
     - ``write_enable[g]`` (the group written at that edge) or reset
     - 16
     - 5.9%
   * - Lane
     - ``u_sum_x_gate``, ``u_sum_y_gate``, new
     - ``taken_e14`` with the polarization of ``cycle_e14``
     - 8
     - 49.1%
   * - Partition
     - ``u_coef_gate``, ``u_latch_gate``
     - ``coef_valid``, and ``pe_valid`` with ``pe_sob``, or reset
     - 2
     - 6.3%
   * - Reduction
     - ``u_reduce_gate``, ``u_output_gate``
     - ``block_done``, and the reduced sums' valid bit
     - 2
     - 6.1%
   * - Solve, x and y
     - ``u_product_gate``, ``u_total_gate``, ``u_result_gate``, new
     - ``block_valid``, ``valid_line[0]``, ``valid_line[1]``
     - 6
     - 6.1%
   * - Slow loop
     - ``u_window_x.u_clock_gate``, ``u_window_y.u_clock_gate``, new
     - the window SRAMs' ``ce``
     - 2
     - 5.3%
   * - Pass-through
     - ``g_segment[s].u_gate_stage1``, ``u_gate_stage2``
     - ``sym_in_valid``, and the first stage's valid bit
     - 16
     - 74.7%

The partition holds 36 gates and the top 24. The solve's
``valid_line`` stays on the free clock, since it opens the second and third
stages' gates. The functional enables stay in the RTL behind each gate, so a
gate held open changes no register.

An SRAM's gate samples ``ce`` as the macro does, for the same edge. An edge
with ``ce`` low writes no word, and both the kit's model and the project's
simulation model then make ``rd_out`` unknown, so no consumer reads it after
such an edge. Behind its gate the macro gets no edge and holds its last
read, which is one of the values the model allows. The gate cannot drive the
macro's 25 fF clock pin at the tree's slew, so the clock-tree stage hangs it
on the branch of the nearest register leaf and puts a leaf buffer between
the gate and the macro (``flow/common/sram_clock.tcl``). The macro is then
clocked one cell after its registers.

Power
-----

The partition of release 1.2 (``runs/breakdown-1.2``) against the grade's
layouts (``runs/breakdown-1.4``), by class and by function, from
``make GRADE=1100 power-breakdown``:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Partition (mW)
     - Release 1.2
     - Release 1.4
     - Change
   * - SRAMs, power that sign-off assumes (8 x 3.15)
     - 25.20
     - 25.20
     - 0
   * - SRAMs, Liberty (the models' clock energy)
     - 24.97
     - 6.70
     - -18.27
   * - Lane history (the window sums M(s) among it)
     - 4.32
     - 2.77
     - -1.55
   * - Lane running sums
     - 1.96
     - 1.63
     - -0.33
   * - Clock tree
     - 4.42
     - 3.64
     - -0.78
   * - Lane CORDIC, evaluators, weights and unwrap
     - 18.96
     - 18.90
     - -0.07
   * - Hold and repair buffers
     - 2.40
     - 2.43
     - +0.03
   * - Other registers, reduction, coefficient path and control
     - 1.42
     - 1.45
     - +0.03
   * - Total
     - 83.65
     - 62.71
     - -20.94

By class the SRAMs' Liberty power fell by 18.28 mW, the registers' by
2.14 mW and the clock network's by 0.75 mW, while the combinational logic
rose by 0.23 mW with the gates' enables and the kept functional enables.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean
     - Estimate (mW)
     - Saving (mW)
     - Where
   * - SRAM gates, partition
     - 18.2
     - 18.27
     - SRAMs, Liberty
   * - Running and window sums, partition
     - 2.3
     - 1.88
     - Lane history and running sums
   * - Fewer clock-tree loads, partition
     - none
     - 0.78
     - Clock tree
   * - SRAM gates, top
     - 5.55
     - 5.61
     - Slow loop SRAM windows, Liberty
   * - Solve gates, top
     - 2.61
     - 2.49
     - Solvers, x and y
   * - Fewer clock-tree loads, top
     - none
     - 0.94
     - Clock tree

The top's own instances draw 27.90 mW, against 36.58 mW in release 1.2 and
the bound of 31.1 mW. Its hold and repair buffers rose by 0.51 mW, and the
pass-through, with 4.77 mW in its own cells, changed by -0.16 mW. With its two assumed SRAMs (6.3 mW) and four
partitions at 62.71 mW the block draws 285.05 mW against the goal of
317.4 mW. The release record gives the top's rows before and after
(``runs/release-1.4.rst``).

Bus inversion on the pass-through is not built. It would add a logic level
and a flag bit to every segment of the 1,024-bit path, for a saving that
depends on the symbols.


The two-lane derivative
=======================

The two-lane derivative serves a product with half the symbol rate per
carrier. It is the same design at LANES = 2, the low end of the accepted
range, closed at 1.05 GHz with every target of this specification. A block
takes 32 valid cycles, every subband is corrected every 32 cycles, and the
lane rate is 32 × 2 = 64. The fast loop keeps its stage table, since the
reduction adds the two lanes in its one cycle, and takes 31 of at most 32
cycles.

Its levels ``cpe_part_l2`` and ``cpe_top_l2`` are sign-off configurations
of the modules ``cpe_part`` and ``cpe_top``, built with ``make GRADE=l2``
into ``build/l2``. The RTL is release 1.4's, with release 1.1's function
(CTRL resets to 0x0000_0005) and release 1.4's clock gates, and the
derivative's settings define ``CPE_LANES_2``, which sets LANES = 2 in
``cpe_pkg``. No instance overrides a parameter.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Clocks and modes
     - ``clk`` 0.952 ns, ``axi_clk`` 1.904 ns divided from ``clk``, shift
       10 ns, 30/10 ps uncertainty, 5% OCV, modes ``func`` and ``shift``
   * - Data ports
     - ``pe_data[255:0]`` (64 bits a slice) and ``corr_data[127:0]``
       (32 bits a slice); every other port, prefix, budget and edge as in
       the Interface document
   * - History
     - Four ``fakeram_256x64`` a lane (BANKS = 4), eight a partition, 34
       in all. A bank is accessed half as often as at LANES = 4.
   * - Model cases
     - The model's cases at LANES = 2, written by the same generator
   * - Testbench
     - The locked bench with its absolute edge counts scaled by
       BLOCK_CYCLES/16 and no check changed (Design Review, finding D1)

First synthesis
---------------

Synthesis at 0.952 ns counts the cells against the estimates of 32,000 a
partition and 30,000 at the top. The lanes' CORDIC, unwrap, weights,
evaluators and lane sums halve with LANES, while the history control, the
64 streams' window sums, the reduction, the framer and the coefficient
copies do not. At the top the ``pe_`` and ``corr_`` slices halve, and the
rest is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - Estimate
     - Cells
     - Cell area
     - Macros
   * - ``cpe_part``
     - 32,000
     - 29,973
     - 4,320 um²
     - 8 SRAMs
   * - ``cpe_top``
     - 30,000
     - 23,016
     - 3,593 um²
     - 2 SRAMs, 4 partitions

Both counts lie within the locked ceilings of 64,000 and 60,000. The
partition comes out 6% under its estimate and the top 23% under, since the
top's estimate kept its share of the halved slices' port buffers and
broadcast copies.

Sizes
-----

A partition core is sized to 63% placed utilization, with cells, taps and
macros over the core (Design Review, finding D2). A synthesized cell takes
0.165 um² once placed with its scan flop, repair buffers and spare share,
as the trial placement on a first outline measured (finding D3 expected
0.163 um²)::

    cells     29,973 × 0.165 um²     =  4,954 um²
    macros    8 × 16.72 × 42.0 um    =  5,618 um²
    taps      2,102 × 0.029 um²      =     61 um²
    total                               10,633 um²
    core at 63%                         16,878 um²

The top strip keeps its height of 86.67 um, which the wires across its
centre cut set (section Top strip height). The die height is therefore the
partition's height plus 94.23 um (4.18 um to the north edge, 2.30 um under
the partitions for their south pins, the strip and 1.08 um of core space),
and the die width is four partitions, three channels of about 6.4 um and
two edge margins of about 4.2 um. With a partition w × h and its core
1.08 um in from each edge, 2:1 gives::

    4 w + 3 × 6.4 + 2 × 4.2  =  2 (h + 94.23)
    (w - 2.16) (h - 2.16)    =  16,878 um²
    w = 115.7 um, h = 150.9 um

Rounded to whole rows and sites, the outline is frozen as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Size
     - Rows and sites
   * - ``cpe_part`` outline
     - 115.668 × 150.93 um (17,458 um²)
     - 551 rows of 2,102 sites, 1.08 um core space
   * - ``cpe_part`` core
     - 113.508 × 148.77 um (16,887 um²)
     -
   * - ``cpe_top`` die
     - 490.32 × 245.16 um (120,206 um²), 2:1
     - 900 rows of 9,040 sites
   * - Channels
     - 6.444 um (a partition pitch of 122.112 um on the 0.576 um grid)
     - at most 12 um
   * - Edge margins
     - 4.03 um west, 4.28 um east, 4.18 um north
     - at least 4 um
   * - Top strip
     - 86.67 um tall, partitions at y = 90.048 um
     - as at LANES = 4

The die is 120,206 um² against 145,800 um² at LANES = 4. A first outline of
116.262 × 152.28 um, sized with the estimate's 0.16 um² a cell and 380 um²
of taps, placed at 62.1%; this one places at 62.8%.

Partition floorplan
-------------------

A column of four macros is 168 um tall and does not fit a core 148.77 um
tall, and a turned macro's M4 pins miss the tracks. Three banks of each
lane stand in a column against the partition's side edge, lane 0 to the
west (mirrored) and lane 1 to the east, with their pins facing the lane.
The fourth banks of both lanes stand back to back at the centre of the
north edge, lane 0's unmirrored with its pins to the west and lane 1's
mirrored with its pins to the east, so each faces its own lane.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Bank
     - Lower-left corner (um)
     - Orientation
   * - Lane 0, banks 0, 1, 2
     - (1.080, 88.032), (1.080, 44.592), (1.080, 1.104)
     - MY
   * - Lane 0, bank 3
     - (41.114, 107.760)
     - R0
   * - Lane 1, banks 0, 1, 2
     - (97.848, 88.032), (97.848, 44.592), (97.848, 1.104)
     - R0
   * - Lane 1, bank 3
     - (57.834, 107.760)
     - MY

The north edge keeps ``pe_`` and ``corr_`` (100 pins) in the two spans
beside the pair, lane 0's to the west and the controls with lane 1's to the
east. The south edge keeps ``sum_``, ``coef_``, ``part_id``, the clock,
the reset and scan. The centre pair breaks the rule that west-half macros
are mirrored and east-half ones are not, so the floorplan check holds the
derivative to its own sites and orientations (finding D4). The partition
carries 24 spare clusters, eight over each lane and eight over the
coefficient path.

Top floorplan
-------------

The top keeps its arrangement at the new width: partitions in a row along
the north edge, the pass-through's stage blocks at a fifth and four fifths
of the die width in the bus band's upper part, the pair sums under the
channels between partition pairs, and the SRAMs in the south corners. The
stage blocks are filled to 35% rather than 50%, since on the narrower die
their edges held 33 tracks of global-route overflow at 50% and 3 at 35%.
The bumps stand in columns over the three seams and at the quarters of
each partition, which puts one column over each partition's centre pair
of banks.

The grid's via stacks from M5 to the M8 mesh have two cuts rather than
six. A six-cut stack lands a pad 0.444 um tall on M6 at every M5 stripe,
which takes seven M6 tracks out of a straight run at each M8 strap, about
a tenth of the bus band's M6. A two-cut pad takes two, and the bus pins
keep 0.14 um off each stack row. The stacks feed only the strip's own
cells, and the top's worst static drop stays at 1.445%. The clock tree's
buffers that feed only a stage block join its fence, and the route stage
routes the repaired top globally again from the start, so that the top
reaches detailed routing with no overflow (run l2-2).

The top's ECO matches the partitions' clock pins to the partition's
register insertion measured from its ``clk`` pin at the 27 ps slew that the
top delivers there (193.9 ps at SS). Measured under the partition's own
constraints, the stand-in driver on ``clk`` counted into it (213.6 ps), and
the match left the partitions' registers 21 ps ahead of the top's at SS and
7 ps at FF. That offset is what moved flat timing's port budgets ahead of
the top's own (section Engineering changes). With the match from the pin,
flat timing reads the top's register hold as the top alone does, and the
top's ECO keeps the 5 ps floor.
