import math
from collections import deque
from dataclasses import dataclass, field

import numpy as np

from coding import BLOCK_SYMBOLS, deinterleave, sync_symbols, viterbi_block
from configuration import segment_log2, spreading_log2
from spreading import (COS_TABLE, PHASE_MASK, SIN_TABLE, WINDOW, aid, bin_increment, derotate,
                       gold_chips, magnitude, magnitude_array, signed, template)

CODE_MASK = (1 << 32) - 1
ACCUMULATOR_BITS = 24
METRIC_MASK = (1 << 19) - 1
LIST_LENGTH = 4
HANDOVER_GAP = 256
TRACK_ALIGN = 4096
HANDOVER_MARGIN = 64


@dataclass
class Peak:
    metric: int
    bin: int
    phase: int

    def record(self):
        return (self.phase << 26) | (self.bin << 20) | (self.metric << 1) | 1


@dataclass
class Symbol:
    sample: int
    soft: int
    locked: bool
    prompt_i: int
    prompt_q: int


@dataclass
class Frame:
    polarity: int
    open_symbol: int
    blocks: list = field(default_factory=list)
    aborted: bool = False


@dataclass
class Reception:
    top: list
    passes: list
    start: int = None
    symbols: list = field(default_factory=list)
    lost_lock: bool = False
    frames: list = field(default_factory=list)
    decoded: bytes = b""


def group_total(lanes):
    return -(-WINDOW // lanes)


def pass_list(values, lanes):
    groups = group_total(lanes)
    passes = []
    for bin_offset in range(values["bin_count"] + 1):
        bin_index = (values["bin_first"] + bin_offset) & 63
        for group_offset in range(values["group_count"] + 1):
            passes.append((bin_index, (values["group_first"] + group_offset) % groups))
    return passes


def pass_cycles(lanes):
    return 2048 + lanes + 7


def round_cycles(lanes, passes):
    return (passes - 1) * (2048 + lanes - 1) + pass_cycles(lanes)


def lane_metrics(derotated_i, derotated_q, code_template, group, lanes, segment):
    offsets = np.arange(WINDOW)
    metrics = []
    for lane in range(lanes):
        phase = (group * lanes + lane) % WINDOW
        window = (phase + offsets) % WINDOW
        product_i = derotated_i[window] * code_template
        product_q = derotated_q[window] * code_template

        # the wrap mark closes a segment early
        starts = sorted(set(range(0, WINDOW, segment)) | {(WINDOW - phase) % WINDOW})
        sums_i = np.add.reduceat(product_i, starts)
        sums_q = np.add.reduceat(product_q, starts)
        metrics.append((phase, int(magnitude_array(sums_i, sums_q).sum()) & METRIC_MASK))
    return metrics


def judge(top, peak, threshold):
    if peak.metric <= threshold:
        return
    if any(entry.bin == peak.bin and entry.phase == peak.phase for entry in top):
        return
    position = sum(1 for entry in top if entry.metric >= peak.metric)
    if position < LIST_LENGTH:
        top.insert(position, peak)
        del top[LIST_LENGTH:]


def search_round(buffer_i, buffer_q, values, lanes):
    code_template = template(gold_chips(values["code_tap_a"], values["code_tap_b"]))
    segment = 1 << segment_log2(values)
    samples = np.arange(WINDOW, dtype=np.int64)
    top = []
    passes = []
    for bin_index, group in pass_list(values, lanes):
        theta = (samples * bin_increment(bin_index, values["bin_step"])) & PHASE_MASK
        derotated_i, derotated_q = derotate(buffer_i, buffer_q, theta)
        metrics = lane_metrics(derotated_i, derotated_q, code_template, group, lanes, segment)
        for phase, metric in metrics:
            judge(top, Peak(metric, bin_index, phase), values["threshold"])
        passes.append((bin_index, group, metrics))
    return top, passes


def search_rounds(samples_i, samples_q, values, lanes, count):
    # round r runs on the buffer of samples 2048 r to 2048 r + 2047, which holds while a round is
    # shorter than the fill of the next buffer
    rounds = []
    for index in range(count):
        buffer = slice(index * WINDOW, (index + 1) * WINDOW)
        top, _ = search_round(samples_i[buffer], samples_q[buffer], values, lanes)
        rounds.append(top)
    return rounds


def tracker_start(first_count, lanes, passes, strobe):
    acquisition = first_count + 2047 + round_cycles(lanes, passes) / strobe
    earliest = acquisition + HANDOVER_GAP
    start = math.ceil(earliest / TRACK_ALIGN) * TRACK_ALIGN
    distance = min(start - earliest, earliest - (start - TRACK_ALIGN))
    if distance < HANDOVER_MARGIN:
        raise ValueError(f"handover at sample {acquisition:.1f} lies within {HANDOVER_MARGIN} samples "
                         f"of a tracker start decision, so the start count is not predictable")
    return start


def track(samples_i, samples_q, start, first_count, peak, values):
    signs = [1 - 2 * int(chip) for chip in gold_chips(values["code_tap_a"], values["code_tap_b"])]
    cosine = [int(value) for value in COS_TABLE]
    sine = [int(value) for value in SIN_TABLE]
    samples_i = np.asarray(samples_i).tolist()
    samples_q = np.asarray(samples_q).tolist()
    sf_log2 = spreading_log2(values)
    period = min(1 << sf_log2, 1024)
    periods_per_symbol = max((1 << sf_log2) >> 10, 1)

    increment = bin_increment(peak.bin, values["bin_step"])
    elapsed = start - first_count
    code_aid = aid(increment)
    code = ((((elapsed - peak.phase) % WINDOW) << 21) + elapsed * code_aid) & CODE_MASK
    carrier = 0
    lock = 8
    locked = False
    started = False
    previous_chip = None
    periods_since_lock = None
    accumulators = [0] * 6
    symbols = []

    for sample in range(start, len(samples_i)):
        half_chip = code >> 21
        chip = half_chip >> 1

        # symbol start
        boundary = (chip % period == 0 and previous_chip is not None
                    and previous_chip % period != 0)
        previous_chip = chip
        symbol_start = boundary
        if boundary and locked and periods_per_symbol > 1:
            if periods_since_lock is None:
                periods_since_lock = 0
            symbol_start = periods_since_lock % periods_per_symbol == 0
            periods_since_lock += 1

        code_step = 0
        carrier_step = 0
        increment_step = 0
        if symbol_start and started:
            early_i, early_q, prompt_i, prompt_q, late_i, late_q = (
                signed(value, ACCUMULATOR_BITS) for value in accumulators)
            early = magnitude(early_i, early_q)
            late = magnitude(late_i, late_q)
            code_step = ((early - late) * 4096) >> values["dll_shift"]
            error = prompt_q if prompt_i >= 0 else -prompt_q
            carrier_step = (error * 4096) >> values["pll_shift_p"]
            increment_step = error >> values["pll_shift_i"]

            if abs(prompt_i) >= 2 * abs(prompt_q):
                lock = min(lock + 1, 15)
            else:
                lock = max(lock - 1, 0)
            if lock == 15:
                if not locked:
                    periods_since_lock = None
                locked = True
            if lock == 0:
                return symbols, True

            soft = min(max(prompt_i >> values["soft_shift"], -7), 7)
            symbols.append(Symbol(sample, soft, locked, prompt_i, prompt_q))
        if symbol_start:
            started = True
            accumulators = [0] * 6

        # despread
        k = carrier >> 18
        i = samples_i[sample]
        q = samples_q[sample]
        derotated_i = (i * cosine[k] + q * sine[k]) >> 6
        derotated_q = (q * cosine[k] - i * sine[k]) >> 6
        early_sign = signs[((half_chip + 1) & 2047) >> 1]
        prompt_sign = signs[chip]
        late_sign = signs[((half_chip - 1) & 2047) >> 1]
        accumulators[0] += derotated_i * early_sign
        accumulators[1] += derotated_q * early_sign
        accumulators[2] += derotated_i * prompt_sign
        accumulators[3] += derotated_q * prompt_sign
        accumulators[4] += derotated_i * late_sign
        accumulators[5] += derotated_q * late_sign

        # advance with the increment held before this symbol's loop update
        carrier = (carrier + increment + carrier_step) & PHASE_MASK
        code = (code + (1 << 21) + code_aid + code_step) & CODE_MASK
        if increment_step:
            increment = (increment + increment_step) & PHASE_MASK
            code_aid = aid(increment)

    return symbols, False


def sync_correlation(symbols, index):
    window = [0] * 32 + [symbol.soft for symbol in symbols[:index + 1]]
    return sum(soft * weight for soft, weight in zip(window[-32:], sync_symbols()))


def frame_sync(symbols, values, lost_lock):
    pattern = sync_symbols()
    window = deque([0] * 32, maxlen=32)
    frames = []
    frame = None
    block = []
    for index, symbol in enumerate(symbols):
        if frame is not None:
            block.append(symbol.soft * frame.polarity)
            if len(block) == BLOCK_SYMBOLS:
                frame.blocks.append(block)
                block = []
                if len(frame.blocks) == values["frame_blocks"] + 1:
                    frame = None
            window.append(symbol.soft)
            continue

        window.append(symbol.soft)
        if not symbol.locked:
            continue
        correlation = sum(soft * weight for soft, weight in zip(window, pattern))
        if abs(correlation) >= values["sync_threshold"]:
            frame = Frame(1 if correlation >= 0 else -1, index)
            frames.append(frame)
    if frame is not None and lost_lock:
        frame.aborted = True
    return frames


def receive(samples_i, samples_q, values, lanes, strobe):
    if not values["search_en"]:
        return Reception([], [])

    first_count = 0
    buffer = slice(first_count, first_count + WINDOW)
    top, passes = search_round(samples_i[buffer], samples_q[buffer], values, lanes)
    reception = Reception(top, passes)
    if not (values["track_en"] and top):
        return reception

    reception.start = tracker_start(first_count, lanes, len(passes), strobe)
    reception.symbols, reception.lost_lock = track(samples_i, samples_q, reception.start,
                                                   first_count, top[0], values)
    reception.frames = frame_sync(reception.symbols, values, reception.lost_lock)
    decoded = b""
    for frame in reception.frames:
        for block in frame.blocks:
            decoded += viterbi_block(deinterleave(block))
    reception.decoded = decoded
    return reception
