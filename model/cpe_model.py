# Cycle model of the tracker

from collections import defaultdict

import arith
import latency
from arith import PHASE_MOD, COEF_MOD

PARTITIONS = 4
STREAMS = 64
HISTORY_BLOCKS = 128
WINDOW_ENTRIES = 512
BAND_STREAMS = 32

# Residuals this far from the prediction (135 degrees) are logged, so that cases can show where unwrapping turns
HALF_TURN_NEAR = 0x6000

# Register addresses
CTRL = 0x000
GAINS = 0x004
NU_LIMIT = 0x008
B_LIMIT = 0x00C
C_LIMIT = 0x010
CD_STEP_LIMIT = 0x014
CD_INTERVAL = 0x018
CD_SETTLE = 0x01C
OFFSET_SETTLE = 0x020
STATUS = 0x040
BLOCK_COUNT = 0x044
FRAME_COUNT = 0x048
SAT_COUNT = 0x04C
CD_UPDATES = 0x050
PHI_X = 0x080
B_X = 0x084
C_X = 0x088
NU_X = 0x08C
PHI_Y = 0x090
B_Y = 0x094
C_Y = 0x098
NU_Y = 0x09C

SETTING_RESET = {
    CTRL: 0x7,
    GAINS: 0x03362,
    NU_LIMIT: 0x7FFFFF,
    B_LIMIT: 0x7FFFFF,
    C_LIMIT: 0x7FFFFF,
    CD_STEP_LIMIT: 0x7FFFFF,
    CD_INTERVAL: 512,
    CD_SETTLE: 1024,
    OFFSET_SETTLE: 64,
}
SETTING_MASK = {
    CTRL: 0xF,
    GAINS: 0xFFFFF,
    NU_LIMIT: 0x7FFFFF,
    B_LIMIT: 0x7FFFFF,
    C_LIMIT: 0x7FFFFF,
    CD_STEP_LIMIT: 0x7FFFFF,
    CD_INTERVAL: 0xFFFF,
    CD_SETTLE: 0xFFFF,
    OFFSET_SETTLE: 0xFFFF,
}
COUNTERS = (BLOCK_COUNT, FRAME_COUNT, SAT_COUNT, CD_UPDATES)
SNAPSHOT_ORDER = (PHI_X, B_X, C_X, NU_X, PHI_Y, B_Y, C_Y, NU_Y)
FINAL_READS = SNAPSHOT_ORDER + tuple(SETTING_RESET) + (STATUS,) + COUNTERS

# Sticky status bits
FLAG_FRAME = 0
FLAG_MISMATCH = 1
FLAG_NU_SAT = 2
FLAG_B_SAT = 3
FLAG_C_SAT = 4
FLAG_CD_SAT = 5

# Order of work inside one clock edge
PHASE_HISTORY = 0
PHASE_SLOT = 1
PHASE_COEF = 2
PHASE_LOOP = 3
PHASE_HANDSHAKE = 4
PHASE_READ = 5
PHASES = 6


class Settings:
    def __init__(self, registers):
        ctrl = registers[CTRL]
        gains = registers[GAINS]
        self.gains = gains
        self.fast_en = ctrl & 1
        self.slow_en = (ctrl >> 1) & 1
        self.offset_en = (ctrl >> 2) & 1
        self.freeze = (ctrl >> 3) & 1
        self.k_p = gains & 0xF
        self.k_i = (gains >> 4) & 0xF
        self.k_b = (gains >> 8) & 0xF
        self.k_c = (gains >> 12) & 0xF
        self.k_cd = (gains >> 16) & 0xF
        self.nu_limit = registers[NU_LIMIT]
        self.b_limit = registers[B_LIMIT]
        self.c_limit = registers[C_LIMIT]
        self.cd_step_limit = registers[CD_STEP_LIMIT]
        self.cd_interval = registers[CD_INTERVAL]
        self.cd_settle = registers[CD_SETTLE]
        self.offset_settle = registers[OFFSET_SETTLE]
        self.running = self.fast_en and not self.freeze


class Coefficients:
    def __init__(self, phi=(0, 0), slope=(0, 0), curvature=(0, 0), offset_en=1, hist_hold=1):
        self.phi = tuple(phi)
        self.slope = tuple(slope)
        self.curvature = tuple(curvature)
        self.offset_en = offset_en
        self.hist_hold = hist_hold


class Stream:
    def __init__(self, part_id, lane, cycle, lanes):
        index = cycle * lanes + lane
        self.pol = 1 if index >= BAND_STREAMS else 0
        self.subband = BAND_STREAMS * part_id + index % BAND_STREAMS
        self.f = arith.frequency_term(self.subband)


class Block:
    def __init__(self, start, coef, prediction, lanes, cycles):
        self.start = start
        self.coef = coef
        self.prediction = prediction
        self.sums = [[0, 0, 0], [0, 0, 0]]
        self.entries = [[0] * cycles for _ in range(lanes)]
        self.last_edge = None


class Partition:
    def __init__(self, model, part_id):
        self.model = model
        self.part_id = part_id
        lanes = model.lanes
        self.lanes = lanes
        self.cycles = model.block_cycles
        self.groups = model.groups
        self.streams = [[Stream(part_id, lane, cycle, lanes) for cycle in range(self.cycles)] for lane in range(lanes)]

        # Start from the reset state
        self.coef = Coefficients()
        self.count = 0
        self.block = None
        self.memory = [[[[0, 0, 0, 0] for _ in range(self.groups)] for _ in range(HISTORY_BLOCKS)] for _ in range(lanes)]
        self.mean_sum = [[0] * self.cycles for _ in range(lanes)]
        self.blocks_written = 0
        self.slot = 0
        self.written = [False] * self.groups
        self.correction_table = None
        self.stats = defaultdict(int)
        self.last_sample = [None] * self.cycles
        self.intervals = defaultdict(int)
        self.half_turns = []

    def window_full(self):
        return self.blocks_written >= HISTORY_BLOCKS

    def prediction_table(self, coef):
        table = []
        for lane in range(self.lanes):
            row = []
            for stream in self.streams[lane]:
                row.append(arith.polynomial(coef.phi[stream.pol], coef.slope[stream.pol], coef.curvature[stream.pol], stream.f))
            table.append(row)
        return table

    def offset(self, lane, cycle, offset_en):
        if offset_en and self.blocks_written >= HISTORY_BLOCKS:
            return self.mean_sum[lane][cycle] >> 7
        return 0

    # Frame, latch the set at sob and run the CORDIC
    def sample(self, edge, sob, phasors):
        model = self.model
        if sob:
            if 0 < self.count < self.cycles:
                self.stats["short"] += 1
                model.frame_error(edge, self.part_id)
            self.count = 1
            self.block = Block(edge, self.coef, self.prediction_table(self.coef), self.lanes, self.cycles)
        elif 0 < self.count < self.cycles:
            self.count += 1
        else:
            self.stats["stray"] += 1
            model.frame_error(edge, self.part_id)
            return

        cycle = self.count - 1
        block = self.block
        if self.last_sample[cycle] is not None:
            self.intervals[edge - self.last_sample[cycle]] += 1
        self.last_sample[cycle] = edge
        for lane in range(self.lanes):
            i_value, q_value = phasors[lane]
            theta = arith.cordic_atan(i_value, q_value)
            model.schedule(edge + latency.OFFSET_READ_EDGE, PHASE_READ, self.unwrap, block, lane, cycle, theta)

        if cycle % 4 == 3 and not block.coef.hist_hold:
            model.schedule(edge + latency.HISTORY_WRITE_EDGE, PHASE_HISTORY, self.write_group, block, cycle // 4)

        if self.count == self.cycles:
            self.count = 0
            block.last_edge = edge
            self.stats["complete"] += 1
            if not block.coef.hist_hold:
                model.schedule(edge + latency.SLOT_ADVANCE_EDGE, PHASE_SLOT, self.advance_slot)
            model.sum_valid[edge + latency.SUM_VALID_EDGE][self.part_id] = block

    # Unwrap against the latched set and add the weights
    def unwrap(self, edge, block, lane, cycle, theta):
        stream = self.streams[lane][cycle]
        offset = self.offset(lane, cycle, block.coef.offset_en)
        predicted = (block.prediction[lane][cycle] + offset) % PHASE_MOD
        residual = arith.wrap16(theta - predicted)
        error = residual + offset
        if offset and abs(residual) >= HALF_TURN_NEAR:
            self.half_turns.append({"edge": edge, "lane": lane, "cycle": cycle, "offset": offset, "residual": residual})
        sums = block.sums[stream.pol]
        sums[0] += error
        sums[1] += stream.f * error
        sums[2] += stream.f * stream.f * error
        block.entries[lane][cycle] = arith.saturate(error, 16)

    def write_group(self, edge, block, group):
        replace = self.written[group] or self.blocks_written >= HISTORY_BLOCKS
        for lane in range(self.lanes):
            word = self.memory[lane][self.slot][group]
            for index in range(4):
                cycle = 4 * group + index
                entry = block.entries[lane][cycle]
                leaving = word[index] if replace else 0
                self.mean_sum[lane][cycle] += entry - leaving
                word[index] = entry
        self.written[group] = True
        self.stats["words"] += 1

    def advance_slot(self, edge):
        self.slot = (self.slot + 1) % HISTORY_BLOCKS
        self.blocks_written = min(self.blocks_written + 1, HISTORY_BLOCKS)
        self.written = [False] * self.groups
        self.stats["slots"] += 1

    def load_coefficients(self, edge, coef):
        self.coef = coef
        self.correction_table = None

    # Evaluate one rotation index in every lane
    def corrections(self, rotation):
        if self.correction_table is None:
            self.correction_table = self.prediction_table(self.coef)
        values = []
        for lane in range(self.lanes):
            offset = self.offset(lane, rotation, self.coef.offset_en)
            values.append((self.correction_table[lane][rotation] + offset) % PHASE_MOD)
        return values


class Top:
    def __init__(self, model, registers):
        self.model = model
        self.registers = dict(registers)
        self.shadow = Settings(self.registers)
        self.nu = [0, 0]
        self.phi = [0, 0]
        self.slope = [0, 0]
        self.curvature = [0, 0]
        self.broadcast = Coefficients()
        self.previous_running = 1
        self.previous_slow_en = (SETTING_RESET[CTRL] >> 1) & 1
        self.offset_settle = self.registers[OFFSET_SETTLE]
        self.settle = self.registers[CD_SETTLE]
        self.blocks_since_handshake = 0
        self.empty_window()
        self.pending = False
        self.pending_edge = None
        self.restart_edge = None
        self.update_data = 0
        self.flags = 0
        self.counters = {address: 0 for address in COUNTERS}
        self.snapshot = [0] * 8

    def empty_window(self):
        self.window = []
        self.window_entries = 0
        self.window_sum = [0, 0]

    def window_fill(self):
        return min(self.window_entries, WINDOW_ENTRIES)

    # Start a top block with the shadow and the offset settle
    def combine(self, edge, blocks):
        model = self.model
        if len(blocks) != PARTITIONS:
            model.event(edge, "mismatch")
            return

        shadow = Settings(self.registers)
        self.shadow = shadow
        model.event(edge, "block")
        sums = [[sum(blocks[part].sums[pol][term] for part in range(PARTITIONS)) for term in range(3)] for pol in range(2)]
        estimates = [arith.solve(*sums[pol]) for pol in range(2)]

        running = shadow.running
        run_rise = running and not self.previous_running
        slow_rise = shadow.slow_en and not self.previous_slow_en
        self.previous_running = running
        self.previous_slow_en = shadow.slow_en

        if run_rise:
            self.offset_settle = shadow.offset_settle
        hist_hold = int((not running) or self.offset_settle != 0)
        if running and self.offset_settle != 0:
            self.offset_settle -= 1

        last = edge - latency.COMBINE_EDGE
        record = {
            "edge": edge,
            "last_edge": last,
            "sums": sums,
            "estimates": estimates,
            "hist_hold": hist_hold,
            "running": running,
            "settings": shadow,
        }
        model.blocks.append(record)
        model.schedule(last + latency.LOOP_STATE_EDGE, PHASE_LOOP, self.fast_loop, shadow, estimates, record)
        model.schedule(last + latency.BROADCAST_EDGE, PHASE_LOOP, self.send_coefficients, shadow, hist_hold)
        model.schedule(last + latency.SLOW_LOOP_EDGE, PHASE_LOOP, self.slow_loop, shadow, run_rise, slow_rise, record)
        model.schedule(last + latency.PARTITION_COEF_EDGE, PHASE_COEF, model.load_partitions, record)
        model.schedule(last + latency.UPDATE_EDGE, PHASE_LOOP, self.check_update, shadow)

    def clamp_flag(self, value, limit, flag):
        clamped = arith.clamp(value, limit)
        if clamped != value:
            self.saturated = True
            self.flags |= 1 << flag
        return clamped

    def fast_loop(self, edge, shadow, estimates, record):
        self.saturated = False
        for pol in range(2):
            a_q8, b_q14, c_q20 = estimates[pol]
            if not shadow.fast_en:
                self.nu[pol] = 0
                self.phi[pol] = 0
                self.slope[pol] = 0
                self.curvature[pol] = 0
            elif not shadow.freeze:
                self.nu[pol] = self.clamp_flag(self.nu[pol] + (a_q8 >> shadow.k_i), shadow.nu_limit, FLAG_NU_SAT)
                self.phi[pol] = (self.phi[pol] + (a_q8 >> shadow.k_p) + self.nu[pol]) % COEF_MOD
                self.slope[pol] = self.clamp_flag(self.slope[pol] + (b_q14 >> shadow.k_b), shadow.b_limit, FLAG_B_SAT)
                self.curvature[pol] = self.clamp_flag(self.curvature[pol] + (c_q20 >> shadow.k_c), shadow.c_limit, FLAG_C_SAT)
        if self.saturated:
            self.model.event(edge, "sat")
        record["nu"] = tuple(self.nu)
        record["phi"] = tuple(self.phi)
        record["slope"] = tuple(self.slope)
        record["curvature"] = tuple(self.curvature)

    def send_coefficients(self, edge, shadow, hist_hold):
        self.broadcast = Coefficients(self.phi, self.slope, self.curvature, shadow.offset_en, hist_hold)

    def slow_loop(self, edge, shadow, run_rise, slow_rise, record):
        if run_rise or slow_rise:
            self.settle = shadow.cd_settle
            self.empty_window()
        active = shadow.slow_en and shadow.running
        if active and self.settle == 0:
            entry = (self.curvature[0], self.curvature[1])
            self.window.append(entry)
            self.window_entries += 1
            self.window_sum[0] += entry[0]
            self.window_sum[1] += entry[1]
            if len(self.window) > WINDOW_ENTRIES:
                leaving = self.window.pop(0)
                self.window_sum[0] -= leaving[0]
                self.window_sum[1] -= leaving[1]
        elif not active:
            self.empty_window()
        if self.settle != 0:
            self.settle -= 1
        self.blocks_since_handshake = min(self.blocks_since_handshake + 1, 0xFFFF)
        record["fill"] = self.window_fill()
        record["settle"] = self.settle

    def check_update(self, edge, shadow):
        if self.pending or not shadow.slow_en or edge == self.restart_edge:
            return
        if self.window_fill() != WINDOW_ENTRIES or self.blocks_since_handshake < shadow.cd_interval:
            return
        mean = (self.window_sum[0] + self.window_sum[1]) >> 10
        shifted = mean >> shadow.k_cd
        step = arith.clamp(shifted, shadow.cd_step_limit)
        if step != shifted:
            self.flags |= 1 << FLAG_CD_SAT
            self.model.event(edge, "cd_sat")
        self.update_data = ((mean & 0xFFFFFFFF) << 32) | (step & 0xFFFFFFFF)
        self.pending = True
        self.pending_edge = edge
        self.model.updates.append({"edge": edge, "data": self.update_data, "mean": mean, "step": step})

    def handshake(self, edge, ready):
        if not self.pending or self.pending_edge >= edge or not ready:
            return
        self.pending = False
        self.model.updates[-1]["handshake"] = edge
        self.restart_edge = edge + latency.HANDSHAKE_LAG
        self.model.schedule(self.restart_edge, PHASE_HANDSHAKE, self.restart_window)

    # Restart the slow loop after the handshake, after any block work at the same edge
    def restart_window(self, edge):
        self.model.event(edge, "cd_update")
        self.settle = self.shadow.cd_settle
        self.empty_window()
        self.blocks_since_handshake = 0

    def status(self):
        value = self.flags
        value |= int(self.window_fill() == WINDOW_ENTRIES) << 8
        value |= int(all(part.window_full() for part in self.model.partitions)) << 9
        value |= int(self.pending) << 10
        value |= int(self.settle != 0) << 11
        value |= self.broadcast.hist_hold << 12
        return value

    def read(self, address):
        if address in SETTING_RESET:
            return self.registers[address]
        if address == STATUS:
            return self.status()
        if address in COUNTERS:
            return self.counters[address]
        if address in SNAPSHOT_ORDER:
            if address == PHI_X:
                words = []
                for pol in range(2):
                    words.append(self.phi[pol])
                    words.append(self.slope[pol] & 0xFFFFFFFF)
                    words.append(self.curvature[pol] & 0xFFFFFFFF)
                    words.append(self.nu[pol] & 0xFFFFFFFF)
                self.snapshot = words
            return self.snapshot[SNAPSHOT_ORDER.index(address)]
        return 0

    # Write an axi_clk register
    def write_setting(self, address, data):
        if address in SETTING_RESET:
            self.registers[address] = data & SETTING_MASK[address]

    # Act on an AXI write in the clk domain
    def write_core(self, address, data):
        if address == STATUS:
            self.flags &= ~(data & 0x3F)
        elif address in COUNTERS:
            self.counters[address] = 0

    def count_events(self, kinds):
        if "frame" in kinds or "mismatch" in kinds:
            self.counters[FRAME_COUNT] = min(self.counters[FRAME_COUNT] + 1, 0xFFFF)
        if "frame" in kinds:
            self.flags |= 1 << FLAG_FRAME
        if "mismatch" in kinds:
            self.flags |= 1 << FLAG_MISMATCH
        if "block" in kinds:
            self.counters[BLOCK_COUNT] = (self.counters[BLOCK_COUNT] + 1) & 0xFFFFFFFF
        if "sat" in kinds:
            self.counters[SAT_COUNT] = min(self.counters[SAT_COUNT] + 1, 0xFFFF)
        if "cd_update" in kinds:
            self.counters[CD_UPDATES] = min(self.counters[CD_UPDATES] + 1, 0xFFFF)


class Model:
    def __init__(self, lanes=4, writes=(), ready=None):
        assert lanes in (2, 4)
        self.lanes = lanes
        self.block_cycles = STREAMS // lanes
        self.groups = self.block_cycles // 4
        self.queue = defaultdict(lambda: [[] for _ in range(PHASES)])
        self.sum_valid = defaultdict(dict)
        self.events = defaultdict(set)
        self.blocks = []
        self.updates = []
        self.coef_loads = []
        self.event_log = []

        # Apply the writes made before reset release
        registers = dict(SETTING_RESET)
        self.writes = defaultdict(list)
        self.core_writes = defaultdict(list)
        for cycle, address, data in sorted(writes, key=lambda write: write[0]):
            if cycle == 0:
                if address in SETTING_RESET:
                    registers[address] = data & SETTING_MASK[address]
                continue
            assert cycle % 2 == 0, "AXI writes are accepted on axi_clk edges"
            self.writes[cycle].append((address, data))
            self.core_writes[cycle + latency.CLK_WRITE_LAG].append((address, data))
        self.ready = ready
        self.partitions = [Partition(self, part_id) for part_id in range(PARTITIONS)]
        self.top = Top(self, registers)
        self.edge = -1
        self.corrections = []

    def schedule(self, edge, phase, function, *arguments):
        assert edge > self.edge or (edge == self.edge and phase > self.current_phase)
        self.queue[edge][phase].append((function, arguments))

    def frame_error(self, edge, part_id):
        self.events[edge + latency.TOP_FRAME_EVENT_EDGE].add("frame")

    def event(self, edge, kind):
        self.events[edge].add(kind)

    def load_partitions(self, edge, record):
        self.coef_loads.append((record["last_edge"], edge))
        for part in self.partitions:
            part.load_coefficients(edge, self.top.broadcast)

    def ready_at(self, edge):
        if self.ready is None or edge >= len(self.ready):
            return 1
        return self.ready[edge]

    # Advance one rising clk edge
    def step(self, line):
        self.edge += 1
        edge = self.edge
        top = self.top
        self.current_phase = -1
        work = self.queue.pop(edge, None)

        for address, data in self.core_writes.pop(edge, ()):
            top.write_core(address, data)

        blocks = self.sum_valid.pop(edge - (latency.COMBINE_EDGE - latency.SUM_VALID_EDGE), None)
        if blocks:
            top.combine(edge, blocks)

        valid, sob, phasors = line
        for part in self.partitions:
            if (valid >> part.part_id) & 1:
                part.sample(edge, (sob >> part.part_id) & 1, phasors[part.part_id])

        for phase in range(PHASES):
            self.current_phase = phase
            if phase == PHASE_HANDSHAKE:
                top.handshake(edge, self.ready_at(edge))
            if phase == PHASE_READ:
                for address, data in self.writes.pop(edge, ()):
                    top.write_setting(address, data)
            if work:
                for function, arguments in work[phase]:
                    function(edge, *arguments)

        kinds = self.events.pop(edge, ())
        if kinds:
            self.event_log.append((edge, sorted(kinds)))
        top.count_events(kinds)

        # Build the output after edge + lag from the state after this edge
        rotation = (edge + latency.CORRECTION_LAG) % self.block_cycles
        self.corrections.append([part.corrections(rotation) for part in self.partitions])

    def run(self, lines):
        reset_output = [[0] * self.lanes for _ in range(PARTITIONS)]
        self.corrections = [reset_output] * latency.CORRECTION_LAG
        for line in lines:
            self.step(line)
        return self.corrections[:len(lines)]

    def idle(self, count):
        for _ in range(count):
            self.step((0, 0, None))

    def final_reads(self):
        return [(address, self.top.read(address)) for address in FINAL_READS]

    def fast_loop_cycles(self):
        # Add the edge at which the receiver samples the first correction built on an update
        figures = set()
        for last_edge, load_edge in self.coef_loads:
            figures.add(load_edge + latency.CORRECTION_LAG + 1 - last_edge)
        return figures

    def reestimate_cycles(self):
        intervals = defaultdict(int)
        for part in self.partitions:
            for interval, count in part.intervals.items():
                intervals[interval] += count
        return min(intervals) if intervals else None

    # Collect o(s) per polarization and subband
    def offsets(self):
        values = [[0] * 128 for _ in range(2)]
        for part in self.partitions:
            for lane in range(self.lanes):
                for cycle in range(self.block_cycles):
                    stream = part.streams[lane][cycle]
                    values[stream.pol][stream.subband] = part.offset(lane, cycle, 1)
        return values
