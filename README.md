# Lukuga-CPE

Lukuga-CPE is the LO-phase and residual-dispersion tracker of a coherent transponder DSP. It takes one phase-error phasor per subband
and polarization from the carrier recovery (128 subbands on each of two polarizations), fits a common phase, a linear phase slope and
a quadratic term (residual chromatic dispersion) every block, returns one 16-bit phase correction per subband to the derotators, and
sends slow dispersion updates to the CD compensator. Four identical hardened partitions (`cpe_part`, four lanes each) sit under a top
(`cpe_top`) that adds their partial sums, solves the fit, runs the fast phase loop and the slow dispersion loop, holds the AXI4-Lite
register file and carries the equalizer's 1,024-bit symbol bus through two register stages. It is built on ASAP7 with RVT and LVT
cells only, for 1.05 GHz at SS (0.63 V, 100 C), with 34 SRAM macros.

![Routed top level after engineering change 1: four partitions along the north edge, the top strip with the bus band along the south edge](runs/eco-1-top.png)

This README describes release 1.1 (tag `v1.1`, commit 814e57d): release 1.0 with one functional change, made as a metal-only
ECO on release 1.0's routed top. CTRL now resets to 0x0000_0005, so the slow loop is off after `s_axi_aresetn` until software sets
SLOW_EN (Specification, section Engineering changes, Change 1; Interface, register CTRL). The partitions, the pins, the outline,
the placement and the clock trees are release 1.0's. The released RTL, bench, model, cases, constraints and flow are not edited: the
change is a set of patches in `eco/eco1/` that make applies to a copy under `build/eco1/src`, and a script on release 1.0's routed
top database that rewires three spare cells of the register file's cluster 5 and routes the 8 touched nets.

Release 1.1 is signed off. One `make signoff-eco1 RELEASE=1` from a fresh clone of commit 814e57d, with an empty `build/`,
rebuilt release 1.0's layouts, applied the change and gave SIGNOFF PASS for `cpe_part` (29 passed) and for the changed top
`cpe_top_eco1` (31 passed) under `--release`, with `lock`, `record`, `frozen` and the change's goals judged: 0 cells added, removed,
moved or resized and 8 nets rerouted, against a bound of 9. All 22 steps passed, the project's own checks included, in 77 minutes,
and `make handoff` on that build built and read back all 24 views of release 1.1 (`runs/release-1.1.rst`). `signoff/pending` is
empty. The commits after 814e57d add that run's records and documents and CI's count of its own steps; none changes the design,
the flow or a check of the release run.

Release 1.0 (tag `v1.0`, commit dae7524) stays as it was: `make signoff RELEASE=1` from a fresh clone of that commit gave SIGNOFF
PASS for `cpe_part` and `cpe_top` under `--release`, 15 of 15 steps, in 49 minutes, and `make handoff` built and read back all 24
views (`runs/release-1.0.rst`). The release 1.1 run rebuilt its layouts with the make targets that `make signoff` uses, and their
routed DEFs came out with release 1.0's SHA-256 (`eco/eco1/release-1.0.sha256`).

The RTL of release 1.0 is frozen at commit 61703f1 (the last change to `rtl/`); the Specification, section RTL freeze, gives the
outlines it closed at, which the locked limits now hold as goals.

![Close-up of the register file's cluster 5 with the eight rerouted nets highlighted](runs/eco-1-close.png)

The routed partition with its wiring is `runs/release-1.1-part.png`. The release 1.1 run drew all three pictures byte for byte as
committed.

## Targets and results

Release 1.1's figures come from the release run at commit 814e57d (`runs/release-1.1.rst`, `runs/census-eco1.txt`); release 1.0's
from the release run at commit dae7524 (`runs/release-1.0.rst`, `runs/census.txt`). The partition is the same layout in both.
Slacks are sign-off's at SS and FF with 5% OCV and the 30/10 ps uncertainty on extracted wires. Every figure that involves an SRAM
rests on its typical-only view, and power and IR drop on the assumed 3 mW per SRAM, so those are estimates.

| Target | Specification | Release 1.1 (814e57d) | Release 1.0 (dae7524) | Source |
| --- | --- | --- | --- | --- |
| Core clock `clk`, func mode | 0.952 ns at SS, hold at FF | partition +22.7 ps setup, +8.1 ps hold; top +50.7 ps setup, +8.6 ps hold | the same | sign-off slack |
| Scan shift | 10 ns | partition +4,575 ps; top +4,212 ps setup | partition +4,575 ps; top +4,213 ps | sign-off slack, shift mode |
| Flat timing across the hierarchy | met | +24.3 ps setup at SS, +7.7 ps hold at FF, 0 unconstrained endpoints | the same | `make flat-timing` |
| Change's frozen figures | cells added, removed, moved, resized 0; nets rerouted at most 9 | 0, 0, 0, 0; 8 nets; ports, pins, outline, placement, base layers, clock tree and V4 to Pad unchanged | not applicable | sign-off frozen, goals |
| Fast loop | at most 32 cycles | 31 cycles | 31 cycles | `bench_fast_loop_cycles` |
| Lane rate | re-estimation x lanes at most 64 | 16 x 4 = 64 | 16 x 4 = 64 | `bench_reestimate_cycles`, `bench_lanes` |
| SLVT instances | none at any level | 0, 0 and 0 assembled | 0, 0 and 0 | `make census-eco1`, `make census` |
| RVT share | at least 30% at each level | partition 74.9%, top 72.7%, assembled 74.6% | the same | census |
| Static IR drop | 3% per rail: 0.5% partition, 2.5% top | 0.42% and 2.39%; sum 2.81% | the same | sign-off ir, IR sum |
| Outline | goals 22,500 and 145,800 um2 | 127.98 x 175.77 um (22,495 um2); 540 x 270 um (145,800 um2) | the same | sign-off goals |
| Channels between partitions | at most 12 um | 6.23 um | 6.23 um | floorplan check |
| Cells | about 65,000 per partition, 30,000 at the top | 50,467 and 23,048 synthesized; 57,004 and 44,319 placed, 560 and 431 spares unused | 50,467 and 23,050; 57,004 and 44,319 with 560 and 434 spares | sign-off size, census |
| Router and DRC | no violation | 0 router violations and 0 judged DRC markers at both levels | the same | sign-off routing, drc |
| Clock trees | skew, slew and port skew limits | partition skew 18.7 ps, insertion 179 ps at SS; top 18.1 ps, 346 ps (release 1.0's trees, frozen) | the same | sign-off clocks |
| Scan chains | 8 per partition, 41 at the top | lengths equal scan insertion's counts, chain 40 on axi_clk, the rest on clk | the same | `make scan-sim` |
| Coverage, mutants | lines and branches 90% | top 100%, 99.6%, 30 of 30 on the patched RTL; partition as in 1.0 | partition 100%, 100%, 29 of 30; top 100%, 99.6%, 30 of 30 | sign-off coverage, mutants |

## What is closed and what is open

Closed:
- Release 1.1 at commit 814e57d (tag `v1.1`): `make signoff-eco1 RELEASE=1` from a fresh clone, both levels SIGNOFF PASS
  under `--release`, 22 of 22 steps passed, and `make handoff` on that build (`runs/release-1.1.rst`).
- Engineering change 1 (`runs/eco-1.rst`): the patches, the change script, its own sign-off configuration
  `signoff/cpe_top_eco1.toml` with the locked `cpe_top` limits, a `[frozen]` table and goals on the frozen figures, and
  `make signoff-eco1`, which rebuilds release 1.0 from an empty `build/`, checks its routed DEFs' SHA-256, applies the patches and
  the change, runs `signoff run` on the partition and then on the changed top, and then the patched bench on release 1.0's RTL
  (which must fail), the equivalence in two links and its bad inputs, the patched bench at gate level on the changed netlist (12 of
  12 runs) and its bad input, flat timing, the scan simulation, the four-state reset check on the patched RTL, the IR-drop sum,
  the Vt census with used spares counted as logic, and the floorplan and route checks.
- The patched bench passes on the patched RTL (12 runs) and on the changed netlist (12 runs), and its `ctrl_reset` run fails on
  release 1.0's RTL and on release 1.0's routed top with the CTRL errors. The changed netlist equals the patched RTL (through the
  patched synthesized netlist) and differs from release 1.0's RTL first at `s_axi_rdata[1]`, SLOW_EN's read-back bit.
- Hand-off views in shift mode: the SDC holds `scan_en` at 1 on every pin but the clock gates' test enables, so OpenROAD times every
  endpoint in shift (0 untimed, from 998 in the partition and 4,096 at the top in release 1.0; Integration Notes, section
  Constraints). The read-back fails on any untimed endpoint.
- `make handoff` builds release 1.1's views from the changed top; `make handoff-release-1.0` builds release 1.0's.
- Release 1.0 at commit dae7524 (tag `v1.0`), as above.
- Spare cells at both levels (Specification, section Spare cells) and the post-route ECO stage `7_eco` (section Engineering changes).

Open: nothing is pending in `signoff/pending`. The weaknesses below stay.

Weaknesses found and not removed:
- The flow's corner set reads two releases of the SIMPLE library, so its setup at the top reads about 16 ps worse than sign-off's.
  It stays in release 1.1, since changing it would move the frozen layout.
- The direct equivalence proof of the changed netlist against the patched RTL gives no answer (exit 2 after 470 s; the slow loop's
  window SRAM address stays unproved), so the proof runs in two links through the patched synthesized netlist.
- The gate-level bench runs are zero-delay (no specify blocks, a fixed 50 ps clock-to-Q) and leave `scan_out` out of the unknown
  check, since it is a scan chain's last flop in the netlist; they show function, not timing. CI runs only `ctrl_reset` there.
- The first-update edge of the `ctrl_reset` run, partition edge 16,799, is written both in the bench and in the model's test, from
  the same derivation, so the two agree by construction.
- The case `settings_mid_block` is unchanged by the patches, and its CTRL writes (0x6, 0x7, 0x3, 0x7) also set SLOW_EN, so in
  release 1.1 its slow loop starts at its first write rather than at reset.
- The close-up picture of the change draws only the eight changed nets over the cells, not the other wiring around them.
- Every SRAM figure rests on its typical-only view, and the fakeram has no layout (a black box in the GDS).
- Hold is thinnest at FF (+8.1 ps partition, +8.6 ps top, +7.7 ps flat). The top's ECO stage repairs hold under 5 ps for that
  reason. The ECO stage's setup repair and its retry after a pin without access have never run.
- DRC runs on sampled windows (47 of 234 in the partition, 292 of 1,458 at the top). ASAP7 has no LVS deck: sign-off traces the metal
  and extracts no device. Sign-off's RTL comparison rests on random cycles for 1,415 of 27,989 compare points in the partition and 1
  of 22,820 at the top.
- Three partition mutants change no output for any input (`tb/README.rst`); one top branch (saturation of `blocks_since_handshake`)
  stays uncovered. The scan simulation checks no timing.

## Running it

The test command is

    make ci

which runs `scripts/ci.sh`: the model's unit tests; sign-off's function checks (lock, design, bench, coverage, mutants) at both
levels; the layout flow at full size through detailed routing, fill and GDS at both levels; sign-off's layout checks on each routed
level (constraints that match nothing, unconstrained endpoints, slack, clocks, slew and load, placement, macros, the grid, opens and
router violations), failing on any miss that `signoff/pending` does not list; the route check, the Vt census and the floorplan and
scan check; the scan shift simulation and flat timing with their bad inputs; the four-state reset check and the AXI reset-edge test
with their bad inputs; sign-off's early checks on both placed levels; the equivalence of both levels' final netlists with the RTL;
for engineering change 1, the patches applied to a copy, the patched bench on the patched RTL and on release 1.0's RTL (where its
`ctrl_reset` run must fail), the four-state reset check on the patched copy, the change script on the top that CI routed with its
route check, sign-off's `frozen` check, the two-link equivalence with the patched RTL and its bad inputs, and the `ctrl_reset` run at
gate level on the changed netlist and on release 1.0's; and `make handoff`, which builds every hand-off view of release 1.1 and reads
it back. It prints one line a step and ends with `N passed, N failed`, with each step's time; its steps run in three lanes side by
side. CI passed all 23 steps at commit 7c27cac from a fresh clone with an empty HOME, alone on 15 cores, in 31 min 15 s, a minute
over the 30-minute aim; sign-off's layout checks on the routed top (25 minutes) set its length. The change's own steps took 2 to
11 minutes each beside it (`runs/release-1.1.rst`, section CI). CI leaves out the whole sign-off runs (14 minutes for the partition and 35 for the changed top at `-j 8` in the
release 1.1 run), the IR-drop sum, which needs them, the DRC and LVS checks, and eleven of the twelve gate-level bench runs.

Release 1.1's sign-off, from an empty `build/` (about 80 minutes on 15 cores). It rebuilds release 1.0, checks its routed DEFs'
SHA-256, applies the change and signs off the partition and the changed top; `RELEASE=1` applies the release bars, and `RECORD=1`
instead renews `runs/signoff.csv`:

    make signoff-eco1 RELEASE=1

Release 1.0's sign-off, from an empty `build/` (about 50 minutes):

    make signoff RELEASE=1

The hand-off views are built into `build/handoff/`, from an empty `build/` or from the layouts that are already there (7 minutes
after `make signoff-eco1`); `make handoff` builds release 1.1's from the changed top, `make handoff-release-1.0` release 1.0's:

    make handoff

It writes the views listed in the Integration Notes, section Views, with `MANIFEST.tsv` (size, SHA-256, commit and make target of
each file), reads each back, and fails on a view that is missing, empty or unreadable. No view is committed.

Other targets: `make sim` (every testbench run in Verilator), `make sim-4state` and `make reset-xcheck` (four-state simulation),
`make cases`, `make place-part`, `make finish-part`, `make routed-views-part`, `make finish-top`, `make image-route-part`,
`make image-route-top`, `make flat-timing`, `make scan-sim`; for the change `make eco1-src`, `make eco1-sim`,
`make eco1-bench-selftest`, `make eco1-layout`, `make eco1-time`, `make eco1-equivalence`, `make eco1-gate-sim`,
`make census-eco1`, `make image-eco1-top` and `make image-eco1-close` (`tools/README.rst`).

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), Verilator, Python 3.11 with
NumPy and pytest, KLayout's Python module for the GDS merge, OpenROAD for pictures, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs each step. `build/` holds every result and is never
committed; every result rebuilds from the committed files.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `cpe_pkg.sv` holds `LANES` |
| `tb/` | the top-level testbench, its guide, the scan shift bench and the simulation models of the SRAM and the clock gate |
| `model/` | the reference model, its unit tests and the case generator |
| `tests/cases/` | generated case files (from `model/`) and the project checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `eco/` | engineering changes: `eco1/` holds change 1's patches to the released sources, its change script, the splice of its routed nets, the script of its pictures and release 1.0's DEF checksums |
| `flow/` | layout scripts by level and stage, the GDS merges, extraction and flat timing |
| `scripts/` | kit setup, Vt census, floorplan, route, scan, flat timing and IR-sum checks, gate-level cell models, sign-off runs, CI |
| `tools/` | tool-specific make includes, the synthesis script, tool versions |
| `signoff/` | sign-off configurations, the locked limits, the top's bump points and the pending list |
| `designs/` | the sign-off command's design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
