#!/usr/bin/env python3
# Model-compared test cases

import argparse
import os
import sys

import numpy as np

import cpe_model as cm
import latency
from stimulus import CaseBuilder, Scenario, EDGE_F, EDGE_F2

DRAIN_CYCLES = 48
STABLE_CYCLES = 200
EVENT_MARGIN = 8
WRITE_SPACING = 8
EDGE_TOLERANCE_LSB = 20
AVERAGE_BLOCKS = 64


def slope_lsb(units):
    return units * EDGE_F / (1 << 14)


def curvature_lsb(units):
    return units * EDGE_F2 / (1 << 20)


RACING_EVENTS = {
    cm.BLOCK_COUNT: {"block"},
    cm.FRAME_COUNT: {"frame", "mismatch"},
    cm.SAT_COUNT: {"sat"},
    cm.CD_UPDATES: {"cd_update"},
}
STATUS_EVENTS = [{"frame"}, {"mismatch"}, {"sat"}, {"sat"}, {"sat"}, {"cd_sat"}]


def even(cycle):
    return cycle + (cycle & 1)


def wrapped_lsb(value):
    return (value + 32768.0) % 65536.0 - 32768.0


class Case:
    def __init__(self, name, description, scenario, seed):
        self.name = name
        self.description = description
        self.scenario = scenario
        self.builder = CaseBuilder(scenario, seed=seed)
        self.ready = None
        self.checks = []
        self.notes = []

    def check(self, label, passed, detail):
        self.checks.append((label, bool(passed), detail))

    def run(self):
        builder = self.builder
        builder.idle(DRAIN_CYCLES)
        self.model = cm.Model(writes=builder.writes, ready=self.ready)
        self.corrections = self.model.run(builder.lines)
        self.final = self.model.final_reads()

        # Hold the registers still after the last line. The bench reads them at its own pace.
        self.model.idle(STABLE_CYCLES)
        self.check("registers stable after the last cycle", self.model.final_reads() == self.final,
                   f"{STABLE_CYCLES} idle cycles")

        # Space the AXI writes so that every one completes before the next is due
        cycles = sorted(cycle for cycle, _, _ in builder.writes if cycle)
        gaps = [later - earlier for earlier, later in zip(cycles, cycles[1:])]
        self.check("AXI writes at least 8 cycles apart", min(gaps, default=WRITE_SPACING) >= WRITE_SPACING,
                   f"closest {min(gaps, default=None)}")

        # Keep clear writes away from the events they race, so that no result hangs on an event's exact edge.
        closest = None
        for cycle, address, data in builder.writes:
            kinds = RACING_EVENTS.get(address, set())
            if address == cm.STATUS:
                kinds = set().union(*(STATUS_EVENTS[bit] for bit in range(6) if (data >> bit) & 1))
            if not cycle or not kinds:
                continue
            action = cycle + latency.CLK_WRITE_LAG
            for edge, logged in self.model.event_log:
                if kinds & set(logged):
                    distance = abs(edge - action)
                    closest = distance if closest is None else min(closest, distance)
        if closest is not None:
            self.check("clear writes clear of the events they race", closest >= EVENT_MARGIN, f"closest event {closest} edges away")

    def block_of_update(self, update):
        combine_edge = update["edge"] - (latency.UPDATE_EDGE - latency.COMBINE_EDGE)
        for index, record in enumerate(self.model.blocks):
            if record["edge"] == combine_edge:
                return index
        return None

    def tracking(self, first_block=0):
        worst_slope = 0.0
        worst_curvature = 0.0
        for record in self.model.blocks[first_block:]:
            if "slope" not in record:
                continue
            for pol in range(2):
                worst_slope = max(worst_slope, abs(slope_lsb(record["slope"][pol] - self.scenario.slope_units())))
                worst_curvature = max(worst_curvature, abs(curvature_lsb(record["curvature"][pol] - self.scenario.curvature_units())))
        return worst_slope, worst_curvature

    # Compare the last blocks with the injected terms
    def final_coefficients(self, tolerance=EDGE_TOLERANCE_LSB, window=AVERAGE_BLOCKS):
        top = self.model.top
        scenario = self.scenario
        records = [record for record in self.model.blocks if "slope" in record][-window:]
        for pol, name in enumerate("XY"):
            phase_error = wrapped_lsb(top.phi[pol] / 256.0 - (scenario.common + scenario.pol_phase[pol]))
            self.notes.append(f"pol {name}: B {top.slope[pol]} (injected {scenario.slope_units():.0f}), "
                              f"C {top.curvature[pol]} (injected {scenario.curvature_units():.0f}), "
                              f"Phi against the last phase {phase_error:+.1f} LSB, nu {top.nu[pol] / 256.0:.1f} LSB/block")
            slope_error = np.mean([slope_lsb(record["slope"][pol] - scenario.slope_units()) for record in records])
            curvature_error = np.mean([curvature_lsb(record["curvature"][pol] - scenario.curvature_units()) for record in records])
            self.check(f"B and C of pol {name} over the last {len(records)} blocks within {tolerance} LSB at the band edge",
                       abs(slope_error) <= tolerance and abs(curvature_error) <= tolerance,
                       f"B {slope_error:+.1f}, C {curvature_error:+.1f} LSB")

    def summary(self):
        model = self.model
        lines = [f"case {self.name}: {len(self.builder.lines)} cycles, {len(model.blocks)} blocks combined, "
                 f"{len(model.updates)} dispersion updates"]
        for update in model.updates:
            lines.append(f"  update after edge {update['edge']}: mean {update['mean']} step {update['step']}"
                         f" (injected C {self.scenario.curvature_units():.0f}), handshake at {update.get('handshake')}")
        lines.extend("  " + note for note in self.notes)
        for label, passed, detail in self.checks:
            lines.append(f"  {'pass' if passed else 'FAIL'}  {label}: {detail}")
        return "\n".join(lines)

    def passed(self):
        return all(passed for _, passed, _ in self.checks)

    # Write the case files
    def write(self, folder):
        model = self.model
        lanes = model.lanes
        prefix = os.path.join(folder, self.name)
        with open(prefix + ".regs.hex", "w") as handle:
            for cycle, address, data in sorted(self.builder.writes, key=lambda write: write[0]):
                handle.write(f"{cycle:08x}0{address:03x}{data:08x}\n")
            handle.write("F" * 20 + "\n")
        with open(prefix + ".stim.hex", "w") as handle:
            for valid, sob, data in self.builder.lines:
                words = [f"{valid:x}{sob:x}"]
                for part in reversed(range(4)):
                    for lane in reversed(range(lanes)):
                        in_phase, quadrature = data[part][lane]
                        words.append(f"{in_phase & 0xFFFF:04x}{quadrature & 0xFFFF:04x}")
                handle.write("".join(words) + "\n")
        with open(prefix + ".corr.hex", "w") as handle:
            for line in self.corrections:
                handle.write("".join(f"{line[part][lane]:04x}" for part in reversed(range(4)) for lane in reversed(range(lanes))) + "\n")
        with open(prefix + ".cd.hex", "w") as handle:
            for update in model.updates:
                handle.write(f"{update['edge']:08x}{update['data']:016x}\n")
            handle.write("F" * 24 + "\n")
        with open(prefix + ".final.hex", "w") as handle:
            for address, data in self.final:
                handle.write(f"0{address:03x}{data:08x}\n")
            handle.write("F" * 12 + "\n")
        ready_path = prefix + ".ready.hex"
        if self.ready is not None:
            with open(ready_path, "w") as handle:
                handle.write("".join(f"{bit}\n" for bit in self.ready))
        elif os.path.exists(ready_path):
            os.remove(ready_path)
        fast_loop = sorted(model.fast_loop_cycles())
        with open(prefix + ".meta.hex", "w") as handle:
            handle.write(f"{lanes:02x}{len(self.builder.lines):08x}\n")
            handle.write(f"{int(self.ready is not None):010x}\n")
            handle.write(f"{len(model.updates):010x}\n")
            handle.write(f"{(fast_loop[0] if fast_loop else 0):010x}\n")
            handle.write(f"{len(self.builder.writes):010x}\n")


def setting_writes(case, **values):
    addresses = {"cd_settle": cm.CD_SETTLE, "cd_interval": cm.CD_INTERVAL, "offset_settle": cm.OFFSET_SETTLE,
                 "gains": cm.GAINS, "ctrl": cm.CTRL, "cd_step_limit": cm.CD_STEP_LIMIT}
    for name, value in values.items():
        case.builder.write(0, addresses[name], value)


# Run at full rate until the slow loop sends
def workload():
    scenario = Scenario(11, phase_noise=60, frequency=150, slope=8, curvature=3000, offset_rms=400, noise=600,
                        pol_phase=(0, 2000))
    case = Case("workload", "sustained full rate with phase noise, frequency offset and dispersion", scenario, 11)
    setting_writes(case, cd_settle=40, cd_interval=16, offset_settle=32)
    case.builder.blocks_run(600)
    case.run()
    model = case.model
    case.final_coefficients()
    phasors = sum(part.stats["complete"] for part in model.partitions) * 64
    cycles = len(case.builder.lines) - DRAIN_CYCLES
    case.notes.append(f"throughput: {phasors} phasors in {cycles} cycles, {phasors / cycles:.2f} a cycle "
                      f"({phasors / cycles / (4 * model.lanes):.3f} a lane a cycle)")
    case.notes.append(f"fast loop {sorted(model.fast_loop_cycles())} cycles, re-estimation every {model.reestimate_cycles()} cycles")
    case.check("fast loop at most 32 cycles", max(model.fast_loop_cycles()) <= 32, f"{sorted(model.fast_loop_cycles())}")
    case.check("re-estimation interval 64/LANES", model.reestimate_cycles() == 64 // model.lanes, f"{model.reestimate_cycles()}")
    case.check("one phasor per lane per cycle", phasors == cycles * 4 * model.lanes, f"{phasors} of {cycles * 4 * model.lanes}")
    case.check("a dispersion update is sent", len(model.updates) >= 1, f"{len(model.updates)}")
    return case


# Inject 10,000 LSB of quadratic phase at the band edge
DISPERSION_TOLERANCE = 0.01
OFFSET_QUADRATIC_LSB = 100
DISPERSION_STEP_LIMIT = 0x10000


def dispersion():
    scenario = Scenario(21, phase_noise=30, frequency=20, slope=3, curvature=10000, offset_rms=300, noise=400,
                        pol_phase=(0, -1500))
    case = Case("dispersion", "static residual dispersion, update held by the receiver", scenario, 21)
    # Start the offset history at once and slow the C loop, so that o(s) sees a long curvature transient
    settle = 300
    setting_writes(case, cd_settle=settle, cd_interval=16, offset_settle=0, gains=0x06362,
                   cd_step_limit=DISPERSION_STEP_LIMIT)
    builder = case.builder
    builder.blocks_run(settle + 504)
    hold_start = builder.cycle
    builder.blocks_run(48)
    hold_end = builder.cycle
    builder.blocks_run(4)

    # Clear CD_UPDATES after the handshake
    builder.write(even(builder.cycle), cm.CD_UPDATES, 0)
    builder.blocks_run(4)

    # Hold ready low around the expected update
    pattern = np.random.default_rng(22).integers(0, 2, hold_start).tolist()
    case.ready = pattern + [0] * (hold_end - hold_start) + [1] * (builder.cycle + DRAIN_CYCLES - hold_end)
    case.run()
    model = case.model
    case.final_coefficients()

    injected = scenario.curvature_units()
    case.check("exactly one update, held until ready", len(model.updates) == 1 and model.updates[0].get("handshake") == hold_end,
               f"{[(update['edge'], update.get('handshake')) for update in model.updates]}, ready rises at {hold_end}")
    if model.updates:
        error = model.updates[0]["mean"] / injected - 1.0
        case.check(f"dispersion sent within {DISPERSION_TOLERANCE:.0%} of the injected value", abs(error) <= DISPERSION_TOLERANCE,
                   f"{error:+.3%}")
        case.check("step clamped to +CD_STEP_LIMIT", model.updates[0]["step"] == DISPERSION_STEP_LIMIT,
                   f"step {model.updates[0]['step']}")
    final = dict(case.final)
    case.check("CD_SAT set and CD_UPDATES cleared", (final[cm.STATUS] >> cm.FLAG_CD_SAT) & 1 and final[cm.CD_UPDATES] == 0,
               f"STATUS 0x{final[cm.STATUS]:x}, CD_UPDATES {final[cm.CD_UPDATES]}")

    # Fit the quadratic part left in o(s)
    offsets = np.array(model.offsets(), dtype=float)
    f = np.array([2 * k - 127 for k in range(128)], dtype=float)
    basis = np.stack([np.ones(128), f, f * f], axis=1)
    for pol, name in enumerate("XY"):
        fit = np.linalg.lstsq(basis, offsets[pol], rcond=None)[0]
        quadratic = fit[2] * EDGE_F2
        residual = np.sqrt(np.mean((offsets[pol] - scenario.offsets[pol]) ** 2))
        case.check(f"o(s) of pol {name} holds no quadratic part", abs(quadratic) <= OFFSET_QUADRATIC_LSB,
                   f"{quadratic:+.1f} LSB at the band edge, o(s) against injected offsets {residual:.1f} LSB rms")
    case.check("offset windows full", all(part.window_full() for part in model.partitions), "")
    return case


# Hold a frequency offset with gaps at every block phase
GAP_TOLERANCE_LSB = 25
LOCK_BLOCKS = 80


def freq_gaps():
    scenario = Scenario(31, phase_noise=10, frequency=1000, slope=5, curvature=2000, offset_rms=0, noise=100,
                        pol_phase=(0, -3000))
    case = Case("freq_gaps", "1,000 LSB/block frequency offset, valid gaps at every block phase", scenario, 31)
    builder = case.builder
    builder.blocks_run(LOCK_BLOCKS)
    for round_index in range(3):
        for position in range(builder.block_cycles):
            length = 1 + (7 * position + 5 * round_index) % 23
            builder.block(gaps={position: length})
    builder.blocks_run(4)
    for position in range(1, builder.block_cycles, 2):
        builder.block(gaps={position: 2, (position + 5) % builder.block_cycles: 1})
    builder.blocks_run(6)
    case.run()
    case.final_coefficients()
    worst_slope, worst_curvature = case.tracking(LOCK_BLOCKS)
    case.check(f"B and C within {GAP_TOLERANCE_LSB} LSB at the band edge on every block after lock",
               worst_slope <= GAP_TOLERANCE_LSB and worst_curvature <= GAP_TOLERANCE_LSB,
               f"worst B {worst_slope:.1f}, worst C {worst_curvature:.1f} LSB")
    nu_error = max(abs(nu / 256.0 - scenario.frequency) for nu in case.model.top.nu)
    case.check("nu holds the frequency offset", nu_error <= 20, f"{nu_error:.1f} LSB/block off")
    return case


# Fill and wrap the offset windows
FULL_SCALE = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)]
AXIS_SCALE = [(-32768, 0), (0, -32768), (32767, 0), (0, 32767)]
HISTORY_CASE_BLOCKS = 180
SLIP_BLOCKS = (136, 142)
SLIP_LSB = 0x7400
SLIP_OFFSET_LSB = (100, 3000)


def slip_pairs(case, pol):
    # Pick in every lane one stream with a negative offset and one with a positive offset
    builder = case.builder
    half = builder.block_cycles // 2
    pairs = []
    for part in range(4):
        for lane in range(builder.lanes):
            chosen = {}
            for cycle in range(pol * half, (pol + 1) * half):
                subband = 32 * part + (cycle * builder.lanes + lane) % 32
                offset = case.scenario.offsets[pol, subband]
                low, high = SLIP_OFFSET_LSB
                if low <= abs(offset) <= high:
                    chosen.setdefault(offset > 0, cycle)
            assert len(chosen) == 2, f"no stream pair for slips in partition {part} lane {lane}"
            pairs.append((part, lane, chosen[False], chosen[True]))
    return pairs


def history():
    scenario = Scenario(41, phase_noise=40, frequency=50, slope=4, curvature=1500, offset_rms=1500, noise=500,
                        pol_phase=(0, 800))
    case = Case("history", "offsets enabled until the lane windows fill and wrap", scenario, 41)
    setting_writes(case, offset_settle=4)
    builder = case.builder
    builder.blocks_run(1)

    # Drive full-scale phasors into every lane while the history is held
    for corners in (FULL_SCALE, AXIS_SCALE):
        fixed = {(part, index, lane): corners[(index + lane) % 4]
                 for part in range(4) for lane in range(builder.lanes) for index in range(4)}
        builder.block(fixed=fixed)

    # Turn phasors near half a turn against offsets of both signs once the windows are full
    for pol, first in enumerate(SLIP_BLOCKS):
        builder.blocks_run(first - len(builder.blocks))
        pairs = slip_pairs(case, pol)
        builder.block(slips={key: turn for part, lane, negative, positive in pairs
                             for key, turn in (((part, negative, lane), SLIP_LSB), ((part, positive, lane), -SLIP_LSB))})
        builder.block(slips={key: turn for part, lane, negative, positive in pairs
                             for key, turn in (((part, negative, lane), -SLIP_LSB), ((part, positive, lane), SLIP_LSB))})
    builder.blocks_run(HISTORY_CASE_BLOCKS - len(builder.blocks))
    case.run()
    model = case.model
    case.final_coefficients()
    slots = min(part.stats["slots"] for part in model.partitions)
    case.check("windows filled and wrapped", slots > 128 and all(part.window_full() for part in model.partitions),
               f"{slots} slots written")
    offsets = np.array(model.offsets(), dtype=float)
    residual = np.sqrt(np.mean((offsets - scenario.offsets) ** 2))
    case.check("o(s) follows the injected offsets", residual < 100, f"{residual:.1f} LSB rms of {np.std(scenario.offsets):.0f}")

    # Check that every lane takes the largest |I| + |Q|
    largest = [[0] * builder.lanes for _ in range(4)]
    for valid, _, data in builder.lines:
        for part in range(4):
            for lane in range(builder.lanes):
                if (valid >> part) & 1:
                    in_phase, quadrature = data[part][lane]
                    largest[part][lane] = max(largest[part][lane], abs(in_phase) + abs(quadrature))
    case.check("every lane takes |I| + |Q| = 65536", all(value == 65536 for row in largest for value in row), f"{largest}")

    # Check both slip directions against offsets of both signs in every lane
    kinds = set()
    for part in model.partitions:
        for turn in part.half_turns:
            kinds.add((part.part_id, turn["lane"], turn["residual"] > 0, turn["offset"] > 0))
    expected = {(part, lane, up, positive) for part in range(4) for lane in range(builder.lanes)
                for up in (False, True) for positive in (False, True)}
    case.check("slips past 135 degrees against offsets of both signs in every lane", expected <= kinds,
               f"{len(kinds & expected)} of {len(expected)} lane, direction and offset sign combinations")
    closest = min(abs(turn["residual"]) for part in model.partitions for turn in part.half_turns)
    farthest = max(abs(turn["residual"]) for part in model.partitions for turn in part.half_turns)
    case.notes.append(f"slip residuals {closest} to {farthest} LSB from the prediction")
    return case


# Break the framing
def framing():
    scenario = Scenario(51, phase_noise=30, frequency=60, slope=4, curvature=2000, offset_rms=1000, noise=400,
                        pol_phase=(0, 500))
    case = Case("framing", "short blocks, stray phasors and disagreeing slices", scenario, 51)
    setting_writes(case, offset_settle=2)
    builder = case.builder
    events = 0

    # Send a stray phasor after reset and a sob without valid
    builder.idle(2)
    builder.stray()
    events += 1
    builder.idle(3)
    builder.idle(1, sob=0xF)
    builder.idle(3)
    builder.blocks_run(8)

    # Cut a block inside group 2 while the windows fill
    builder.block(cut=9)
    events += 1
    builder.blocks_run(4)

    # Send stray phasors after a complete block
    builder.stray()
    events += 1
    builder.idle(4)
    builder.stray(mask=0x2)
    events += 1
    builder.blocks_run(4)

    # Drop one phasor of partition 2
    builder.block(drop={2: 7})
    events += 2
    builder.blocks_run(4)

    # Give partition 1 an extra sob
    builder.block(extra_sob={1: 6})
    events += 3
    builder.blocks_run(4)

    # Cut after one phasor and at a group boundary
    builder.block(cut=1)
    events += 1
    builder.blocks_run(3)
    builder.block(cut=8)
    events += 1
    builder.blocks_run(12)

    # Clear the frame flag and count between events
    clear_cycle = even(builder.cycle + 8)
    builder.write(clear_cycle, cm.STATUS, 1 << cm.FLAG_FRAME)
    builder.write(clear_cycle + 8, cm.FRAME_COUNT, 0)
    builder.blocks_run(110)

    # Cut inside a group with full windows, then drop partition 0's last phasor
    builder.block(cut=6)
    late_events = 1
    builder.blocks_run(4)
    builder.block(drop={0: builder.block_cycles - 1})
    late_events += 2
    builder.blocks_run(6)
    case.run()
    model = case.model
    case.final_coefficients()

    final = dict(case.final)
    status = final[cm.STATUS]
    case.check("frame count after the clear", final[cm.FRAME_COUNT] == late_events,
               f"{final[cm.FRAME_COUNT]}, expected {late_events} ({events} before the clear)")
    case.check("FRAME and MISMATCH set", status & 3 == 3, f"STATUS 0x{status:x}")
    shorts = [part.stats["short"] for part in model.partitions]
    strays = [part.stats["stray"] for part in model.partitions]
    case.check("short blocks per partition", shorts == [5, 6, 5, 4], f"{shorts}")
    case.check("stray phasors per partition", strays == [2, 3, 2, 2], f"{strays}")
    mismatches = sum(1 for _, kinds in model.event_log if "mismatch" in kinds)
    case.check("mismatched blocks", mismatches == 3, f"{mismatches}")
    case.check("offset windows full", all(part.window_full() for part in model.partitions), "")
    return case


# Freeze and release with the slow loop enabled
FREEZE_START = 150
FREEZE_BLOCKS = 24
FREEZE_STEP_LIMIT = 0x1000


def freeze():
    scenario = Scenario(61, phase_noise=20, frequency=40, slope=4, curvature=-2500, offset_rms=800, noise=400,
                        pol_phase=(0, -700))
    case = Case("freeze", "fast loop frozen and released with the slow loop enabled", scenario, 61)
    settle = 8
    offset_settle = 4
    setting_writes(case, offset_settle=offset_settle, cd_settle=settle, cd_interval=16, cd_step_limit=FREEZE_STEP_LIMIT)
    builder = case.builder
    builder.blocks_run(FREEZE_START)
    builder.write(even(builder.cycle + 6), cm.CTRL, 0xF)
    builder.blocks_run(FREEZE_BLOCKS)
    builder.write(even(builder.cycle + 10), cm.CTRL, 0x7)
    builder.blocks_run(settle + 512 + 8)
    case.run()
    model = case.model
    case.final_coefficients()

    records = model.blocks
    frozen = [index for index, record in enumerate(records) if not record["running"]]
    release = frozen[-1] + 1 if frozen else None
    case.notes.append(f"frozen blocks {frozen[0] if frozen else None}..{frozen[-1] if frozen else None}, running again from block {release}")
    updates = [case.block_of_update(update) for update in model.updates]
    expected = release + settle + 512 - 1 if release is not None else None
    case.check("no update before settle and a full window after the release", updates == [expected],
               f"update at block {updates}, expected {expected}")
    case.check("window empty while frozen", all(records[index]["fill"] == 0 for index in frozen), "")
    case.check("step clamped to -CD_STEP_LIMIT", [update["step"] for update in model.updates] == [-FREEZE_STEP_LIMIT],
               f"{[(update['mean'], update['step']) for update in model.updates]}")
    held = [index for index in range(release, len(records)) if records[index]["hist_hold"]] if release is not None else []
    case.check("offset history held while frozen and OFFSET_SETTLE blocks after",
               all(records[index]["hist_hold"] for index in frozen) and held == list(range(release, release + offset_settle)),
               f"held after release: {held}")
    slots = [part.stats["slots"] for part in model.partitions]
    unheld = sum(1 for record in records if not record["hist_hold"])
    case.notes.append(f"slots written per partition {slots}, blocks broadcast without hist_hold {unheld}")
    return case


# Write gains and limits in mid-block
def settings_mid_block():
    scenario = Scenario(71, phase_noise=30, frequency=80, slope=4, curvature=2000, offset_rms=700, noise=400,
                        pol_phase=(0, 1200))
    case = Case("settings_mid_block", "gain, limit and enable writes in mid-block", scenario, 71)
    setting_writes(case, offset_settle=0)
    builder = case.builder
    builder.blocks_run(40)

    # Write around the shadow edge of a block whose E18 is even
    gains = [0x03363, 0x03462, 0x02362, 0x03362]
    shadow_checks = []
    for offset, value in zip((-2, 0, 2, 0), gains):
        if builder.cycle % 2 == 0:
            builder.idle(1)
        last = builder.block()
        builder.write(last + latency.PAIR_EDGE + offset, cm.GAINS, value)
        shadow_checks.append((last, offset, value))
        builder.blocks_run(5)

    # Clamp B for a few blocks
    last = builder.block()
    builder.write(even(last + 9), cm.B_LIMIT, 50000)
    builder.blocks_run(6)
    last = builder.block()
    builder.write(even(last + 9), cm.B_LIMIT, 0x7FFFFF)
    builder.blocks_run(4)

    # Clear B_SAT after the clamping
    last = builder.block()
    builder.write(even(last + 10), cm.STATUS, 1 << cm.FLAG_B_SAT)
    builder.blocks_run(3)

    # Clamp nu and C briefly
    last = builder.block()
    builder.write(even(last + 5), cm.NU_LIMIT, 4000)
    builder.write(even(last + 13), cm.C_LIMIT, 60000)
    builder.blocks_run(4)
    last = builder.block()
    builder.write(even(last + 7), cm.NU_LIMIT, 0x7FFFFF)
    builder.write(even(last + 15), cm.C_LIMIT, 0x7FFFFF)
    builder.blocks_run(20)

    # Turn the fast loop off for three blocks and on again
    last = builder.block()
    builder.write(even(last + 5), cm.CTRL, 0x6)
    builder.blocks_run(3)
    last = builder.block()
    builder.write(even(last + 5), cm.CTRL, 0x7)
    builder.blocks_run(100)

    # Turn the offsets off and on with full windows
    if builder.cycle % 2 == 0:
        builder.idle(1)
    last = builder.block()
    builder.write(last + latency.PAIR_EDGE, cm.CTRL, 0x3)
    builder.blocks_run(4)
    last = builder.block()
    builder.write(even(last + 7), cm.CTRL, 0x7)
    builder.blocks_run(6)
    case.run()
    model = case.model
    case.final_coefficients()

    # Check which block takes each write
    by_last = {record["last_edge"]: index for index, record in enumerate(model.blocks)}
    for last, offset, value in shadow_checks:
        index = by_last[last]
        taken = [model.blocks[position]["settings"].gains == value for position in (index - 1, index, index + 1)]
        expected = [False, offset <= 0, True]
        case.check(f"GAINS write at E18{offset:+d} taken from the right block", taken == expected, f"{taken}")
    final = dict(case.final)
    case.check("B_SAT cleared, NU_SAT and C_SAT set", final[cm.STATUS] & 0x1C == 0x14, f"STATUS 0x{final[cm.STATUS]:x}")
    case.check("blocks with a clamp counted", final[cm.SAT_COUNT] >= 7, f"SAT_COUNT {final[cm.SAT_COUNT]}")
    case.check("offset windows full", all(part.window_full() for part in model.partitions), "")
    stopped = [index for index, record in enumerate(model.blocks) if not record["settings"].fast_en]
    case.check("loop state zero while FAST_EN is 0",
               len(stopped) == 4 and all(model.blocks[index]["phi"] == (0, 0) and model.blocks[index]["slope"] == (0, 0)
                                         and model.blocks[index]["curvature"] == (0, 0) and model.blocks[index]["nu"] == (0, 0)
                                         for index in stopped),
               f"blocks {stopped}")
    return case


CASES = {
    "workload": workload,
    "dispersion": dispersion,
    "freq_gaps": freq_gaps,
    "history": history,
    "framing": framing,
    "freeze": freeze,
    "settings_mid_block": settings_mid_block,
}


def main():
    parser = argparse.ArgumentParser(description="Generate the model-compared test cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    failed = []
    for name in arguments.names:
        print(f"running {name}", flush=True)
        case = CASES[name]()
        case.write(arguments.out)
        print(case.summary(), flush=True)
        if not case.passed():
            failed.append(name)
    total = sum(os.path.getsize(os.path.join(arguments.out, entry)) for entry in os.listdir(arguments.out) if entry.endswith(".hex"))
    print(f"case files: {total / 1e6:.2f} MB")
    if failed:
        print("FAILED: " + " ".join(failed))
        return 1
    print("all case checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
