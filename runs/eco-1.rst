Engineering change 1: SLOW_EN off after reset (eco-1)
=====================================================

The change makes CTRL reset to 0x0000_0005 (Specification, section
Engineering changes, Change 1). It is a set of patches in ``eco/eco1/``
that make applies to a copy of the released sources in ``build/eco1/src``,
and a metal-only change script (``eco/eco1/eco_top.tcl``) on release 1.0's
routed top, ``build/cpe_top/8_finish.odb``, the database that release 1.0's
GDS was written from. Its sign-off configuration is
``signoff/cpe_top_eco1.toml``, and ``make signoff-eco1`` runs it all. This
record gives the runs that decided the change. The release run of the
change is in ``runs/release-1.1.rst``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Commit
     - Outcome
   * - ``make signoff-eco1 RECORD=1`` from an empty ``build/``
     - d65e9bd
     - 19 of 21 steps passed, both levels SIGNOFF PASS; the direct
       equivalence proof gave no answer and the IR-drop sum refused the
       change's report (below). 72 min, layout at 8 threads and sign-off
       at ``-j 8``, with a CI run of the same commit on 7 of the 15 cores
       for its first 43 min. It wrote the ``cpe_top_eco1`` rows of
       ``runs/signoff.csv`` (commit ca68077).
   * - ``make eco1-gate-sim eco1-gate-selftest`` on that build
     - a4593e6
     - 12 of 12 bench runs passed on the changed netlist, and ``ctrl_reset``
       failed on release 1.0's routed top as it must; 4 min 2 s.
   * - ``make eco1-equivalence eco1-equivalence-selftest`` on that build
     - e9705cb
     - Both links EQUIVALENT (11 s and 13 s), and release 1.0's routed top
       NOT-EQUIVALENT to the patched netlist first at ``s_axi_rdata[1]``;
       54 s in all.
   * - IR-drop sum on that run's reports
     - 5268374
     - PASS 0.418% + 2.389% = 2.807%, at most 3.0%.
   * - ``make signoff-eco1 RELEASE=1`` from a fresh clone
     - 814e57d
     - see ``runs/release-1.1.rst``

Two steps of the first run failed, and both were mended in the project's
own checks, not in the design:

- ``equivalence``: the equivalence check of the changed layout's netlist against the
  patched RTL, with the patched synthesis's stages as hints, ended with no
  answer (exit 2) after 470 s. Two more tries, one with release 1.0's
  stages and one with both resets named, also gave none (483 s and 672 s).
  The checker's report of open goals showed 30,191 of 30,695 proved and the slow loop's
  window SRAM address (``u_slow_loop.u_window_x.u_macro.addr_in``)
  unproved, under a relation that names alone do not give. The proof now
  runs in two links of the same mode: the patched RTL's synthesized netlist
  against the patched RTL, with that synthesis's stages as hints, and the
  layout's netlist against the synthesized netlist, whose registers pair
  with the layout's by name. Each link is EQUIVALENT, and the relation of
  mode replace (each power-up of the candidate acts as one of the golden)
  carries through the chain. The direct proof is not part of the target.
- ``ir-sum``: the script took the level from the report's name, which is
  ``cpe_top_eco1`` for the change's configuration; it now takes the
  report's design top.

The gate-level bench runs were added after the first run. In them the
patched bench takes ``+gate_netlist``, which leaves ``scan_out`` out of the
check of unknown outputs, because there each bit is a scan chain's last
flop, which holds X in function mode until it is loaded; every other check
of the bench stands.

Sign-off lines (run at d65e9bd)
-------------------------------

::

    SIGNOFF PASS cpe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cpe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv``.
The top's run judged ``frozen`` and its goals::

    PASS  frozen       20 of 20 items passed, 308 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  rtl          7 of 7 items passed, 494 s
    PASS  gatesim      24 of 24 items passed, 346 s
    PASS  goals        10 of 10 items passed, 0 s

Frozen figures
--------------

Against ``start`` = release 1.0's routed top (``build/cpe_top/8_finish.def``,
SHA-256 62ac373b…, rebuilt byte for byte in the same run):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item or figure
     - Value
     - Goal or hold
   * - ports, pins, pin order, outline
     - 0 changes
     - held
   * - placement, clock tree, base layers
     - 0 changes
     - held
   * - V0, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad
     - 0 changes each
     - held
   * - ``cells_added``, ``cells_removed``
     - 0, 0
     - at most 0
   * - ``cells_moved``, ``cells_resized``
     - 0, 0
     - at most 0
   * - ``nets_rerouted``
     - 8
     - at most 9 (Specification, section Engineering changes)

The change script printed the spares that it used and the nets that it
routed again:

::

    eco: u_axi_regs.slow_en uses spare spare_registers_5_11 (AO22x1_ASAP7_75t_R) at (189.70, 24.30) um, 11.7 um from the register
    eco: u_axi_regs.slow_en uses spare spare_registers_5_0 (INVx2_ASAP7_75t_R) at (185.87, 24.57) um, 8.2 um from the register
    eco: u_axi_regs.slow_en D = _24809_ AND eco1_slow_en_release (NOT _07974_)
    eco: u_combine.shadow_slow_en uses spare spare_registers_5_12 (AO22x1_ASAP7_75t_R) at (190.19, 24.30) um, 15.4 um from the register
    eco: u_combine.shadow_slow_en D = net24026 AND _07567_ (the released reset)
    eco: 8 nets to route again
    eco: 48469 nets held as 963406 special shapes
    eco: 8 nets routed
    eco: fill added 0 cells

The eight nets are ``_24809_`` (2 pins), ``eco1_slow_en_d`` (2),
``_07974_`` (7), ``eco1_slow_en_release`` (2), ``spare_low_registers_5``
(24), ``net24026`` (2), ``eco1_shadow_slow_en_d`` (2) and ``_07567_`` (3).
Their global route took 133 um of wire and 64 vias with no edge over its
capacity (0 overflow; the tightest area, at (185.8, 23.9) um, 13% full),
and their detailed route 116 um on M2 to M4 and 121 vias, with 0
violations and 0 antenna violations. In ``runs/table.csv`` the change's
rows (``eco-1-top``, ``release-1.1-top``) give that global route's
overflow, 0, since every other net keeps release 1.0's wiring, whose
global route at the top left 29 (row ``release-1.0-top``).

Timing before and after
-----------------------

Timed by ``make eco1-time`` (the router's extraction, both modes at SS and
FF, release 1.0's top and the changed top alike), in the run at d65e9bd:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ps)
     - Before
     - After
     - Change
   * - Worst setup, func, SS
     - +34.9
     - +34.9
     - 0
   * - Worst hold, func and shift, FF
     - +8.8
     - +8.8
     - 0
   * - Worst setup, shift, SS
     - +4,200.2
     - +4,199.2
     - -1.0
   * - ``u_axi_regs.slow_en`` D, setup / hold, func
     - +515.9 / +29.0
     - +438.0 / +25.1
     - -77.9 / -3.9
   * - ``u_combine.shadow_slow_en`` D, setup / hold, func
     - +164.2 / +93.5
     - +85.2 / +68.7
     - -79.0 / -24.8

Sign-off's figures for the top are those of release 1.0 within rounding:
setup +50.7 ps at SS (0.050714 ns before, 0.050719 after), hold +8.6 ps at
FF, 31,356 timed endpoints, power 359.1 mW at TT, wire 1,007,370 um against
1,007,280. The patched RTL synthesizes to 23,048 cells, 2 fewer than
release 1.0's 23,050, in the netlist that ``rtl`` and ``equiv`` judge; the
layout keeps release 1.0's cells.

The project's own checks on the changed layout (run at d65e9bd)::

    check_flat_timing: PASS 4 report(s)      setup +24.3 ps SS func, hold +7.7 ps FF, 0 unconstrained
    scan-sim cpe_top: PASS 41 chains: 32 through partition of 1131, 8 clk of 785 to 786, 1 axi_clk of 423
    pass  reset-xcheck
    census: cpe_top PASS, no SLVT, RVT 72.7%, every instance classified
    census: cpe_top assembled PASS, no SLVT, RVT 74.6%, every instance classified
    check_floorplan: cpe_top PASS
    check_route: cpe_top PASS

The census (``runs/census-eco1.txt``) counts the three used spares as
logic and the 431 others in the spare row.

What was not run
----------------

- The gate-level runs are zero-delay: the cell models run without their
  specify blocks, and the flops' outputs wait a fixed 50 ps, so they show
  function, not timing. Timing rests on sign-off and flat timing.
- The change's hold and setup repair were not needed and did not run; no
  buffer was added.
- The direct equivalence proof of the layout against the patched RTL is
  not in the target: it gave no answer (above).
