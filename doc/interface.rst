=====================
Lukuga-CPE Interface
=====================

This document gives what is seen at the ports of ``cpe_top`` and
``cpe_part`` and in the register file, including the outcome wherever two
requests can meet. The function behind the ports is described in the
Specification. Widths are given at LANES = 4, as both speed grades have
them. The two-lane derivative differs in two ports and in the length of a
block (section The two-lane derivative).

Both speed grades have these ports, widths, cycle counts and registers.
The budgets below are the 1050 MHz grade's, and the 1100 MHz grade's differ
only where a budget is a share of the cycle (``rst_n`` and the scan ports
take 455 ps, Integration Notes, section Speed grades). The 1100 MHz grade's
clock gates on the SRAMs, the running sums and the solve (Specification,
section Power of the 1100 MHz grade) change nothing at any port, cycle for
cycle.

Edges are counted on ``clk``. Partition edge 0 is the fourth ``clk`` edge
after the first edge that samples ``rst_n`` high (Specification, section
Core reset). A value "after edge t" is the value a register holds between
edge t and edge t+1.

Ports of cpe_top
================

Budgets are the outside delays for ``func`` mode, counted from the mean
clock arrival at the registers. In ``shift`` mode every port has 5 ns. The
minimum outside delay is 0 for every port.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 10 12 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 0.952 ns
   * - ``axi_clk``
     - in
     - 1
     -
     -
     - Register-file clock, 1.904 ns, rising on every other ``clk``
       rising edge, within 20 ps of it at the port
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 476 ps in
     - Core reset, synchronous, active low, at least 2 cycles
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``axi_clk``
     - 860 ps in
     - Register-file reset, synchronous, active low, at least 2 cycles
   * - ``pe_valid``
     - in
     - 4
     - ``clk``
     - 430 ps in
     - Bit p: a phasor for partition p in this cycle
   * - ``pe_sob``
     - in
     - 4
     - ``clk``
     - 430 ps in
     - Bit p: this phasor opens a block
   * - ``pe_data``
     - in
     - 512
     - ``clk``
     - 430 ps in
     - Partition p in bits [p·128 +: 128], lane l of it in
       [32l+31:32l], each {I[15:0], Q[15:0]}
   * - ``corr_valid``
     - out
     - 4
     - ``clk``
     - 480 ps out
     - Bit p: 1 in every cycle after partition edge 0
   * - ``corr_first``
     - out
     - 4
     - ``clk``
     - 480 ps out
     - Bit p: the corrections of partition p have rotation index 0
   * - ``corr_data``
     - out
     - 256
     - ``clk``
     - 480 ps out
     - Partition p in bits [p·64 +: 64], lane l of it in [16l+15:16l]
   * - ``sym_in_valid``
     - in
     - 1
     - ``clk``
     - 380 ps in
     - Equalizer bus valid
   * - ``sym_in_data``
     - in
     - 1024
     - ``clk``
     - 380 ps in
     - Equalizer bus
   * - ``sym_out_valid``
     - out
     - 1
     - ``clk``
     - 420 ps out
     - ``sym_in_valid`` two cycles later
   * - ``sym_out_data``
     - out
     - 1024
     - ``clk``
     - 420 ps out
     - ``sym_in_data`` two cycles later
   * - ``cd_upd_valid``
     - out
     - 1
     - ``clk``
     - 520 ps out
     - A dispersion update is offered
   * - ``cd_upd_data``
     - out
     - 64
     - ``clk``
     - 520 ps out
     - {mean[31:0], step[31:0]}, step in bits 31:0
   * - ``cd_upd_ready``
     - in
     - 1
     - ``clk``
     - 520 ps in
     - The compensator takes the update
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - 860 ps in
     - Write byte address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - 860 ps
     - Write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - 860 ps in
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - 860 ps in
     - Write byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - 860 ps
     - Write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - 860 ps out
     - Write response, OKAY (2'b00) or SLVERR (2'b10)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - 860 ps
     - Write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - 860 ps in
     - Read byte address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - 860 ps
     - Read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - 860 ps out
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - 860 ps out
     - Read response, OKAY or SLVERR
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - 860 ps
     - Read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in ``func``
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 41
     - ``clk``, bit 40 ``axi_clk``
     - 0 ps in
     - Chain inputs. Bits [8p+7:8p] are partition p, [39:32] the top's
       ``clk`` chains, [40] its ``axi_clk`` chain.
   * - ``scan_out``
     - out
     - 41
     - as ``scan_in``
     - 0 ps out
     - Chain outputs, in the same order. They are 0 in the RTL, where the
       chains are not yet stitched.

The AXI4-Lite port has no AWPROT or ARPROT.

Ports of cpe_part
=================

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - 476 ps in
     - The top's core reset (rq4), synchronous, active low
   * - ``part_id``
     - in
     - 2
     - 476 ps in
     - Partition index p, tied off at the top
   * - ``pe_valid``, ``pe_sob``
     - in
     - 1, 1
     - 450 ps in
     - As bit p at the top
   * - ``pe_data``
     - in
     - 128
     - 450 ps in
     - Lane l in bits [32l+31:32l]
   * - ``corr_valid``, ``corr_first``
     - out
     - 1, 1
     - 500 ps out
     - As bit p at the top
   * - ``corr_data``
     - out
     - 64
     - 500 ps out
     - Lane l in bits [16l+15:16l]
   * - ``sum_valid``
     - out
     - 1
     - 666 ps out
     - One cycle per complete block, at E17
   * - ``sum_x0``, ``sum_y0``
     - out
     - 22 each
     - 666 ps out
     - S0 of X and Y
   * - ``sum_x1``, ``sum_y1``
     - out
     - 30 each
     - 666 ps out
     - S1 of X and Y
   * - ``sum_x2``, ``sum_y2``
     - out
     - 36 each
     - 666 ps out
     - S2 of X and Y
   * - ``frame_err``
     - out
     - 1
     - 666 ps out
     - One-cycle pulse for a short block or a stray phasor
   * - ``hist_full``
     - out
     - 1
     - 666 ps out
     - Level, every lane's history window is full
   * - ``coef_valid``
     - in
     - 1
     - 666 ps in
     - Loads the coefficient register at the next edge
   * - ``coef_phi_x``, ``coef_b_x``, ``coef_c_x``, ``coef_phi_y``,
       ``coef_b_y``, ``coef_c_y``
     - in
     - 24 each
     - 666 ps in
     - Phi, B and C of X and Y
   * - ``coef_offset_en``, ``coef_hist_hold``
     - in
     - 1, 1
     - 666 ps in
     - Loaded with the coefficients
   * - ``scan_en``
     - in
     - 1
     - 0 in ``func``
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 0 ps
     - Chains, 0 at ``scan_out`` in the RTL

Phase-error input
=================

The sender drives the four bits of ``pe_valid`` and ``pe_sob`` alike. A
phasor is taken at a partition edge at which its ``pe_valid`` bit is 1,
from partition edge 0 on. In block cycle c, lane l of partition p carries
the stream j = c·LANES + l (Specification, section Streams and block
order). ``pe_sob`` without ``pe_valid`` is ignored. The framing rules for
short blocks and stray phasors are in the Specification, section Block
framing.

Corrections
===========

Partition p drives one correction per lane in every cycle. The output after
partition edge k has rotation index i = k mod BLOCK_CYCLES, and lane l
carries stream j = i·LANES + l. ``corr_first`` is 1 when i = 0. From
partition edge 4 on, the output after edge t is built from the coefficient
register and the offset state as they stood after edge t-4. After
partition edges 0 to 3 it is zero. ``corr_valid`` is 4'hF after every
partition edge while the core is out of reset.

Dispersion update
=================

``cd_upd_valid`` and ``cd_upd_data`` are registers. An update is taken at
a ``clk`` edge at which both ``cd_upd_valid`` and ``cd_upd_ready`` are 1,
and ``cd_upd_ready`` acts in the same cycle. After an update is offered,
``cd_upd_valid`` stays 1 and ``cd_upd_data`` stays stable until it is
taken. The only exception is the core reset, which withdraws the update
(see Resets at the ports). ``cd_upd_data`` has no meaning while
``cd_upd_valid`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:32]
     - mean of C over both windows, (Mx + My) >>> 10, in C units
   * - [31:0]
     - step sent to the compensator, clamp(mean >>> KCD, CD_STEP_LIMIT)

Pass-through
============

``sym_out_valid`` after edge t equals ``sym_in_valid`` sampled at edge t-1,
and ``sym_out_data`` equals the ``sym_in_data`` sampled with it when that
valid bit was 1. While ``sym_out_valid`` is 0, ``sym_out_data`` holds the
last valid word. Neither reset affects the pass-through, and
``sym_out_valid`` is known two cycles after ``sym_in_valid`` is driven.

AXI4-Lite protocol
==================

Addresses are 12-bit byte addresses of 32-bit registers. The low two
address bits are ignored.

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are registers
and never depend on a valid in the same cycle. Each one is 1 while its
channel is idle and neither reset is active (see Resets at the ports), so
a transfer offered to an idle port is accepted at the first ``axi_clk``
edge at which its valid is 1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - 1 after an ``axi_clk`` edge that sees both resets ended and at which
   * - ``s_axi_awready``
     - no write address is left held and no write response is left
       pending
   * - ``s_axi_wready``
     - no write data is left held and no write response is left pending
   * - ``s_axi_arready``
     - no read response is left pending

The write address and the write data can be accepted at the same edge or
at different edges. The channel that is accepted first is held, and its
ready stays 0 until the other one arrives. The write is done at the edge
at which the later of the two is accepted, which is called its accepting
edge. ``s_axi_bvalid`` is 1 after the accepting edge and stays 1 until an
edge at which ``s_axi_bready`` is 1. While the response is pending,
``s_axi_awready`` and ``s_axi_wready`` are 0. They rise after the edge
that takes the response, so the next write can be accepted at the edge
after it.

A read is accepted at an edge at which ``s_axi_arvalid`` and
``s_axi_arready`` are both 1. ``s_axi_rvalid``, ``s_axi_rdata`` and
``s_axi_rresp`` are valid after the accepting edge and stay until an edge
at which ``s_axi_rready`` is 1. ``s_axi_arready`` is 0 while the response
is pending and rises after the edge that takes it. A read returns every
register as it stood before its accepting edge.

The read and write channels are independent, and a read and a write can be
accepted at the same edge.

A register of the ``axi_clk`` domain takes a write at its accepting edge.
A write to a ``clk`` domain register (a W1C on STATUS or a counter clear)
acts at the first ``clk`` edge after the accepting edge, exactly once,
although the write lasts two ``clk`` cycles.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 9 17 18 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0005
     - [0] FAST_EN, [1] SLOW_EN, [2] OFFSET_EN, [3] FREEZE
   * - 0x004
     - GAINS
     - RW
     - 0x0000_3362
     - [3:0] KP, [7:4] KI, [11:8] KB, [15:12] KC, [19:16] KCD (shift
       counts)
   * - 0x008
     - NU_LIMIT
     - RW
     - 0x007F_FFFF
     - [22:0] clamp of nu
   * - 0x00C
     - B_LIMIT
     - RW
     - 0x007F_FFFF
     - [22:0] clamp of B
   * - 0x010
     - C_LIMIT
     - RW
     - 0x007F_FFFF
     - [22:0] clamp of C
   * - 0x014
     - CD_STEP_LIMIT
     - RW
     - 0x007F_FFFF
     - [22:0] clamp of the step sent
   * - 0x018
     - CD_INTERVAL
     - RW
     - 0x0000_0200
     - [15:0] least blocks between handshake and next update (512)
   * - 0x01C
     - CD_SETTLE
     - RW
     - 0x0000_0400
     - [15:0] blocks the slow window stays empty (1,024)
   * - 0x020
     - OFFSET_SETTLE
     - RW
     - 0x0000_0040
     - [15:0] blocks the history is held after the loop runs again (64)
   * - 0x040
     - STATUS
     - ``clk``, W1C [5:0], RO above
     - 0x0000_1800 (0x0000_1000 with CD_SETTLE = 0)
     - See STATUS fields
   * - 0x044
     - BLOCK_COUNT
     - ``clk``, RO, write clears
     - 0
     - [31:0] combined blocks, wrapping
   * - 0x048
     - FRAME_COUNT
     - ``clk``, RO, write clears
     - 0
     - [15:0] cycles with a framing event, saturating
   * - 0x04C
     - SAT_COUNT
     - ``clk``, RO, write clears
     - 0
     - [15:0] blocks with a clamp of nu, B or C, saturating
   * - 0x050
     - CD_UPDATES
     - ``clk``, RO, write clears
     - 0
     - [15:0] handshakes on ``cd_upd_``, saturating
   * - 0x080
     - PHI_X
     - RO, takes the snapshot
     - 0
     - [23:0] Phi of X, zero-extended
   * - 0x084
     - B_X
     - RO, snapshot
     - 0
     - B of X, sign-extended
   * - 0x088
     - C_X
     - RO, snapshot
     - 0
     - C of X, sign-extended
   * - 0x08C
     - NU_X
     - RO, snapshot
     - 0
     - nu of X, sign-extended
   * - 0x090
     - PHI_Y
     - RO, snapshot
     - 0
     - Phi of Y, zero-extended
   * - 0x094
     - B_Y
     - RO, snapshot
     - 0
     - B of Y, sign-extended
   * - 0x098
     - C_Y
     - RO, snapshot
     - 0
     - C of Y, sign-extended
   * - 0x09C
     - NU_Y
     - RO, snapshot
     - 0
     - nu of Y, sign-extended

Registers marked ``clk`` are kept in the ``clk`` domain and cleared by the
core reset. All others are kept in the ``axi_clk`` domain and cleared by
``s_axi_aresetn``. Bits outside the listed fields read as 0 and ignore
writes.

CTRL resets to 0x0000_0005 from release 1.1, so SLOW_EN is 0 after
``s_axi_aresetn`` and the slow loop offers no update on ``cd_upd_`` until
software writes SLOW_EN = 1. Write it only after the CD compensator and
CD_STEP_LIMIT are loaded. A core reset alone leaves CTRL as written. In
release 1.0 CTRL reset to 0x0000_0007.

STATUS fields
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - Bit
     - Name
     - Kind
     - Set by
   * - 0
     - FRAME
     - sticky
     - Any partition's ``frame_err``
   * - 1
     - MISMATCH
     - sticky
     - Some but not all partitions reporting ``sum_valid`` in one cycle
   * - 2
     - NU_SAT
     - sticky
     - A clamp of nu that changed the value
   * - 3
     - B_SAT
     - sticky
     - A clamp of B that changed the value
   * - 4
     - C_SAT
     - sticky
     - A clamp of C that changed the value
   * - 5
     - CD_SAT
     - sticky
     - A clamp of the dispersion step that changed the value
   * - 8
     - CD_WINDOW_FULL
     - level
     - The slow window holds 512 entries
   * - 9
     - OFFSET_WINDOWS_FULL
     - level
     - ``hist_full`` of all four partitions
   * - 10
     - CD_PENDING
     - level
     - ``cd_upd_valid``
   * - 11
     - SETTLING
     - level
     - The slow loop's settle count is not zero
   * - 12
     - HIST_HOLD
     - level
     - The ``hist_hold`` last sent to the partitions

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - Event
     - Flags and counters
     - Edge at which they change
   * - Short block or stray phasor sampled at edge t
     - FRAME, FRAME_COUNT
     - t+2
   * - Mismatch of a block
     - MISMATCH, FRAME_COUNT
     - E19 of that block
   * - Combined block
     - BLOCK_COUNT
     - E19
   * - Clamp of nu, B or C
     - NU_SAT, B_SAT, C_SAT, SAT_COUNT
     - E24
   * - Clamp of the dispersion step
     - CD_SAT
     - E32, the edge after which ``cd_upd_valid`` rises with the update
   * - Handshake on ``cd_upd_`` at edge h
     - CD_UPDATES
     - h+1

Access rules
------------

- RW registers honour the byte strobes.
- A W1C on STATUS or a counter clear acts when any strobe bit is 1. The
  W1C clears the sticky bits whose data bit is 1.
- Writes to the snapshot registers are ignored with OKAY.
- Reads of an unmapped address return 0 with SLVERR. Writes to it are
  ignored with SLVERR.
- A read of PHI_X copies all eight loop words, as they stood before its
  accepting edge, into the snapshot and returns Phi of X from it. Reads of
  the other seven return the snapshot. The snapshot belongs to the
  ``axi_clk`` domain, so the core reset leaves it as it is and
  ``s_axi_aresetn`` clears it.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write of the same register accepted at one edge
     - The read returns the value before the write. This holds for W1C
       and counter clears as well.
   * - W1C and a ``clk`` event on the same flag in the same ``clk`` cycle
     - The flag stays set. The event wins.
   * - Counter clear and an event in the same ``clk`` cycle
     - The counter becomes 1.
   * - Several framing events in one cycle (``frame_err`` of several
       partitions, a mismatch)
     - FRAME_COUNT counts one.
   * - Several clamps in one block, in one or both polarizations
     - SAT_COUNT counts one, and each clamp sets its own flag.
   * - Read of PHI_X at the edge of a loop update
     - The snapshot holds the loop words before that edge.
   * - Settings write in mid-block
     - A block runs on the settings it copies at its top block start (E19)
       from the registers as they stand after E18. A write accepted at
       edge A is used by every block whose E18 is at A or later. The
       partitions see OFFSET_EN with the next ``coef_valid``, and the
       unwrap uses it from the next ``pe_sob``.
   * - ``cd_upd_ready`` held low
     - ``cd_upd_valid`` stays 1 and the word stays stable. No new update is
       computed, and the slow window keeps filling and sliding.
   * - ``cd_upd_ready`` high in the cycle ``cd_upd_valid`` rises
     - The update is taken at the next edge.
   * - ``cd_upd_`` handshake near a block's E24
     - A handshake taken at E23 of a block or earlier acts before that
       block in the slow loop, so the block counts in the new settle. One
       at E24 or later acts after it.
   * - Pending update when SLOW_EN is cleared or the loop is frozen
     - The update stays offered until it is taken. The window empties as
       usual.
   * - Short block (``pe_sob`` with the previous block open)
     - The short block's sums are dropped, ``frame_err`` pulses, and FRAME
       and FRAME_COUNT follow. Its complete groups are written to the
       history, and the next block reuses the slot and subtracts them.
   * - Stray phasor (``pe_valid`` without an open block)
     - Ignored, with ``frame_err``.
   * - Slices that frame differently
     - Each cycle in which some but not all partitions report
       ``sum_valid`` sets MISMATCH and counts in FRAME_COUNT, and that
       block is dropped. Corrections keep running.
   * - Update pending when ``rst_n`` resets the core
     - See Resets at the ports.
   * - AXI handshake at the edge that first samples ``s_axi_aresetn``
       low
     - See Resets at the ports.

Resets at the ports
===================

When ``rst_n`` is first sampled low at edge t0, the core is reset from edge
t0+4. The AXI ready outputs are 0 after every ``axi_clk`` edge that samples
``rst_n`` or any stage of the core reset line (rq1 to rq4) low. The last
edge that can accept a transfer is therefore t0 when ``axi_clk`` rises at
t0, and t0+1 when it rises at t0+1. A write accepted there is done and
answered as at any other edge. A W1C or counter clear accepted there acts
by edge t0+2, before the core reset, so no write acts on logic in reset.
A transfer offered after that edge waits for the end of the reset and is
then done as usual. After the core reset, a register written at or before
the last edge reads as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Read after the core reset
   * - RW
     - The written bytes, and the old value in each byte whose strobe was 0.
       The core reset keeps the value.
   * - STATUS, counters
     - The sticky bits and counts hold only the events from partition edge
       0 on. The core reset zeroes them from edge t0+4, after the W1C or
       clear has acted, so the write leaves no trace at the ports.
   * - Snapshot
     - The snapshot as it stood before the write, which is ignored. The
       core reset keeps the snapshot.

When ``rst_n`` is first sampled high at edge t1, the core runs from edge
t1+4 (partition edge 0). The ready outputs rise after the first
``axi_clk`` edge at or after t1+4, which is the first to sample the whole
line high, and a transfer can be accepted from the next ``axi_clk`` edge
(t1+6 or t1+7).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - During the core reset
     - During ``s_axi_aresetn``
   * - ``pe_``
     - Ignored from t0+4 to t1+3
     - Taken as usual
   * - ``corr_valid``
     - 0 after edges t0+4 to t1+3
     - Unchanged
   * - ``corr_first``, ``corr_data``
     - Known, but not to be used
     - Unchanged
   * - ``cd_upd_valid``
     - 0 after edge t0+4. An update still pending then is withdrawn and
       never sent again. One taken at edge t0+4 or earlier counts as sent.
     - Unchanged
   * - ``sym_out_``
     - Unchanged, two cycles after ``sym_in_``
     - Unchanged
   * - AXI ready outputs
     - 0, as given above
     - 0 after every edge that samples ``s_axi_aresetn`` low
   * - Held write address or data
     - Kept, and the write is done when the other channel is accepted
       after the core reset
     - Dropped
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - A pending response stays until it is taken
     - 0, pending responses are dropped
   * - Register values
     - RW registers and the snapshot kept, ``clk`` registers zero
     - RW registers at reset values, snapshot zero, ``clk`` registers kept

``s_axi_aresetn`` first sampled low at ``axi_clk`` edge A starts its reset
at that edge. The ready and valid outputs are registers, so at A they still
show the state from before it, and a handshake can complete at A on any
channel. The register file treats A as an edge in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Channel
     - Handshake at edge A
   * - AW, W
     - The transfer completes at the port, and the register file drops it
       together with a channel held from an earlier edge. No write is done
       in either domain (a W1C or counter clear never reaches the ``clk``
       registers), and no response is sent.
   * - B
     - The response is taken. Its write was done at its accepting edge,
       two or more edges before A. A W1C or counter clear has acted and
       stands, and an RW register takes its reset value at A.
   * - AR
     - The transfer completes at the port, and no response is sent. A read
       of PHI_X takes no snapshot.
   * - R
     - The response is taken, with the data shown before A.

After A, the ready outputs, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0,
``s_axi_bresp`` and ``s_axi_rresp`` are OKAY and ``s_axi_rdata`` is 0. A
write or read whose address or data handshake falls on A is never
answered, so a master that is not reset with ``s_axi_aresetn`` must not
wait for its response. Such a master must also abandon every write and
read that it started before A, and send no address or data of them after
A.

``s_axi_aresetn`` first sampled high at ``axi_clk`` edge B ends its reset
at that edge. The ready outputs rise after B, so a transfer can be
accepted from the next ``axi_clk`` edge. The core takes the reset values
of the settings at its next top block start. When both resets overlap,
each has its own effect, and ready rises after the first edge that sees
both ended.

The two-lane derivative
=======================

The two-lane derivative has two lanes in each partition (LANES = 2). Its
ports, clocks, budgets, edges and registers are those of the 1050 MHz grade
given above, except for the widths of ``pe_data`` and ``corr_data`` and the
length of a block.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Port
     - Level
     - Width
     - Meaning
   * - ``pe_data``
     - ``cpe_top``
     - 256
     - Partition p in bits [p·64 +: 64], lane l of it in [32l+31:32l],
       each {I[15:0], Q[15:0]}
   * - ``corr_data``
     - ``cpe_top``
     - 128
     - Partition p in bits [p·32 +: 32], lane l of it in [16l+15:16l]
   * - ``pe_data``
     - ``cpe_part``
     - 64
     - Lane l in bits [32l+31:32l]
   * - ``corr_data``
     - ``cpe_part``
     - 32
     - Lane l in bits [16l+15:16l]

A block takes 32 valid cycles (BLOCK_CYCLES = 32). In block cycle c, lane l
of a partition carries the stream j = 2c + l, and the correction after
partition edge k has rotation index i = k mod 32, so ``corr_first`` is 1
once every 32 cycles. The registers that count blocks (CD_INTERVAL,
CD_SETTLE, OFFSET_SETTLE and BLOCK_COUNT) keep their fields and reset
values, and a block lasts twice as many cycles. The pins stand on the same
edges as in the grades, at the positions given in the Integration Notes,
section Two-lane derivative.
