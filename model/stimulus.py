# Phase-error stimulus for the tracker

import numpy as np

import arith

SUBBANDS = 128
EDGE_F = 127
EDGE_F2 = EDGE_F * EDGE_F
PHASE_TO_RADIAN = 2 * np.pi / arith.PHASE_MOD


class Scenario:
    def __init__(self, seed, phase_noise=0.0, frequency=0.0, slope=0.0, curvature=0.0, offset_rms=0.0,
                 noise=0.0, amplitude=12000.0, amplitude_spread=0.2, pol_phase=(0.0, 0.0), start_phase=0.0):
        self.rng = np.random.default_rng(seed)
        self.phase_noise = phase_noise
        self.frequency = frequency
        self.slope = slope
        self.curvature = curvature
        self.noise = noise
        self.amplitude = amplitude
        self.amplitude_spread = amplitude_spread
        self.pol_phase = np.array(pol_phase, dtype=float)
        self.common = start_phase
        self.f = np.array([arith.frequency_term(k) for k in range(SUBBANDS)], dtype=float)

        # Remove the constant, linear and quadratic parts, so that the offsets stay apart from Phi, B and C.
        basis = np.stack([np.ones(SUBBANDS), self.f, self.f * self.f], axis=1)
        raw = self.rng.normal(0.0, offset_rms, (2, SUBBANDS)) if offset_rms else np.zeros((2, SUBBANDS))
        fit = np.linalg.lstsq(basis, raw.T, rcond=None)[0]
        self.offsets = raw - (basis @ fit).T

    def slope_units(self):
        return self.slope * (1 << 14)

    def curvature_units(self):
        return self.curvature / EDGE_F2 * (1 << 20)

    def phases(self):
        polynomial = self.slope * self.f + self.curvature / EDGE_F2 * self.f * self.f
        return self.common + self.pol_phase[:, None] + polynomial[None, :] + self.offsets

    # Draw one block of phasors
    def next_block(self):
        self.common += self.frequency + self.rng.normal(0.0, self.phase_noise)
        phase = self.phases()
        self.last_phase = phase
        amplitude = self.amplitude * (1.0 + self.amplitude_spread * self.rng.uniform(-1.0, 1.0, (2, SUBBANDS)))
        radians = phase * PHASE_TO_RADIAN
        in_phase = amplitude * np.cos(radians) + self.rng.normal(0.0, self.noise, (2, SUBBANDS))
        quadrature = amplitude * np.sin(radians) + self.rng.normal(0.0, self.noise, (2, SUBBANDS))
        in_phase = np.clip(np.rint(in_phase), -32768, 32767).astype(int)
        quadrature = np.clip(np.rint(quadrature), -32768, 32767).astype(int)
        return in_phase, quadrature, self.common


class CaseBuilder:
    def __init__(self, scenario, lanes=4, seed=1):
        self.scenario = scenario
        self.lanes = lanes
        self.block_cycles = 64 // lanes
        self.lines = []
        self.writes = []
        self.blocks = []
        self.filler = np.random.default_rng(seed + 1000)

    @property
    def cycle(self):
        return len(self.lines)

    def garbage(self):
        values = self.filler.integers(-32768, 32768, (4, self.lanes, 2))
        return [[(int(values[part, lane, 0]), int(values[part, lane, 1])) for lane in range(self.lanes)] for part in range(4)]

    def idle(self, count, sob=0):
        for _ in range(count):
            self.lines.append((0, sob, self.garbage()))

    def stray(self, mask=0xF):
        self.lines.append((mask, 0, self.garbage()))

    # Turn one phasor of the block away from its phase by a given angle
    def slipped(self, pol, subband, turn_lsb):
        radians = (self.scenario.last_phase[pol, subband] + turn_lsb) * PHASE_TO_RADIAN
        amplitude = self.scenario.amplitude
        return int(np.rint(amplitude * np.cos(radians))), int(np.rint(amplitude * np.sin(radians)))

    # Emit one block with gaps, a cut, dropped and extra framing bits, or phasors replaced by fixed values or slips
    def block(self, gaps=None, cut=None, drop=None, extra_sob=None, fixed=None, slips=None):
        gaps = gaps or {}
        drop = drop or {}
        extra_sob = extra_sob or {}
        fixed = fixed or {}
        slips = slips or {}
        in_phase, quadrature, common = self.scenario.next_block()
        length = self.block_cycles if cut is None else cut
        first = None
        for cycle in range(length):
            self.idle(gaps.get(cycle, 0))
            valid = 0xF
            sob = 0xF if cycle == 0 else 0
            for part, dropped in drop.items():
                if dropped == cycle:
                    valid &= ~(1 << part)
            for part, marked in extra_sob.items():
                if marked == cycle:
                    sob |= 1 << part
            data = []
            for part in range(4):
                lanes = []
                for lane in range(self.lanes):
                    stream = cycle * self.lanes + lane
                    pol = 1 if stream >= 32 else 0
                    subband = 32 * part + stream % 32
                    if (part, cycle, lane) in fixed:
                        lanes.append(fixed[part, cycle, lane])
                    elif (part, cycle, lane) in slips:
                        lanes.append(self.slipped(pol, subband, slips[part, cycle, lane]))
                    else:
                        lanes.append((int(in_phase[pol, subband]), int(quadrature[pol, subband])))
                data.append(lanes)
            if first is None:
                first = self.cycle
            self.lines.append((valid, sob, data))
        last = self.cycle - 1
        self.blocks.append({"first": first, "last": last, "common": common, "cut": cut})
        return last

    def blocks_run(self, count, **options):
        last = None
        for _ in range(count):
            last = self.block(**options)
        return last

    def write(self, cycle, address, data):
        assert cycle % 2 == 0, "AXI writes are accepted on even partition edges"
        self.writes.append((cycle, address, data))
