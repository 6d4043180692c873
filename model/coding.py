import numpy as np

BLOCK_SYMBOLS = 2048
BLOCK_STEPS = 1024
DATA_BITS = 1016
BLOCK_BYTES = 127
ROWS = 32
COLUMNS = 64
POLYNOMIALS = (0o171, 0o133)
SYNC_WORD = 0x1ACFFC1D


def parity(value):
    return bin(value).count("1") & 1


def bytes_to_bits(payload):
    return [(byte >> (7 - bit)) & 1 for byte in payload for bit in range(8)]


def bits_to_bytes(bits):
    return bytes(sum(bits[8 * n + bit] << (7 - bit) for bit in range(8)) for n in range(len(bits) // 8))


def encode_block(payload):
    assert len(payload) == BLOCK_BYTES
    bits = bytes_to_bits(payload) + [0] * (BLOCK_STEPS - DATA_BITS)
    state = 0
    coded = []
    for bit in bits:
        register = (bit << 6) | state
        coded.append(parity(register & POLYNOMIALS[0]))
        coded.append(parity(register & POLYNOMIALS[1]))
        state = register >> 1
    return coded


def interleave(coded):
    received = [0] * BLOCK_SYMBOLS
    for row in range(ROWS):
        for column in range(COLUMNS):
            received[row * COLUMNS + column] = coded[column * ROWS + row]
    return received


def deinterleave(received):
    return [received[(o % ROWS) * COLUMNS + (o >> 5)] for o in range(BLOCK_SYMBOLS)]


def sync_symbols():
    return [1 - 2 * ((SYNC_WORD >> (31 - n)) & 1) for n in range(32)]


def modular_less(a, b):
    return ((a - b) & 511) >= 256


NEW_STATES = np.arange(64)
PREDECESSORS = [((NEW_STATES & 31) << 1) | dropped for dropped in (0, 1)]


def transition_outputs(dropped):
    registers = ((NEW_STATES >> 5) << 6) | PREDECESSORS[dropped]
    return [np.array([parity(int(register) & polynomial) for register in registers])
            for polynomial in POLYNOMIALS]


OUTPUTS = [transition_outputs(dropped) for dropped in (0, 1)]


def distance(soft, bit):
    return np.where(bit == 0, 7 - soft, 7 + soft)


def best_state(metrics):
    best = 0
    for state in range(1, 64):
        if modular_less(int(metrics[state]), int(metrics[best])):
            best = state
    return best


def traceback(decisions, last_step, state, steps):
    bits = {}
    for step in range(last_step, last_step - steps, -1):
        bits[step] = state >> 5
        state = ((state & 31) << 1) | int(decisions[step][state])
    return bits


def viterbi_block(soft):
    assert len(soft) == BLOCK_SYMBOLS
    metrics = np.full(64, 112, dtype=np.int64)
    metrics[0] = 0
    decisions = []
    decoded = [None] * BLOCK_STEPS

    def emit(bits, first, last):
        for step in range(first, last + 1):
            decoded[step] = bits[step]

    for step in range(BLOCK_STEPS):
        x0 = soft[2 * step]
        x1 = soft[2 * step + 1]
        candidates = []
        for dropped in (0, 1):
            branch = distance(x0, OUTPUTS[dropped][0]) + distance(x1, OUTPUTS[dropped][1])
            candidates.append((metrics[PREDECESSORS[dropped]] + branch) & 511)
        take_one = modular_less(candidates[1], candidates[0])
        metrics = np.where(take_one, candidates[1], candidates[0])
        decisions.append(take_one.astype(np.int64))

        if step in (511, 767):
            bits = traceback(decisions, step, best_state(metrics), 512)
            emit(bits, step - 511, step - 256)
        elif step == BLOCK_STEPS - 1:
            emit(traceback(decisions, step, 0, 512), 512, 767)
            emit(traceback(decisions, step, 0, 256), 768, 1023)

    return bits_to_bytes(decoded[:DATA_BITS])
