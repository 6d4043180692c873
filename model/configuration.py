FIELDS = {
    "search_en": (0, 1, 0),
    "track_en": (1, 1, 0),
    "agc_en": (2, 1, 0),
    "bin_first": (3, 6, 0),
    "bin_count": (9, 5, 0),
    "group_first": (14, 7, 0),
    "group_count": (21, 7, 0),
    "bin_step": (28, 16, 32768),
    "seg_log2": (44, 4, 7),
    "threshold": (48, 19, 524287),
    "code_tap_a": (67, 4, 2),
    "code_tap_b": (71, 4, 6),
    "sf_log2": (75, 4, 4),
    "dll_shift": (79, 4, 8),
    "pll_shift_p": (83, 4, 6),
    "pll_shift_i": (87, 4, 12),
    "soft_shift": (91, 5, 10),
    "sync_threshold": (96, 8, 160),
    "frame_blocks": (104, 4, 0),
    "agc_init": (108, 6, 32),
    "agc_high": (114, 8, 8),
    "agc_low": (122, 8, 16),
}

CONFIG_BITS = 130


def configuration(**overrides):
    unknown = set(overrides) - set(FIELDS)
    if unknown:
        raise KeyError(f"unknown configuration fields {sorted(unknown)}")
    values = {name: reset for name, (_, _, reset) in FIELDS.items()}
    values.update(overrides)
    values["bin_first"] &= 63
    for name, value in values.items():
        width = FIELDS[name][1]
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
    return values


def pack(values):
    word = 0
    for name, (lsb, width, _) in FIELDS.items():
        word |= (values[name] & ((1 << width) - 1)) << lsb
    return word


def unpack(word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, (lsb, width, _) in FIELDS.items()}


def segment_log2(values):
    return min(max(values["seg_log2"], 4), 11)


def spreading_log2(values):
    return min(max(values["sf_log2"], 4), 13)
