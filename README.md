# Lukuga-CPE

Lukuga-CPE is the LO-phase and residual-dispersion tracker of a coherent transponder DSP. It takes one phase-error phasor per subband
and polarization from the carrier recovery (128 subbands on each of two polarizations), fits a common phase, a linear phase slope and
a quadratic term (residual chromatic dispersion) every block, returns one 16-bit phase correction per subband to the derotators, and
sends slow dispersion updates to the CD compensator. Four identical hardened partitions (`cpe_part`, four lanes each) sit under a top
(`cpe_top`) that adds their partial sums, solves the fit, runs the fast phase loop and the slow dispersion loop, holds the AXI4-Lite
register file and carries the equalizer's 1,024-bit symbol bus through two register stages. It is built on ASAP7 with RVT and LVT
cells only, for 1.05 GHz at SS (0.63 V, 100 C), with 34 SRAM macros.

![Routed top level: four partitions along the north edge, the top strip with the bus band along the south edge](runs/signoff-2-top.png)

Both levels are signed off. Release 1.0 is commit dae7524, tagged `v1.0`; the commits after it change only records and documents,
and the census report's naming of its layouts. One `make signoff RELEASE=1` from a fresh clone
of that commit, with an empty `build/`, rebuilt both levels to GDS, spare cells and the post-route ECO stage included. It gave
SIGNOFF PASS for `cpe_part` and for `cpe_top` under `--release` (every check in both modes at every corner, with `lock` and `record`
judged), and every own check passed on the same layouts. It took 49 minutes. `make handoff` on that build then built and read back
all 24 hand-off views (`runs/release-1.0.rst`). `signoff/pending` is empty.

The RTL is frozen at commit 61703f1 (the last change to `rtl/`); the Specification, section RTL freeze, gives the outlines it closed
at, which the locked limits now hold as goals.

## Targets and results

Figures come from the release 1.0 run at commit dae7524 (`runs/release-1.0.rst`, `runs/census.txt`). Its layouts are byte for byte
those of run signoff-2 at commit 9e2d33f, and sign-off's figures equal those in `runs/signoff.csv`. Slacks are
sign-off's at SS and FF with 5% OCV and the 30/10 ps uncertainty on extracted wires. Every figure that involves an SRAM rests on its
typical-only view, and power and IR drop on the assumed 3 mW per SRAM, so those are estimates.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock `clk`, func mode | 0.952 ns at SS, hold at FF | partition +22.7 ps setup, +8.1 ps hold; top +50.7 ps setup, +8.6 ps hold | sign-off slack |
| Scan shift | 10 ns | partition +4,575 ps setup; top +4,213 ps setup; hold as in func | sign-off slack, shift mode |
| Flat timing across the hierarchy | met | +24.3 ps setup at SS, +7.7 ps hold at FF, 0 unconstrained endpoints | `make flat-timing` |
| Fast loop | at most 32 cycles | 31 cycles | `bench_fast_loop_cycles` |
| Lane rate | re-estimation x lanes at most 64 | 16 x 4 = 64 | `bench_reestimate_cycles`, `bench_lanes` |
| SLVT instances | none at any level | 0, 0 and 0 assembled | `make census` |
| RVT share | at least 30% at each level | partition 74.9%, top 72.7%, assembled 74.6% | `make census-report` |
| Static IR drop | 3% per rail: 0.5% partition, 2.5% top | 0.42% and 2.39%; sum 2.81% | sign-off ir, `make check-ir-sum` |
| Outline | goals 22,500 and 145,800 um2 | 127.98 x 175.77 um (22,495 um2); 540 x 270 um (145,800 um2) | sign-off goals |
| Channels between partitions | at most 12 um | 6.23 um | `make check-floorplan` |
| Cells | about 65,000 per partition, 30,000 at the top | 50,467 and 23,050 synthesized; 57,004 and 44,319 placed with 560 and 434 spares | sign-off size, census |
| Router and DRC | no violation | 0 router violations and 0 judged DRC markers at both levels | sign-off routing, drc |
| Clock trees | skew, slew and port skew limits | partition skew 18.7 ps, insertion 179 ps at SS; top skew 18.1 ps, insertion 346 ps | sign-off clocks |
| Scan chains | 8 per partition, 41 at the top | lengths equal scan insertion's counts, chain 40 on axi_clk, the rest on clk | `make scan-sim` |
| Coverage, mutants | lines and branches 90% | partition 100%, 100%, 29 of 30; top 100%, 99.6%, 30 of 30 | sign-off coverage, mutants |

## What is closed and what is open

Closed:
- `make signoff`: rebuilds every level from an empty `build/`, runs `signoff run` on the partition and then the top, then flat timing,
  the scan simulation with its chain-count and clock checks, the four-state reset check, the IR-drop sum, the Vt census, the floorplan
  and scan check and the route check; it prints a line a step and exits non-zero on any failure. `RECORD=1` renews
  `runs/signoff.csv`, `RELEASE=1` applies the release bars (the two can't be combined: a release compares with the record).
- Spare cells at both levels (Specification, section Spare cells) and the post-route ECO stage `7_eco` (section Engineering changes).
- Release 1.0 at commit dae7524 (tag `v1.0`): `make signoff RELEASE=1` from a fresh clone, both levels SIGNOFF PASS under
  `--release`, 15 of 15 steps passed, and `make handoff` on that build (`runs/release-1.0.rst`).
- `make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both levels into `build/handoff/` with a manifest,
  each read back by OpenROAD or KLayout; the partition's timing model is within 0.3 ps of its routed timing on every arc group at SS
  and FF. `make kit` alone prepares the kit without SLVT and fails on any SLVT left.
- AXI handshakes at the edge that first samples `s_axi_aresetn` low, on all five channels, and writes just before a core reset read
  back with their strobes (Interface, section Resets at the ports).

Open: nothing is pending in `signoff/pending`. The weaknesses below stay.

Weaknesses found and not removed:
- Every SRAM figure rests on its typical-only view, and the fakeram has no layout (a black box in the GDS).
- Hold is thinnest at FF (+8.1 ps partition, +8.6 ps top, +7.7 ps flat). The top's ECO repairs hold under 5 ps for that reason.
- The flow's corner set reads two releases of the SIMPLE library, so its setup at the top reads about 16 ps worse than sign-off's.
- The ECO's setup repair and its retry after a pin without access have never run.
- In shift mode, OpenSTA leaves registers behind clock gates untimed with the hand-off SDC (998 endpoints in the partition, 4,096 at
  the top; sign-off times them).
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
and `make handoff`, which builds every hand-off view and reads it back. It prints one line a step and ends with
`N passed, N failed`, with each step's time; its steps run in three lanes side by side. CI passed all 18 steps at commit dae7524
in 28 minutes on 15 cores. CI leaves out the whole sign-off runs (12 minutes for the partition and 31 for the top at
`-j 8` in release 1.0), the IR-drop sum, which needs them, and the DRC and LVS checks.

Whole sign-off, from an empty `build/` (about 50 minutes on 15 cores); `RELEASE=1` applies the release bars, and `RECORD=1` instead
renews `runs/signoff.csv`:

    make signoff RELEASE=1

The hand-off views are built into `build/handoff/`, from an empty `build/` or from the layouts that are already there (7 minutes
after `make signoff`):

    make handoff

It writes the views listed in the Integration Notes, section Views, with `MANIFEST.tsv` (size, SHA-256, commit and make target of
each file), reads each back, and fails on a view that is missing, empty or unreadable. No view is committed.

Other targets: `make sim` (every testbench run in Verilator), `make sim-4state` and `make reset-xcheck` (four-state simulation),
`make cases`, `make place-part`, `make finish-part`, `make routed-views-part`, `make finish-top`, `make image-route-part`,
`make image-route-top`, `make flat-timing`, `make scan-sim`.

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
| `flow/` | layout scripts by level and stage, the GDS merges, extraction and flat timing |
| `scripts/` | kit setup, Vt census, floorplan, route, scan, flat timing and IR-sum checks, CI |
| `tools/` | tool-specific make includes, the synthesis script, tool versions |
| `signoff/` | sign-off configurations, the locked limits, the top's bump points and the pending list |
| `designs/` | the sign-off command's design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
