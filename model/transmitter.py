import math

import numpy as np

from coding import encode_block, interleave, sync_symbols
from spreading import CODE_CHIPS

SAMPLE_RATE = 2.0e6
CARRIER = 2.4e9


def preamble(length):
    return [1 - 2 * (k & 1) for k in range(length)]


def frame_symbols(blocks, preamble_length):
    symbols = preamble(preamble_length) + sync_symbols()
    for payload in blocks:
        symbols += [1 - 2 * bit for bit in interleave(encode_block(payload))]
    return symbols


def chip_position(sample_count, phase, frequency):
    # the chip boundary is placed half a sample before sample phase, so samples fall at the quarter
    # points of a chip and code doppler never lands a sample on a chip edge
    n = np.arange(sample_count, dtype=np.float64)
    half_chips = (n - phase + 0.5) * (1.0 + frequency / CARRIER)
    return np.floor(half_chips / 2).astype(np.int64)


def first_symbol(phase, frequency, spreading_factor):
    return int(chip_position(1, phase, frequency)[0] // spreading_factor)


def channel(symbols, start_symbol, sample_count, chips, spreading_factor, phase, amplitude,
            frequency, carrier_phase, noise_sigma, seed):
    chip = chip_position(sample_count, phase, frequency)
    index = chip // spreading_factor - start_symbol
    present = (index >= 0) & (index < len(symbols))
    data = np.where(present, np.asarray(symbols)[np.clip(index, 0, len(symbols) - 1)], 0)
    spread = data * (1 - 2 * chips[chip % CODE_CHIPS])

    n = np.arange(sample_count, dtype=np.float64)
    angle = carrier_phase + 2 * math.pi * frequency / SAMPLE_RATE * n
    generator = np.random.default_rng(seed)
    noise = generator.normal(0.0, noise_sigma, (2, sample_count))
    i = amplitude * spread * np.cos(angle) + noise[0]
    q = amplitude * spread * np.sin(angle) + noise[1]
    return quantize(i), quantize(q)


def quantize(values):
    return np.clip(np.floor(values + 0.5), -32, 31).astype(np.int64)


def spread_carrier(samples, chips, phase, amplitude, frequency, carrier_phase):
    # an unmodulated code, unquantized and without noise, at the absolute sample counts given
    n = np.asarray(samples, dtype=np.float64)
    chip = np.floor((n - phase + 0.5) * (1.0 + frequency / CARRIER) / 2).astype(np.int64)
    spread = 1 - 2 * chips[chip % CODE_CHIPS]
    angle = carrier_phase + 2 * math.pi * frequency / SAMPLE_RATE * n
    return amplitude * spread * np.cos(angle), amplitude * spread * np.sin(angle)
