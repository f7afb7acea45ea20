# Unit checks of the reference model

import math
import random

import numpy as np

import arith
import cpe_model as cm
import latency
from stimulus import CaseBuilder, Scenario


def angle_error(measured, i_value, q_value):
    exact = math.atan2(q_value, i_value) / (2 * math.pi) * arith.PHASE_MOD
    return (measured - exact + 32768) % 65536 - 32768


# Compare the CORDIC with atan2
# The table and the last iteration leave up to 2.5 LSB at any amplitude, and
# with four guard bits the truncated shifts add at most about 2^12 / radius.
def cordic_worst(guard_bits):
    generator = random.Random(5)
    points = [(32767, 0), (-32768, 0), (0, 32767), (0, -32768), (-32768, -32768), (32767, 32767), (9000, -9000), (256, 0), (181, -181)]
    for _ in range(20000):
        radius = 2.0 ** generator.uniform(8, 15)
        angle = generator.uniform(-math.pi, math.pi)
        points.append((round(radius * math.cos(angle)), round(radius * math.sin(angle))))
    worst_large = 0.0
    worst_excess = -math.inf
    for i_value, q_value in points:
        theta = arith.cordic_atan(i_value, q_value, guard_bits)
        assert 0 <= theta < arith.PHASE_MOD
        error = abs(angle_error(theta, i_value, q_value))
        radius = math.hypot(i_value, q_value)
        if radius >= 8192:
            worst_large = max(worst_large, error)
        worst_excess = max(worst_excess, error - 2.5 - 4096 / radius)
    return worst_large, worst_excess


def test_cordic_against_atan2():
    worst_large, worst_excess = cordic_worst(arith.CORDIC_GUARD_BITS)
    print(f"CORDIC worst error {worst_large:.2f} LSB above 8192, {worst_excess:.2f} LSB beyond 2.5 + 2^12/radius")
    assert worst_large <= 2.5
    assert worst_excess <= 0.0


# Check that the bound catches the CORDIC without guard bits
def test_cordic_bound_rejects_no_guard_bits():
    worst_large, worst_excess = cordic_worst(0)
    print(f"no guard bits: worst error {worst_large:.2f} LSB above 8192, {worst_excess:.2f} LSB beyond 2.5 + 2^12/radius")
    assert worst_large > 2.5
    assert worst_excess > 0.0


# Compare the solve with a least-squares fit
def test_solve_against_least_squares():
    generator = np.random.default_rng(7)
    f = np.array([arith.frequency_term(k) for k in range(arith.SUBBANDS)])
    basis = np.stack([np.ones(arith.SUBBANDS), f, f * f], axis=1).astype(float)
    worst = np.zeros(3)
    exact_constants = [
        arith.F4_SUM * 2 ** 36 / arith.DETERMINANT,
        arith.F2_SUM * 2 ** 36 / arith.DETERMINANT,
        2 ** 44 / arith.F2_SUM,
        arith.SUBBANDS * 2 ** 49 / arith.DETERMINANT,
        arith.F2_SUM * 2 ** 49 / arith.DETERMINANT,
    ]
    constants = [arith.A_S0, arith.A_S2, arith.B_S1, arith.C_S2, arith.C_S0]
    rounding = [abs(constant - exact) for constant, exact in zip(constants, exact_constants)]
    for constant, exact in zip(constants, exact_constants):
        assert constant == round(exact)
    for _ in range(300):
        a = generator.uniform(-20000, 20000)
        b = generator.uniform(-100, 100)
        c = generator.uniform(-1.5, 1.5)
        errors = np.rint(a + b * f + c * f * f + generator.normal(0, 3000, arith.SUBBANDS)).astype(int)
        errors = np.clip(errors, -65536, 65535)
        s0 = int(errors.sum())
        s1 = int((f * errors).sum())
        s2 = int((f * f * errors).sum())
        fixed = np.array(arith.solve(s0, s1, s2), dtype=float)
        fit = np.linalg.lstsq(basis, errors.astype(float), rcond=None)[0]
        exact = fit * np.array([1 << 8, 1 << 14, 1 << 20])

        # Allow each constant's rounding on top of the final shift
        bound = 1.01 + np.array([
            abs(s0) * rounding[0] / 2 ** 28 + abs(s2) * rounding[1] / 2 ** 28,
            abs(s1) * rounding[2] / 2 ** 30,
            abs(s2) * rounding[3] / 2 ** 29 + abs(s0) * rounding[4] / 2 ** 29,
        ])
        worst = np.maximum(worst, np.abs(fixed - exact) / bound)
    print(f"solve worst error against its bound: a {worst[0]:.2f}, b {worst[1]:.2f}, c {worst[2]:.2f}")
    assert np.all(worst <= 1.0)


def bare_partition():
    model = cm.Model()
    return model, model.partitions[1]


# Unwrap around the prediction and the offset
def test_unwrap_wraps_around_prediction():
    model, part = bare_partition()
    coef = cm.Coefficients(phi=(0x7F0000, 0), slope=(0, 0), curvature=(0, 0), offset_en=1, hist_hold=0)
    block = cm.Block(0, coef, part.prediction_table(coef), part.lanes, part.cycles)
    prediction = block.prediction[0][0]
    assert prediction == 0x7F00
    part.blocks_written = cm.HISTORY_BLOCKS
    part.mean_sum[0][0] = 300 * 128
    cases = [(0x7F00 + 300 + 500, 500), (0x8100 + 300, 0x200), ((0x7F00 + 300 + 0x8010) % 65536, -0x7FF0), (0x7F00 + 300 - 0x7FF0, -0x7FF0)]
    for theta, residual in cases:
        block.sums = [[0, 0, 0], [0, 0, 0]]
        part.unwrap(0, block, 0, 0, theta)
        f = part.streams[0][0].f
        error = residual + 300
        assert block.sums[0] == [error, f * error, f * f * error], (hex(theta), block.sums[0])
        assert block.entries[0][0] == arith.saturate(error, 16)


# Fill the window over unwritten memory, then slide
def test_fill_rule_and_short_block_rewrite():
    model, part = bare_partition()
    generator = random.Random(3)
    for lane in part.memory:
        for slot in lane:
            for word in slot:
                word[:] = [generator.randrange(-32768, 32768) for _ in range(4)]
    history = []
    for index in range(cm.HISTORY_BLOCKS + 20):
        block = cm.Block(0, cm.Coefficients(hist_hold=0), None, part.lanes, part.cycles)
        value = (index * 37) % 2000 - 1000
        block.entries = [[value + lane + cycle for cycle in range(part.cycles)] for lane in range(part.lanes)]

        # Rewrite group 0 after a short block in every tenth slot
        if index % 10 == 3:
            short = cm.Block(0, cm.Coefficients(hist_hold=0), None, part.lanes, part.cycles)
            short.entries = [[9999] * part.cycles for _ in range(part.lanes)]
            part.write_group(0, short, 0)
        for group in range(part.groups):
            part.write_group(0, block, group)
        part.advance_slot(0)
        history.append(value)

        window = history[-cm.HISTORY_BLOCKS:]
        for lane in range(part.lanes):
            for cycle in range(part.cycles):
                assert part.mean_sum[lane][cycle] == sum(entry + lane + cycle for entry in window)
        full = len(history) >= cm.HISTORY_BLOCKS
        assert part.window_full() == full
        expected = (sum(window) >> 7) if full else 0
        assert part.offset(0, 0, 1) == expected
        assert part.offset(0, 0, 0) == 0


# Measure the pipeline figures
def test_fast_loop_and_reestimation():
    scenario = Scenario(1, noise=200)
    builder = CaseBuilder(scenario)
    builder.blocks_run(6)
    builder.idle(40)
    model = cm.Model()
    model.run(builder.lines)
    print(f"fast loop {model.fast_loop_cycles()}, re-estimation {model.reestimate_cycles()}")
    assert model.fast_loop_cycles() == {31}
    assert model.reestimate_cycles() == 16
    assert latency.HISTORY_WRITE_EDGE <= latency.OFFSET_READ_EDGE + 13


# Run two lanes per partition
def test_two_lanes():
    scenario = Scenario(2, noise=200, slope=3, curvature=1000)
    builder = CaseBuilder(scenario, lanes=2)
    builder.blocks_run(8)
    builder.idle(40)
    model = cm.Model(lanes=2)
    corrections = model.run(builder.lines)
    print(f"two lanes: {len(model.blocks)} blocks, re-estimation {model.reestimate_cycles()}")
    assert len(model.blocks) == 8
    assert model.reestimate_cycles() == 32
    assert model.fast_loop_cycles() == {31}
    assert all(len(line[part]) == 2 for line in corrections for part in range(4))


# Generate a case twice from its seeds
def test_cases_are_deterministic():
    import cases
    first = cases.history()
    second = cases.history()
    assert first.builder.lines == second.builder.lines
    assert first.corrections == second.corrections
    assert first.final == second.final


# Sweep every first-octant phasor and print the CORDIC error by amplitude
def sweep_cordic(guard_bits=arith.CORDIC_GUARD_BITS):
    octaves = 16
    worst = np.zeros(octaves)
    square_sum = np.zeros(octaves)
    count = np.zeros(octaves)
    table = np.array(arith.CORDIC_TABLE, dtype=np.int64)
    for first in range(1, 32769, 512):
        rows = np.arange(first, min(first + 512, 32769), dtype=np.int64)
        sizes = rows + 1
        i_value = np.repeat(rows, sizes)
        q_value = np.arange(sizes.sum(), dtype=np.int64) - np.repeat(np.cumsum(sizes) - sizes, sizes)

        # Run the procedure on the folded phasor, where no swap or unfold applies
        x = i_value << guard_bits
        y = q_value << guard_bits
        z = np.zeros_like(x)
        for step in range(arith.CORDIC_ITERATIONS):
            up = y >= 0
            x, y = np.where(up, x + (y >> step), x - (y >> step)), np.where(up, y - (x >> step), y + (x >> step))
            z += np.where(up, table[step], -table[step])
        angle = (z + 2) >> 2

        error = np.abs(angle - np.arctan2(q_value, i_value) / (2 * np.pi) * arith.PHASE_MOD)
        octave = np.floor(np.log2(np.hypot(i_value, q_value))).astype(int)
        np.maximum.at(worst, octave, error)
        np.add.at(square_sum, octave, error * error)
        np.add.at(count, octave, 1)
        print(f"rows {first} to {rows[-1]} done", flush=True)
    for octave in range(octaves):
        print(f"radius 2^{octave} to 2^{octave + 1}: worst {worst[octave]:.2f} LSB, rms {np.sqrt(square_sum[octave] / count[octave]):.2f} LSB")


if __name__ == "__main__":
    sweep_cordic()
