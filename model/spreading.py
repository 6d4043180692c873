import math

import numpy as np

WINDOW = 2048
CODE_CHIPS = 1024
PHASE_MASK = (1 << 24) - 1


def effective_tap(tap):
    return 10 if tap == 0 or tap > 10 else tap


def gold_chips(tap_a=2, tap_b=6):
    tap_a = effective_tap(tap_a)
    tap_b = effective_tap(tap_b)

    # stage i of a register is element i - 1
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(CODE_CHIPS - 1):
        chips.append(g1[9] ^ g2[tap_a - 1] ^ g2[tap_b - 1])
        feedback1 = g1[2] ^ g1[9]
        feedback2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [feedback1] + g1[:9]
        g2 = [feedback2] + g2[:9]
    chips.append(0)
    return np.array(chips, dtype=np.int64)


def template(chips):
    return 1 - 2 * np.repeat(chips, 2)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COS_TABLE = np.array([round_half_away(127 * math.cos(2 * math.pi * k / 64)) for k in range(64)],
                     dtype=np.int64)
SIN_TABLE = np.array([COS_TABLE[(k - 16) % 64] for k in range(64)], dtype=np.int64)


def derotate(i, q, theta):
    k = (theta >> 18) & 63
    cosine = COS_TABLE[k]
    sine = SIN_TABLE[k]
    return (i * cosine + q * sine) >> 6, (q * cosine - i * sine) >> 6


def magnitude(a, b):
    x = abs(a)
    y = abs(b)
    return max(x, y) + (min(x, y) >> 1)


def magnitude_array(a, b):
    x = np.abs(a)
    y = np.abs(b)
    return np.maximum(x, y) + (np.minimum(x, y) >> 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bin_increment(bin_index, bin_step):
    return (signed(bin_index, 6) * bin_step) & PHASE_MASK


def aid(increment):
    # the 24-bit increment is read as two's complement, so negative bins give negative code doppler
    return (signed(increment, 24) * 27962) >> 28
