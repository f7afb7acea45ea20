# Lukuga-CPE

Lukuga-CPE is the LO-phase and residual-dispersion tracker of a coherent transponder DSP. It takes one phase-error phasor per subband
and polarization from the carrier recovery (128 subbands on each of two polarizations), fits a common phase, a linear phase slope and
a quadratic term (residual chromatic dispersion) every block, returns one 16-bit phase correction per subband to the derotators, and
sends slow dispersion updates to the CD compensator. Four identical hardened partitions (`cpe_part`, four lanes each) sit under a top
(`cpe_top`) that adds their partial sums, solves the fit, runs the fast phase loop and the slow dispersion loop, holds the AXI4-Lite
register file and carries the equalizer's 1,024-bit symbol bus through two register stages. It is built on ASAP7 with RVT and LVT
cells only, for 1.05 GHz at SS (0.63 V, 100 C), with 34 SRAM macros.

![Placed top level: four partitions along the north edge, the top strip along the south edge](runs/top-place-6.png)

The design is **not signed off**. Both levels are placed at full size and meet timing with ideal clocks, and the partition is routed
with its clock tree and GDS (run part-route-2). The top's clock tree and routing and the whole sign-off runs are still to come.
`signoff/pending` lists every open check.

## Targets and results

Layout figures come from commit ba9cd8d for the partition (run part-place-5) and c4cba28 for the top (run top-place-6, on the same RTL),
and the testbench figures from the sign-off command's function checks at c4cba28. Layout slacks are at SS with 5% OCV and the 30/10 ps uncertainty, ideal clocks, before routing, and rest on the
typical-only SRAM view, so they are estimates.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock `clk` | 0.952 ns at SS | partition +12.0 ps, top +47.0 ps worst setup slack, placed | part-place-5, top-place-6 |
| AXI4-Lite clock `axi_clk` | 1.904 ns, divided from `clk` | met with the top (AXI ready outputs registered) | top-place-6 |
| Fast loop | at most 32 cycles | 31 cycles | testbench workload run, `bench_fast_loop_cycles` |
| Lane rate | re-estimation x lanes at most 64 | 16 x 4 = 64 | testbench, `bench_reestimate_cycles`, `bench_lanes` |
| Lanes per partition | 2 to 4 | 4 | `cpe_pkg` |
| SLVT instances | none at any level | 0 and 0 | `make census` on the placed levels |
| RVT share | at least 30% of cells at each level | partition 62.5%, top 82.7% | `make census`, before clock tree and hold repair |
| Partition utilization | 63% at start | 63% placed, 127.98 x 175.77 um | part-place-5 |
| Channels between partitions | at most 12 um | 6.23 um | `make check-floorplan` |
| Outline | 2:1, long edge east-west | 540 x 270 um die | top-place-6 |
| Cells | about 65,000 per partition, 30,000 at the top | 50,475 and 23,056 synthesized | part-place-5, top-place-6 |
| Partition after routing | setup and hold met at every corner, no router violation | +22.2 ps setup at SS, +6.3 ps hold at FF, 0 violations, clock skew 13.9 ps, clock pin slew 31.6 ps at TT (sign-off's slack, electrical, clocks, routing and antenna checks) | part-route-2 |
| Global route at the top | no overflow | 139 tracks over (829 before the bus-band blockage) | top-place-6 (open) |
| Static IR drop | 0.5% partition, 2.5% top | not run | open |
| Flat timing across the hierarchy | meets, fast-loop evidence | not run | open |

## What is closed and what is open

Closed at this commit:
- Specification, interface, integration notes and design review table (`doc/`).
- Bit- and cycle-accurate reference model with its unit tests and seven model-compared cases (`model/`, `tests/cases/`).
- RTL of both levels (`rtl/`), with `LANES = 4`, the accepted value nearest the cell estimates (LANES = 2 gives 27,278 cells per
  partition).
- Self-checking testbench with eleven runs (`tb/`): `signoff run --only lock,design,bench,coverage,mutants` passes at the top, and
  `lock,design,bench` at the partition.
- Constraints by level and mode (`constraints/`), the SLVT-stripping kit setup (`scripts/setup_kit.sh`), synthesis, floorplan, power
  grid, scan swap and stitching, placement and threshold-voltage recovery at both levels (`flow/`, `tools/`).
- `signoff run --early` passes on both placed levels; the floorplan and scan check and the Vt census pass on both.

Open (each stands in `signoff/pending`):
- The top's clock tree, routing and GDS; the top's use of the partition's routed views; the whole sign-off run at each level
  (the partition's layout checks passed in part-route-2, its power, IR drop, gate-level simulation and equivalence checks were not run).
- Global-route overflow at the top: 139 tracks at placement, 188 after its clock tree and repair (top-route-1), all on horizontal
  layers. The router also finds no access to the two top SRAMs' pins, which the R270 orientation puts on M5 tracks.
- The project's own flat timing and IR-drop sum. The scan shift simulation (`make scan-sim`) passes the partition's 8 chains of 1,131
  flops on its routed netlist, but is not yet seen to fail on a bad netlist, and the top's own 9 chains are not simulated.

## Running it

The test command is

    make ci

which runs `scripts/ci.sh`: the model's unit tests, the sign-off command's function checks (lock, design, bench, coverage, mutants),
the layout flow at full size as far as each level goes (the partition through routing and GDS, the top through placement), the
routed partition's router violations, antennas and slack, the Vt census, the floorplan and scan check and its own bad-input test,
the sign-off command's early checks on both placed levels, and the equivalence of the last netlist with the RTL. It prints one line a
step and ends with `N passed, N failed`.

Other targets: `make sim` (every testbench run in Verilator), `make sim-4state` and `make reset-xcheck` (four-state simulation),
`make cases` (regenerate the model's case files), `make place-part`, `make place-top`, `make views-part`, `make image-part`,
`make image-top`.

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), Verilator, Python 3.11 with
NumPy and pytest, OpenROAD for pictures, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
which also says which tool runs each step. `build/` holds every result and is never committed; every result rebuilds from the
committed files.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `cpe_pkg.sv` holds `LANES` |
| `tb/` | the top-level testbench and the simulation models of the SRAM and the clock gate |
| `model/` | the reference model, its unit tests and the case generator |
| `tests/cases/` | generated case files (from `model/`) and the layout checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level and stage |
| `scripts/` | kit setup, Vt census, floorplan check, CI |
| `tools/` | tool-specific make includes, the synthesis script, tool versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the sign-off command's design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
