# Lukuga-CPE

![Routed top of the 1100 MHz grade, release 1.4: four partitions along the north edge, the top strip with the bus band along the south edge](runs/release-1.4-top-small.png)

Lukuga-CPE is the LO-phase and residual-dispersion tracker of a coherent transponder DSP. It takes one phase-error phasor per subband
and polarization from the carrier recovery, fits a common phase, a linear phase slope and a quadratic term (residual chromatic
dispersion) every block, returns one 16-bit phase correction per subband to the derotators, and sends slow dispersion updates to the
CD compensator. Four hardened partitions (`cpe_part`, four lanes each) sit under a top (`cpe_top`) with the solve, the fast and slow
loops, the AXI4-Lite register file and the equalizer's 1,024-bit pass-through. It is built on ASAP7 with RVT and LVT cells only, with
34 SRAM macros, in two speed grades of the same function, outline and pins (Specification; Integration Notes, section Speed grades).
A two-lane derivative (LANES = 2, a block every 32 cycles) of the same modules on a smaller outline is released as 1.5
(Specification, section The two-lane derivative; Integration Notes, section Two-lane derivative). Releases 1.6, 1.7 and
1.8 carry engineering change 2, the slow loop's settle at the first rise of SLOW_EN after a core reset, in metal on the
tops of releases 1.1, 1.4 and 1.5 (Specification, section Change 2).

| Release | Tag, commit | Grade | What it is |
| --- | --- | --- | --- |
| 1.8 | `v1.8`, d835e43 | two-lane derivative, 1050 MHz (0.952 ns) | release 1.5's layouts with engineering change 2 in metal on the top |
| 1.7 | `v1.7`, d835e43 | 1100 MHz (0.909 ns) | release 1.4's layouts with engineering change 2 in metal on the top |
| 1.6 | `v1.6`, 8ab68c1 | 1050 MHz (0.952 ns) | release 1.1 with engineering change 2, a second metal-only change on its top (`cpe_top_eco2`) |
| 1.5 | `v1.5`, 2e4a69d | two-lane derivative, 1050 MHz (0.952 ns) | release 1.4's sources at LANES = 2 on its own outline (`cpe_part_l2`, `cpe_top_l2`), with no global-route overflow at the top |
| 1.4 | `v1.4`, 337c6ca | 1100 MHz (0.909 ns) | release 1.1's function with clock gates on the SRAMs, the running sums and the top's solve in the grade's RTL, laid out anew at both levels; signed off at the power goals |
| 1.3 | `v1.3`, ab8909e | 1100 MHz (0.909 ns) | release 1.2's layouts with the power breakdown, power reports and the record of the power recovery; the power goals are not met, so it is not signed off |
| 1.2 | `v1.2`, a1dab47 | 1100 MHz (0.909 ns) | release 1.1's function laid out anew at both levels (`cpe_part_1100`, `cpe_top_1100`) |
| 1.1 | `v1.1`, 814e57d | 1050 MHz (0.952 ns) | release 1.0 with engineering change 1 (CTRL resets to 0x0000_0005), a metal-only ECO on its top |
| 1.0 | `v1.0`, dae7524 | 1050 MHz (0.952 ns) | first release |

## Targets and results

Each column comes from its release run (`make signoff-1100` and `make signoff-l2` at commit d835e43, `make signoff-eco2` at
commit 8ab68c1, each with `RELEASE=1` from a fresh clone, `runs/eco-2.rst`), and the censuses from `runs/census-1100.txt`,
`runs/census-eco2.txt` and `runs/census-l2.txt`. Change 2 moved no slack, IR drop or power figure of the tops from their
releases 1.4, 1.1 and 1.5, whose records give the rest (`runs/release-1.4.rst`, `runs/release-1.1.rst`,
`runs/release-1.5.rst`, `runs/l2-2.rst`). Slacks are sign-off's at SS (setup) and FF (hold) with 5% OCV, 30/10 ps uncertainty and extracted
wires. SRAM figures rest on a typical-only view and power and IR drop on an assumed SRAM power, so those are estimates.

| Target | Specification | 1100 MHz grade, release 1.7 | 1050 MHz grade, release 1.6 | Two-lane derivative, release 1.8 |
| --- | --- | --- | --- | --- |
| `clk` at SS, hold at FF | 0.909 ns or 0.952 ns by grade | partition +4.5 ps, +8.9 ps; top +24.0 ps, +7.8 ps | partition +22.7 ps, +8.1 ps; top +50.7 ps, +8.6 ps | partition +24.7 ps, +10.2 ps; top +14.0 ps, +9.2 ps |
| Flat timing across the hierarchy | met, 0 unconstrained | +10.4 ps setup, +2.3 ps hold (FF), 0 unconstrained | +24.3 ps, +7.7 ps, 0 | +4.6 ps setup, +10.0 ps hold (FF), 0 unconstrained |
| Scan shift | 10 ns | partition +4,599 ps; top +4,232 ps | partition +4,575 ps; top +4,212 ps | partition +4,599 ps; top +4,296 ps |
| Port budgets | as locked, in picoseconds | every group met (`runs/release-1.4.rst`) | every group met | every group met |
| SLVT, RVT share | none; RVT at least 30% at each level | 0; partition 66.3%, top 72.5%, assembled 67.3% | 0; 74.9%, 72.7%, 74.6% | 0; 80.9%, 76.7%, assembled 79.8% |
| Static IR drop per rail | 0.5% partition, 2.5% top, 3% summed | 0.47% and 1.76%; sum 2.23% | 0.42% and 2.39%; sum 2.81% | 0.33% and 1.45%; sum 1.77% |
| Outline, channels | 22,500 and 145,800 um2; channels at most 12 um | 22,495 and 145,800 um2; 6.23 um | the same | 17,458 (at most 17,460) and 120,207 um2 (at most 120,210); 6.44 um |
| Fast loop, lane rate | at most 32 cycles; 16 x 4 at most 64 | 31 cycles; 64 | the same | 31 cycles; 32 x 2 = 64 |
| Router, DRC | no violation | 0 and 0 at both levels | 0 and 0 | 0 and 0 at both levels |
| Power at TT on the workload | 1100 MHz: at most 70.0 mW a partition, 317.4 mW for the block, top's own 31.1 mW | 62.7 mW, 285.1 mW, top's own 27.9 mW | 79.5 mW, 359.1 mW, top's own 35.0 mW (release 1.1's breakdown) | recorded: 43.2 mW a partition, 204.1 mW, top's own 25.4 mW |
| Global route of the top | 0 overflow before detailed routing, or why not | 8 tracks at the pass-through's stage blocks enter detailed routing, which ends with 0 violations; 6 with the stages in columns (`runs/release-1.4.rst`) | not judged | 0 tracks (`runs/l2-2.rst`) |
| Sign-off | SIGNOFF PASS under `--release` | `cpe_part_1100` (29) and `cpe_top_1100` (31) | `cpe_part` (29) and `cpe_top_eco2` (31) | `cpe_part_l2` (29) and `cpe_top_l2` (31) |

## What is closed and what is open

Releases 1.6, 1.7 and 1.8 (`runs/eco-2.rst`) mend the slow loop's SLOW_EN rise detector, which reset to release 1.0's
SLOW_EN: when software wrote CD_SETTLE and SLOW_EN after a core reset and before the first block, the settle was not
loaded again and the first dispersion update followed the 1,024 blocks that the end of the reset had loaded. The RTL
and the model now reset it to the shadow's reset value, and release 1.0's sources keep 1, so release 1.0 still
rebuilds byte for byte. Each top with release 1.1's function carries the mend as a metal-only change on the layout it
was released with, by one spare `AO22x1` that rewires 4 nets. A grade's top is synthesized from the sources with
`eco/eco2/rtl.patch` taken back out and repeats its release's byte for byte before the change. A new layout of each
grade's top from the mended RTL did not close (setup after the ECO stage -52.7 ps at 1100 MHz, -16.1 ps on the
derivative), so the grades keep their released layouts. Sign-off's `frozen` check holds each changed top to the one
before it on every layer from V4 up, V0, the cells, pins and clock tree.

The new bench run `settle_first_block` fails on the unmended RTL at four and two lanes and on the netlists before the
change, and passes after. Sign-off's design check admits twelve bench runs and each sign-off design lists twelve, so
the designs keep their released runs. `make signoff-settle` (and with `GRADE=1100` and `GRADE=l2`) runs sign-off's
design, bench and gate-level checks on a copy of the top's design that lists `settle_first_block` alone, on the same
sources, netlists and layout. On each changed top all three pass, the gate-level run on both netlists from three random
starts and from all ones (`runs/eco-2.rst`); the verdict is SIGNOFF PARTIAL, since the copy runs only those checks. The
project's steps run it too (`eco1-sim`, `eco2-sim`, `l2-sim`, `eco2-gate-sim`, `eco2-gate-selftest`), in the sign-off
runs and in CI. Sign-off's coverage and mutants checks do not run it.

Earlier releases rebuild from their tags. Release 1.1's sign-off run (`make signoff-eco1`, `scripts/signoff_eco1.sh`,
`signoff/cpe_top_eco1.toml`, `designs/cpe_top_eco1.json`) stays in the tree and runs at `v1.1` (814e57d): on this
branch the patched sources carry the mend, which change 1's top lacks. Change 1's layout is still built, as the start of
change 2, and CI holds it to release 1.1's SHA-256.

Closed: releases 1.0, 1.1, 1.2, 1.4, 1.5, 1.6, 1.7 and 1.8, each from one run of its sign-off target from a fresh clone with
`--release`. Release 1.6's first release run, at d835e43, failed sign-off's `record` check, because `runs/signoff.csv` had no
row for the new design `cpe_top_eco2`; a `--record` run wrote the rows (commit 8ab68c1), and the release run at 8ab68c1 passed
24 of 24 steps (`runs/eco-2.rst`). The hand-off views of 1.0, 1.1, 1.2 and 1.4 read back (`make handoff`, `make handoff-1100`), those of 1.7 on its
release build (24 views, PASS), and those of 1.6 on a build of its layouts before its release run; `make handoff-l2` keeps
its listed miss on 1.5 and 1.8. Release 1.4 met the grade's power goals with clock gates in
the RTL (`CPE_GATED_CLOCKS`, which only the grade's settings define): each SRAM's clock behind a gate opened by its `ce`, the
running sums' and the solve's registers behind gates of their own (Specification, section Power of the 1100 MHz grade). The
function at every port is release 1.1's, and the 1050 MHz grade reads the same sources without the macro, so releases 1.0 and
1.1 still rebuild byte for byte from this branch. Release 1.3 (release 1.2's layouts, not signed off at its power goals) and
release 1.2 rebuild from the tag `v1.3`: `git checkout v1.3 && make signoff-1100 RELEASE=1`. The 1100 MHz grade's records are
`runs/g1100-1.rst`, `runs/g1100-2.rst`, `runs/release-1.2.rst`, `runs/power-1.rst`, `runs/release-1.3.rst`, `runs/power-2.rst`
(the trial of the gates on one partition) and `runs/release-1.4.rst`; all records are in `runs/`, with `runs/table.csv` for the
layout runs and `runs/signoff.csv` for sign-off's recorded figures. `signoff/pending` is empty.

Release 1.4's partition timing model read the `corr_` clock-to-output at SS 0.6 ps later than its routed timing, against the
0.5 ps asked, because the router's model writer raises a table by the largest shortfall between the index points that it keeps.
The hand-off now times the partition model's clock-to-output tables again at every index point, and the model then lies within
0.1 ps of its routed timing at both grades (`runs/model-1.rst`, Integration Notes, section Views).

The two-lane derivative (`make GRADE=l2`, levels `cpe_part_l2` and `cpe_top_l2`, built into `build/l2`) is released as 1.5
from one `make signoff-l2 RELEASE=1` run from a fresh clone of commit 2e4a69d (`runs/release-1.5.rst`): both levels SIGNOFF
PASS under `--release` with the locked outline goals met, and every own check passed on the same layouts. Its trial and
first full pass are `runs/l2-1.rst`; its closure is `runs/l2-2.rst`:
- The top reaches detailed routing with no global-route overflow. The grid's M5-to-M8 via stacks cut seven M6 tracks of the
  bus band at every M8 strap, where most of run l2-1's 12 tracks lay. The derivative's stacks take two cuts, the bus pins keep
  off their rows, the stage blocks' own clock buffers join their fences, and the repaired top is routed globally again
  (first route 2 tracks, rerouted 0). `make GRADE=l2 check-route` holds it to 0.
- Flat timing read the top's register hold 7.1 ps worse than the top alone because the top's ECO matched the partitions'
  clocks to an insertion that counted the partition constraints' stand-in clock driver, which left the partitions' registers
  ahead of the top's and moved the port budgets' reference. The derivative measures the insertion from the pin, flat timing
  and the top alone now agree, and the 10 ps hold bar of run l2-1 is gone.
- The GDS merge writes no date records, so a rebuild gives the same GDS byte for byte.
- The derivative's hand-off (`make handoff-l2`) delivers both levels' DEF and GDS, the partition abstract, its models at SS,
  TT and FF with the clock-to-output tables timed again at every index point (every output within 0.1 ps of the routed
  timing), netlists, SPEF and SDC, and reads them back. Its comparison with sign-off fails at the top's setup, below.
- CI rebuilds the derivative and holds its synthesis netlists and routed DEFs to release 1.8's SHA-256
  (`runs/release-1.8.sha256`), whose top before change 2 is release 1.5's.

Open, and weaknesses that stay (detail in the run records and `tb/README.rst`):
- `settle_first_block` is not among the sign-off designs' bench runs, which take twelve at most, so the whole sign-off
  runs of releases 1.6, 1.7 and 1.8 passed without it. Sign-off's design, bench and gate-level checks run it only through
  `make signoff-settle`, whose verdict is SIGNOFF PARTIAL, and its coverage and mutants checks not at all (above). The
  release runs of 1.6, 1.7 and 1.8 predate that target; it ran afterwards on their layouts.
- The 1100 MHz grade's top still reaches detailed routing with 8 tracks of global-route overflow at the pass-through's stage
  blocks, and detailed routing then ends with 0 violations. Five of the 8 lie in the gcell rows of the grid's via stacks, the
  cause that the derivative removed (`runs/l2-2.rst`); the released grades were not laid out again. Its ECO matched the
  partitions' clocks to an insertion with the stand-in driver counted in, as the derivative's first pass did.
- Listed miss: `make handoff-l2` fails its comparison with sign-off's recorded slacks at the top's setup: the delivered views
  read +4.7 ps at SS against sign-off's +14.0 ps (3 ps allowed), on the gated solve's path from `u_combine.sum_y2[0]`, where
  sign-off's own extraction and timing put the shared clock trunk's stage delays up to 9 ps apart from the delivered SPEF's
  (`runs/release-1.5.rst`). CI does not run the derivative's hand-off. The 1100 MHz grade's read-back is 11.9 ps apart on a
  path in the same gated solve (`runs/handoff-1.rst`), and its comparison is not turned on. The derivative's partition model
  reads `rst_n`'s setup at SS 7.7 ps below the routed netlist's slack, which is pessimistic.
- The derivative's margins are thin: the top's flat setup at SS is +4.6 ps, and its partitions' registers stand +4.9 ps after
  the top's, against the clock-insertion check's 5 ps.
- The RTL-to-RTL equivalence against release 1.2 proves the partition directly. The gated top still gives no answer; it
  proves with the solve's gates held open by `CPE_PROOF_GATES_OPEN` (`make GRADE=1100 equivalence-rtl-top-open`), and a
  formal check in Yosys and SymbiYosys proves that the gates change nothing that is read (`make solve-gates`). The step from
  the two proofs to the gated top rests on the top's RTL, and scan shift and the state before the first reset are not
  covered. The SRAM wrappers' own gates sit inside the compared box.
- Sign-off's mutants check still lists the partition mutant that inverts the clock at one sum gate, since its benches do not
  reach inside the design. A test of its own outside the locked bench (`make GRADE=1100 sum-gate-test`) holds every sum gate
  and its sums to the rising edge of `clk` and fails on that mutant (`sum-gate-selftest`). Three `else` branches behind the
  new gates are unreachable (branch coverage 97.2%).
- The grade's margins are thin: the partition's `coef_valid` input into a clock gate has +4.5 ps, the partitions' minimum period
  +10.4 ps at the top, and flat hold +2.3 ps at FF on a `scan_in` path.
- The direct equivalence proof of release 1.1's changed netlist gives no answer, so it runs in two links.
- Gate-level bench runs are zero-delay; CI runs only `ctrl_reset` at gate level.
- DRC runs on sampled windows, ASAP7 has no LVS deck, and sign-off's RTL comparison rests partly on random cycles.
- Every SRAM figure rests on a typical-only view, and the fakeram has no layout.
- Three partition mutants change no output, and one top branch stays uncovered. The scan simulation checks no timing.
- The ECO stage's setup repair ran first on the derivative's top (release 1.5); its retry after a pin without access has never
  run.
- Release 1.1's `ctrl_reset` first-update edge (16,799) is written in both the bench and the model's test; the case
  `settings_mid_block` sets SLOW_EN with its CTRL writes; the change's close-up picture draws only the changed nets.
- CI leaves out the whole sign-off runs, the IR-drop sum, DRC, LVS and eleven of the twelve gate-level bench runs.

## Running it

The test command is `make ci` (`scripts/ci.sh`, called by `.ci/run`). It prints one line a step and ends with `N passed, N failed`:
- the model's unit tests and sign-off's function checks at both levels, and the 1100 MHz grade's RTL through the locked bench,
  `settle_first_block`, the four-state reset check and the partition's equivalence with release 1.2's RTL;
- the 1050 MHz grade's flow through GDS at both levels, with the routed DEFs compared with release 1.0's SHA-256, engineering
  change 1 with its DEF compared with release 1.1's, and engineering change 2 on it with its DEF and the patched synthesis
  compared with release 1.6's, its frozen figures, equivalence, gate-level `ctrl_reset` and `settle_first_block` runs, and
  `make handoff`;
- the 1100 MHz grade's flow through GDS at both levels with change 2, its DEFs and netlists against release 1.7's SHA-256 (the
  top before the change is release 1.4's), sign-off's layout, frozen and early checks on it, and the route (with the change's),
  census, floorplan, scan, flat-timing, equivalence, power-report and clock-insertion checks;
- the two-lane derivative's RTL through its patched bench with its cases, model tests and the patch's selftest, and its flow
  through GDS at both levels with change 2, its synthesis and routed DEFs against release 1.8's SHA-256
  (`runs/release-1.8.sha256`, the top before the change being release 1.5's), sign-off's early and frozen checks and the
  floorplan (with the bank-site selftest), route (with no global-route overflow at the top, and the change's route),
  census, bump, scan, flat-timing and clock-insertion checks;
- the sum gates' own test at both lane counts, and the 1100 MHz grade's top equivalence with the solve's gates held open and the
  gates' formal check;
- sign-off's design, bench and gate-level checks on `settle_first_block` at each changed top (`make signoff-settle`, with
  `GRADE=1100` and `GRADE=l2`);
- the project's checks on bad inputs.

CI has 60 steps. A run of commit a31bd04 from a fresh clone with an empty HOME, alone on 15 cores, passed all 60 in
32 min (`runs/eco-2.rst`).

Sign-off and hand-off, each from an empty build folder:
- `make signoff-1100 RELEASE=1`: the 1100 MHz grade into `build/g1100`, sign-off of both levels and the own checks (68 minutes in the release 1.4 run alone, 87 in the release 1.7 run beside others).
- `make signoff-l2 RELEASE=1`: the two-lane derivative into `build/l2`, sign-off of both levels and the own checks (51 minutes in
  the release 1.5 run alone, 103 in the release 1.8 run beside others).
- `make signoff-eco2 RELEASE=1`: the 1050 MHz grade's change 2 (release 1.6), which rebuilds release 1.0 and change 1
  into `build/` and applies change 2 in `build/eco2` (88 minutes in the release 1.6 run alone); `make signoff RELEASE=1`:
  release 1.0 (about 50 minutes).
  `make signoff-eco1 RELEASE=1` is release 1.1's run and belongs to `v1.1`.
- `RECORD=1` instead of `RELEASE=1` renews `runs/signoff.csv`.
- `make signoff-settle` (and with `GRADE=1100` or `GRADE=l2`): sign-off's design, bench and gate-level checks on
  `settle_first_block` at the grade's changed top, which must be built; the three release scripts run it as their step
  `settle`.
- `make handoff-1100` and `make handoff` write the grade's and the 1050 MHz change's views with their read-back; no view is committed.
  `make handoff-l2` writes the derivative's, with both levels' routed DEF and a comparison with sign-off's recorded slacks,
  which fails at the top's setup on release 1.5 (listed above).

The project needs the installed `signoff` command, which alone signs off (only SIGNOFF PASS counts), and the tools that
`tools/README.rst` lists with their versions and steps.
