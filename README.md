# Lukuga-CPE

![Routed top of the 1100 MHz grade: four partitions along the north edge, the top strip with the bus band along the south edge](runs/release-1.2-top-small.png)

Lukuga-CPE is the LO-phase and residual-dispersion tracker of a coherent transponder DSP. It takes one phase-error phasor per subband
and polarization from the carrier recovery, fits a common phase, a linear phase slope and a quadratic term (residual chromatic
dispersion) every block, returns one 16-bit phase correction per subband to the derotators, and sends slow dispersion updates to the
CD compensator. Four hardened partitions (`cpe_part`, four lanes each) sit under a top (`cpe_top`) with the solve, the fast and slow
loops, the AXI4-Lite register file and the equalizer's 1,024-bit pass-through. It is built on ASAP7 with RVT and LVT cells only, with
34 SRAM macros, in two speed grades of the same function, outline and pins (Specification; Integration Notes, section Speed grades).

| Release | Tag, commit | Grade | What it is |
| --- | --- | --- | --- |
| 1.3 | `v1.3`, ab8909e | 1100 MHz (0.909 ns) | release 1.2's layouts with the power breakdown, power reports and the record of the power recovery; the power goals are not met, so it is not signed off |
| 1.2 | `v1.2`, a1dab47 | 1100 MHz (0.909 ns) | release 1.1's function laid out anew at both levels (`cpe_part_1100`, `cpe_top_1100`) |
| 1.1 | `v1.1`, 814e57d | 1050 MHz (0.952 ns) | release 1.0 with engineering change 1 (CTRL resets to 0x0000_0005), a metal-only ECO on its top |
| 1.0 | `v1.0`, dae7524 | 1050 MHz (0.952 ns) | first release |

## Targets and results

The 1100 MHz column comes from the release 1.3 run at commit ab8909e (`make signoff-1100 RELEASE=1` from a fresh clone,
`runs/release-1.3.rst`, `runs/census-1100.txt`), which rebuilt release 1.2's layouts byte for byte; the 1050 MHz column from the release 1.1 run at commit 814e57d
(`runs/release-1.1.rst`), whose partition and top are release 1.0's layouts. Slacks are sign-off's at SS (setup) and FF (hold) with 5% OCV, 30/10 ps uncertainty and extracted
wires. SRAM figures rest on a typical-only view and power and IR drop on an assumed SRAM power, so those are estimates.

| Target | Specification | 1100 MHz grade, release 1.3 | 1050 MHz grade, release 1.1 |
| --- | --- | --- | --- |
| `clk` at SS, hold at FF | 0.909 ns or 0.952 ns by grade | partition +3.0 ps, +8.4 ps; top +32.1 ps, +5.5 ps | partition +22.7 ps, +8.1 ps; top +50.7 ps, +8.6 ps |
| Flat timing across the hierarchy | met, 0 unconstrained | +3.9 ps setup, +6.7 ps hold, 0 unconstrained | +24.3 ps, +7.7 ps, 0 |
| Scan shift | 10 ns | partition +4,598 ps; top +4,295 ps | partition +4,575 ps; top +4,212 ps |
| Port budgets | as locked, in picoseconds | every group met, the closest `rst_n` at +46.7 ps (`runs/release-1.2.rst`) | every group met |
| SLVT, RVT share | none; RVT at least 30% at each level | 0; partition 64.6%, top 71.5%, assembled 65.7% | 0; 74.9%, 72.7%, 74.6% |
| Static IR drop per rail | 0.5% partition, 2.5% top, 3% summed | 0.46% and 2.35%; sum 2.82% | 0.42% and 2.39%; sum 2.81% |
| Outline, channels | 22,500 and 145,800 um2; channels at most 12 um | 22,495 and 145,800 um2; 6.23 um | the same |
| Fast loop, lane rate | at most 32 cycles; 16 x 4 at most 64 | 31 cycles; 64 | the same |
| Router, DRC | no violation | 0 and 0 at both levels | 0 and 0 |
| Power at TT on the workload | 1100 MHz: at most 80.7 mW a partition, 364.5 mW for the block, top's own 35.4 mW | 83.6 mW, 377.5 mW, top's own 36.6 mW: missed | 79.5 mW, 359.1 mW, top's own 35.0 mW |
| Global route of the top | 0 overflow before detailed routing, or why not | 35 tracks in the pass-through's register clusters, cleared by the router (`runs/power-1.rst`) | not judged |
| Sign-off | SIGNOFF PASS under `--release` | not signed off: SIGNOFF FAIL on the power goals alone (`signoff/pending`) | `cpe_part` (29) and `cpe_top_eco1` (31) |

## What is closed and what is open

Closed: releases 1.0, 1.1 and 1.2, each from one run of its sign-off target from a fresh clone with `--release`, and its hand-off
views read back (`make handoff`, `make handoff-1100`). Open: release 1.3's power goals. The power-priced layout saved 0.74 mW a
partition and 3.3 mW for the block, but broke the partition's static drop or, with wider straps, a DRC rule, so release 1.3 keeps
release 1.2's layouts; the goals count the SRAM models' and the registers' clock energy as movable (`runs/power-1.rst`,
Specification section Power of the 1100 MHz grade). Release 1.2 also rebuilds from its tag. The 1100 MHz grade's records are `runs/g1100-1.rst` (first build),
`runs/g1100-2.rst` (top grid), `runs/release-1.2.rst`, `runs/power-1.rst` (power recovery) and `runs/release-1.3.rst`; all records are in `runs/`, with `runs/table.csv` for the layout runs and
`runs/signoff.csv` for sign-off's recorded figures. `signoff/pending` lists the two power goals and the top's `levels` check,
which fails because the partition's run is open on its goal.

Weaknesses that stay (detail in the run records and `tb/README.rst`):
- The 1100 MHz grade's margins are thin: the partition's worst path (the `coef_valid` input into a clock gate) has +3.0 ps, the
  partitions' minimum period +3.9 ps at the top, and flat timing +3.9 ps in a CORDIC stage.
- The grade's top drop reaches 2.351% on VSS against a design target of about 2.35% (limit 2.5%).
- The direct equivalence proof of release 1.1's changed netlist gives no answer, so it runs in two links.
- Gate-level bench runs are zero-delay; CI runs only `ctrl_reset` at gate level.
- DRC runs on sampled windows, ASAP7 has no LVS deck, and sign-off's RTL comparison rests partly on random cycles.
- Every SRAM figure rests on a typical-only view, and the fakeram has no layout.
- Three partition mutants change no output, and one top branch stays uncovered. The scan simulation checks no timing.
- Hold is thinnest at FF in both grades (+5.5 ps at the 1100 MHz top). The ECO stage's setup repair and its retry after a pin
  without access have never run.
- Release 1.1's `ctrl_reset` first-update edge (16,799) is written in both the bench and the model's test; the case
  `settings_mid_block` sets SLOW_EN with its CTRL writes; the change's close-up picture draws only the changed nets.
- CI leaves out the whole sign-off runs, the IR-drop sum, DRC, LVS and the grade's function checks (release 1.1's function), and
  eleven of the twelve gate-level bench runs.

## Running it

The test command is `make ci` (`scripts/ci.sh`, called by `.ci/run`). It prints one line a step and ends with `N passed, N failed`:
- the model's unit tests and sign-off's function checks at both levels;
- the 1050 MHz grade's flow through GDS at both levels, with the routed DEFs compared with release 1.0's SHA-256, and engineering
  change 1 with its DEF compared with release 1.1's, its frozen figures, equivalence and gate-level `ctrl_reset` run, and `make handoff`;
- the 1100 MHz grade's flow through GDS at both levels, sign-off's layout and early checks on it, and the route, census, floorplan,
  scan, flat-timing, equivalence, power-report and clock-insertion checks;
- the project's checks on bad inputs.

CI passed all 33 steps at commit ab8909e from a fresh clone with an empty HOME in 31 min 24 s, beside a release run on the same
15 cores (23 min 36 s alone at a1dab47); its step times are in `runs/release-1.3.rst`, section CI.

Sign-off and hand-off, each from an empty build folder:
- `make signoff-1100 RELEASE=1`: the 1100 MHz grade into `build/g1100`, sign-off of both levels and the own checks (56 minutes in the release run).
- `make signoff-eco1 RELEASE=1`: release 1.1 (about 80 minutes); `make signoff RELEASE=1`: release 1.0 (about 50 minutes).
- `RECORD=1` instead of `RELEASE=1` renews `runs/signoff.csv`.
- `make handoff-1100` and `make handoff` write the grade's and release 1.1's views with their read-back; no view is committed.

The project needs the installed `signoff` command, which alone signs off (only SIGNOFF PASS counts), and the tools that
`tools/README.rst` lists with their versions and steps.
