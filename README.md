# Lukuga-CPE

Lukuga-CPE is the LO-phase and residual-dispersion tracker of a coherent transponder DSP. It takes one phase-error phasor per subband
and polarization from the carrier recovery (128 subbands on each of two polarizations), fits a common phase, a linear phase slope and
a quadratic term (residual chromatic dispersion) every block, returns one 16-bit phase correction per subband to the derotators, and
sends slow dispersion updates to the CD compensator. Four identical hardened partitions (`cpe_part`, four lanes each) sit under a top
(`cpe_top`) that adds their partial sums, solves the fit, runs the fast phase loop and the slow dispersion loop, holds the AXI4-Lite
register file and carries the equalizer's 1,024-bit symbol bus through two register stages. It is built on ASAP7 with RVT and LVT
cells only, for 1.05 GHz at SS (0.63 V, 100 C), with 34 SRAM macros.

![Routed top level: four partitions along the north edge, the top strip with the bus band along the south edge](runs/top-route-3.png)

Both levels are signed off. `signoff run` gives SIGNOFF PASS for `cpe_part` and for `cpe_top`, every check in the functional and
scan shift modes at every corner, on the layouts that commit 221b7b8 builds. The project's own checks pass on the same layouts, and
`signoff/pending` is empty. What remains are the weaknesses listed below.

The RTL is frozen at commit 61703f1 (the last change to `rtl/`); the Specification, section RTL freeze, gives the outlines it closed at.

## Targets and results

Sign-off figures come from the whole runs `signoff run signoff/cpe_part.toml` (SIGNOFF PASS, layout and RTL of commit 80f3a8b) and
`signoff run signoff/cpe_top.toml` (SIGNOFF PASS, commit 28e4609, on that partition run), recorded in `runs/signoff.csv` and
`runs/signoff-1.rst`. Flat timing, the scan simulation and the census ran on the same layouts. Since then the testbench has
only gained the reset check's bad input, a plusarg that no sign-off run uses (d29c7db), and sign-off's bench check passes again on it. Slacks are at SS and FF with 5% OCV and
the 30/10 ps uncertainty on extracted wires. Every figure that involves an SRAM rests on its typical-only view, and power and IR drop
on the assumed 3 mW per SRAM, so those are estimates.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock `clk`, func mode | 0.952 ns at SS, hold at FF | partition +22.2 ps setup, +6.3 ps hold; top +44.5 ps setup, +7.1 ps hold | sign-off slack |
| Scan shift | 10 ns | partition +4,584 ps setup, +6.3 ps hold; top +4,211 ps setup, +7.1 ps hold | sign-off slack, shift mode |
| Flat timing across the hierarchy | met, the fast loop's evidence | +21.6 ps setup at SS, +7.5 ps hold at FF, 0 unconstrained endpoints (func); shift +4,201 ps and +7.5 ps | `make flat-timing` |
| AXI4-Lite clock `axi_clk` | 1.905 ns, divided from `clk`, within 20 ps of `clk` at the register file | met in the top's slack; the axi_clk tree is delayed by a buffer chain to clk's mean | sign-off slack, top-route-3 |
| Fast loop | at most 32 cycles | 31 cycles | testbench workload run, `bench_fast_loop_cycles` |
| Lane rate | re-estimation x lanes at most 64 | 16 x 4 = 64 | `bench_reestimate_cycles`, `bench_lanes` |
| SLVT instances | none at any level | 0 and 0 | `make census` on the routed levels |
| RVT share | at least 30% of cells at each level | partition 66.0%, top 73.7% | `make census` |
| Static IR drop | 3% per rail: 0.5% partition, 2.5% top | partition 0.38%, top 2.40%; sum 2.77% | sign-off ir, `make check-ir-sum` |
| Utilization | partitions 63%, top logic 60% | partition 63% placed, 65% routed; top logic placed at 60% density | part-place-5, `make check-floorplan` |
| Channels between partitions | at most 12 um | 6.23 um | `make check-floorplan` |
| Outline | 2:1, long edge east-west | 540 x 270 um die, partitions 127.98 x 175.77 um | sign-off size |
| Cells | about 65,000 per partition, 30,000 at the top | 50,467 and 23,050 synthesized; 56,110 and 43,371 placed after routing | sign-off size, census |
| Router and DRC | no violation | 0 router violations and 0 judged DRC markers at both levels | sign-off routing, drc |
| Clock trees | skew, slew and port skew limits | partition skew 13.9 ps, insertion 181 ps at SS; top skew 19.9 ps, insertion 363 ps at SS (balanced to the partitions), clock pin slew 31.1 ps at TT | sign-off clocks |
| Scan chains | 8 per partition, 41 at the top | 8 of 1,131; top 8 of 785 to 786 and 1 of 423 on axi_clk, 32 through the partitions | `make scan-sim` |
| Coverage, mutants | lines and branches 90% | partition 100%, 100%, 29 of 30 caught; top 100%, 99.6%, 30 of 30 caught | sign-off coverage, mutants |

## What is closed and what is open

Closed at this commit:
- Specification, interface, integration notes and design review table (`doc/`); the testbench guide (`tb/README.rst`).
- Bit- and cycle-accurate reference model with its unit tests and model-compared cases (`model/`, `tests/cases/`).
- RTL of both levels (`rtl/`), frozen, with `LANES = 4`.
- Both levels laid out at full size through scan, clock trees, routing, fill and GDS, the top merged with the partition's GDS
  (`flow/`, `tools/`).
- `signoff run signoff/cpe_part.toml`: SIGNOFF PASS, every check in both modes at every corner.
- `signoff run signoff/cpe_top.toml`: SIGNOFF PASS, every check in both modes at every corner, with `levels` on the partition's run.
- The project's own checks, each seen to fail on its bad input: flat timing (`make flat-timing`, `flat-timing-selftest`), the scan
  shift simulation at both levels (`make scan-sim`, `scan-sim-selftest`), the IR-drop sum (`make check-ir-sum`), the route check,
  the floorplan and scan check and the Vt census (`make check-route`, `check-floorplan`, `census`, `check-selftest`), and the
  four-state reset check, in which no control output is unknown after reset (`make reset-xcheck`, `reset-xcheck-selftest`, whose
  bad input leaves the core reset unknown).

Open (each stands in `signoff/pending` where it is a miss):
- Nothing. `signoff/pending` is empty.

Weaknesses found and not removed:
- Every SRAM figure rests on its typical-only view (derated 10% by sign-off and the flow), so timing, power and IR drop through the
  SRAMs are estimates. The fakeram has no layout: the GDS leaves it empty, and sign-off takes it as a black box with its LEF pins.
- Hold is thinnest at FF: +6.3 ps in the partition, +7.1 ps at the top and +7.5 ps flat (a scan path between pass-through
  registers). The port budgets count from the mean register arrival, which flat timing takes over the partitions' registers too,
  so flat and per-level hold differ at the ports.
- The global router leaves 15 tracks of overflow at the top, one or two an edge inside the pass-through blocks, with a reserve of 5%
  in the bus band; detailed routing clears it with no violation.
- The testbench checks only the consequences of a write acting in `clk` just before a core reset, not the write itself. A handshake
  at the very edge that first samples `s_axi_aresetn` low is left unspecified and untested.
- Three partition mutants change no output for any input (`tb/README.rst` gives the argument and the assertion for each); two stay
  in sign-off's survivor count. One top branch (the saturation of `blocks_since_handshake`) needs about a million cycles and stays
  uncovered.
- The scan simulation takes its chain lengths from the netlist it simulates and pulses both clocks together, so only its trace shows
  that chain 40 is on `axi_clk`; it checks no timing.

## Running it

The test command is

    make ci

which runs `scripts/ci.sh`: the model's unit tests; sign-off's function checks (lock, design, bench, coverage, mutants) at both
levels; the layout flow at full size through detailed routing, fill and GDS at both levels; sign-off's layout checks on each routed
level (constraints that match nothing, unconstrained endpoints, slack, clocks, slew and load, placement, macros, the grid, opens and
router violations), failing on any miss that `signoff/pending` does not list; the route check, the Vt census and the floorplan and
scan check; the scan shift simulation and flat timing with their bad inputs; the four-state reset check; sign-off's early checks on
both placed levels; and the equivalence of both levels' final netlists with the RTL. It prints one line a step and ends with
`N passed, N failed`; a fresh clone with an empty HOME passed every step in 50 minutes on 8 threads at commit 132e5bc. CI leaves out the whole sign-off runs (about 15 minutes for the partition and 33 for the top on 8
cores), the IR-drop sum, which needs them, and the DRC and LVS checks.

Whole sign-off, in this order, one run at a time:

    signoff run signoff/cpe_part.toml --record
    signoff run signoff/cpe_top.toml --record
    make check-ir-sum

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
