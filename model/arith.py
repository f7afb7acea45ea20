# Fixed-point arithmetic of the tracker

import math

PHASE_BITS = 16
PHASE_MOD = 1 << PHASE_BITS
COEF_BITS = 24
COEF_MOD = 1 << COEF_BITS

SUBBANDS = 128
F2_SUM = 699008
F4_SUM = 6870549632
DETERMINANT = SUBBANDS * F4_SUM - F2_SUM * F2_SUM

A_S0 = 1208082462
A_S2 = 122910
B_S1 = 25167360
C_S2 = 184376
C_S0 = 1006878780

CORDIC_ITERATIONS = 14
CORDIC_GUARD_BITS = 4
CORDIC_TABLE = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 18)) for i in range(CORDIC_ITERATIONS)]


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap16(value):
    return to_signed(value, PHASE_BITS)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def clamp(value, limit):
    return min(max(value, -limit), limit)


def frequency_term(subband):
    return 2 * subband - 127


def cordic_atan(i_value, q_value, guard_bits=CORDIC_GUARD_BITS):
    x = abs(i_value) << guard_bits
    y = abs(q_value) << guard_bits
    swap = y > x
    if swap:
        x, y = y, x
    z = 0

    # Rotate towards the x axis
    for step in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_TABLE[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_TABLE[step]

    # Unfold the octant
    angle = (z + 2) >> 2
    if swap:
        angle = 0x4000 - angle
    if i_value < 0:
        angle = 0x8000 - angle
    if q_value < 0:
        angle = -angle
    return angle % PHASE_MOD


def polynomial(phi, slope, curvature, f):
    accumulator = (phi << 12) + ((slope * f) << 6) + curvature * f * f
    return ((accumulator + (1 << 19)) >> 20) % PHASE_MOD


def solve(s0, s1, s2):
    a_q8 = (s0 * A_S0 - s2 * A_S2) >> 28
    b_q14 = (s1 * B_S1) >> 30
    c_q20 = (s2 * C_S2 - s0 * C_S0) >> 29
    return a_q8, b_q14, c_q20
