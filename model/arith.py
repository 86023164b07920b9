# ============================================================================
# arith.py : Souris-FFE equalizer, slicer and update arithmetic
# ============================================================================

import numpy as np

# ---------------------------------------------------------------- sizes
LANES         = 48
SMP_W         = 6
TBL_W         = 12
MASTER_W      = 16
SOFT_W        = 14
ENTRIES       = 7
SOFT_SHIFT    = 2
SOFT_MIN      = -(1 << (SOFT_W - 1))
SOFT_MAX      = (1 << (SOFT_W - 1)) - 1
MASTER_MIN    = -(1 << (MASTER_W - 1))
MASTER_MAX    = (1 << (MASTER_W - 1)) - 1
GRAY_CODE     = (0b00, 0b01, 0b11, 0b10)
PLANE_WEIGHTS = (1, 2, 4, 8, 16, -32)


def check_taps(taps):
    if taps not in (9, 12, 15):
        raise ValueError(f"TAPS must be 9, 12 or 15, not {taps}")
    return taps // 3


def sum_width(taps):
    groups = check_taps(taps)
    return TBL_W + SMP_W + (groups - 1).bit_length()


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ---------------------------------------------------------------- samples
def pack_samples(samples):
    beat = 0
    for i, sample in enumerate(samples):
        beat |= (sample & 0x3F) << (SMP_W * i)
    return beat


def slot_samples(window, j, taps):
    history = taps - 1
    return [window[history + j - m] for m in range(taps)]


# ---------------------------------------------------------------- equalizer
def da_sum(window, tables, j, taps):
    """Exact sum y_j. window[taps - 1 + i] is sample i of the beat, tables[g][a - 1] is T_g[a]."""
    groups = check_taps(taps)
    history = taps - 1
    total = 0
    for g in range(groups):
        x0 = window[history + j - 3 * g]
        x1 = window[history + j - 3 * g - 1]
        x2 = window[history + j - 3 * g - 2]
        for b, weight in enumerate(PLANE_WEIGHTS):
            address = (((x2 >> b) & 1) << 2) | (((x1 >> b) & 1) << 1) | ((x0 >> b) & 1)
            if address:
                total += weight * tables[g][address - 1]
    return total


def direct_sum(window, coefficients, j):
    history = len(coefficients) - 1
    return sum(c * window[history + j - m] for m, c in enumerate(coefficients))


def soft_from_sum(total):
    return min(max(total >> SOFT_SHIFT, SOFT_MIN), SOFT_MAX)


def soft_output(samples_window, tables, j, taps):
    return soft_from_sum(da_sum(samples_window, tables, j, taps))


def tables_from_coefficients(coefficients):
    tables = []
    for g in range(len(coefficients) // 3):
        taps = coefficients[3 * g:3 * g + 3]
        tables.append([sum(taps[i] for i in range(3) if address >> i & 1)
                       for address in range(1, 8)])
    return tables


# ---------------------------------------------------------------- slicer
def slice_level(soft, thresholds):
    return sum(1 for threshold in thresholds if soft >= threshold)


def gray(level):
    return GRAY_CODE[level]


# ---------------------------------------------------------------- adaptation
def sample_sums(samples, g):
    return [sum(samples[3 * g + i] for i in range(3) if address >> i & 1)
            for address in range(1, 8)]


def update_masters(master, slot_samples, sign, step):
    """New master tables; slot_samples[m] is x_(j-m) and sign is +1 or -1."""
    result = []
    for g, entries in enumerate(master):
        sums = sample_sums(slot_samples, g)
        updated = [m + sign * (s << step) for m, s in zip(entries, sums)]

        # Whole group holds on overflow to keep M[7] = M[1] + M[2] + M[4]
        if any(v < MASTER_MIN or v > MASTER_MAX for v in updated):
            updated = list(entries)
        result.append(updated)
    return result


def tile_tables(master):
    return [[m >> (MASTER_W - TBL_W) for m in entries] for entries in master]


# ---------------------------------------------------------------- vector path
# Samples travel as unsigned 6-bit codes. SPREAD puts bit b of a code at bit
# 3b, so three spread samples OR-ed together hold the six plane addresses,
# and each 6-bit chunk of that word indexes a two-plane partial sum.
SPREAD = np.array([sum(((v >> b) & 1) << (3 * b) for b in range(SMP_W)) for v in range(64)],
                  dtype=np.int64)
CODE_WEIGHTS = np.array([1 << b for b in range(SMP_W)], dtype=np.int64)
CHUNK_SHIFTS = np.array([0, 6, 12], dtype=np.int64)[:, None, None]


def beat_codes(beat):
    raw = np.frombuffer(beat.to_bytes(LANES * SMP_W // 8, "little"), dtype=np.uint8)
    bits = np.unpackbits(raw, bitorder="little").reshape(LANES, SMP_W)
    return bits.astype(np.int64) @ CODE_WEIGHTS


def signed_window(codes):
    return [int(v) - 64 if v >= 32 else int(v) for v in codes]


class BeatEqualizer:
    """All 48 soft outputs of a window of sample codes from one tile table."""

    def __init__(self, tables, taps):
        self.taps = taps
        self.groups = check_taps(taps)
        self.tables = [list(entries) for entries in tables]
        full = np.zeros((self.groups, 8), dtype=np.int64)
        for g, entries in enumerate(self.tables):
            full[g, 1:] = entries

        # two-plane partial sums, indexed [chunk, group, low | high << 3]
        chunk = np.arange(64)
        lookup = np.zeros((3, self.groups, 64), dtype=np.int64)
        for k in range(3):
            low = PLANE_WEIGHTS[2 * k] * full[:, chunk & 7]
            high = PLANE_WEIGHTS[2 * k + 1] * full[:, chunk >> 3]
            lookup[k] = low + high
        self.lookup = lookup.ravel()
        self.offsets = (np.arange(3 * self.groups, dtype=np.int64) * 64).reshape(3, self.groups, 1)

        history = taps - 1
        lanes = np.arange(LANES)
        self.rows = [np.array([history + lanes - 3 * g - i for g in range(self.groups)])
                     for i in range(3)]

    def soft_outputs(self, codes):
        spread = SPREAD[codes]
        word = spread[self.rows[0]] | (spread[self.rows[1]] << 1) | (spread[self.rows[2]] << 2)
        index = ((word >> CHUNK_SHIFTS) & 63) + self.offsets
        total = self.lookup[index].sum(axis=(0, 1))
        return np.clip(total >> SOFT_SHIFT, SOFT_MIN, SOFT_MAX)


BYTE_WEIGHTS = np.array([1, 4, 16, 64], dtype=np.int64)
GRAY_ARRAY   = np.array(GRAY_CODE, dtype=np.int64)


def decisions(softs, thresholds):
    level = (softs[:, None] >= np.array(thresholds, dtype=np.int64)).sum(axis=1)
    packed = GRAY_ARRAY[level].reshape(LANES // 4, 4) @ BYTE_WEIGHTS
    return int.from_bytes(packed.astype(np.uint8).tobytes(), "little")
