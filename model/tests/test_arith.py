# ============================================================================
# test_arith.py : equalizer, slicer and update arithmetic
# ============================================================================

import itertools
import random

import numpy as np
import pytest

from model.arith import (
    LANES, BeatEqualizer, decisions, direct_sum, da_sum, gray, slice_level,
    soft_from_sum, soft_output, sum_width, tables_from_coefficients, tile_tables,
    update_masters,
)

TAPS_CHOICES = (9, 12, 15)
RAILS        = (2047, -2048)


# ---------------------------------------------------------------- sum width
def worst_group_sum(direction):
    """Largest signed sum of group 0 over rail tables and samples of -32, 0 or +31."""
    best = 0
    for samples in itertools.product((31, -32, 0), repeat=3):
        window = [0] * (8 + LANES)
        window[8], window[7], window[6] = samples
        for table in itertools.product(RAILS, repeat=7):
            tables = [list(table), [0] * 7, [0] * 7]
            best = max(best, direction * da_sum(window, tables, 0, 9))
    return best


@pytest.mark.parametrize("taps", TAPS_CHOICES)
def test_sum_fits_sum_width_at_rails(taps):
    groups = taps // 3
    width = sum_width(taps)
    assert width == {9: 20, 12: 20, 15: 21}[taps]

    # x_j = +31 and x_(j-1) = -32 in every group selects T[1] on planes 0 to 4
    # and T[2] on plane 5, which is the largest magnitude of a group
    history = taps - 1
    for high_sign in (1, -1):
        tables = [[0] * 7 for _ in range(groups)]
        for g in range(groups):
            tables[g][0] = 2047 if high_sign > 0 else -2048
            tables[g][1] = -2048 if high_sign > 0 else 2047
        window = [0] * (history + LANES)
        j = LANES - 1
        for g in range(groups):
            window[history + j - 3 * g] = 31
            window[history + j - 3 * g - 1] = -32
        y = da_sum(window, tables, j, taps)
        expected = groups * (31 * 2047 + 32 * 2048) if high_sign > 0 \
            else -groups * (31 * 2048 + 32 * 2047)
        assert y == expected
        assert -(1 << (width - 1)) <= y < (1 << (width - 1))
        assert abs(y) >= 1 << (width - 2)


@pytest.mark.parametrize("taps", TAPS_CHOICES)
def test_every_rail_table_fits_sum_width(taps):
    rng = random.Random(taps)
    width = sum_width(taps)
    groups = taps // 3
    history = taps - 1
    for _ in range(200):
        tables = [[rng.choice(RAILS) for _ in range(7)] for _ in range(groups)]
        window = [rng.choice((-32, 31)) for _ in range(history + LANES)]
        for j in range(LANES):
            y = da_sum(window, tables, j, taps)
            assert -(1 << (width - 1)) <= y < (1 << (width - 1))


def test_group_bound_by_search():
    assert worst_group_sum(1) == 31 * 2047 + 32 * 2048
    assert worst_group_sum(-1) == 31 * 2048 + 32 * 2047


# ---------------------------------------------------------------- DA against direct form
@pytest.mark.parametrize("taps", TAPS_CHOICES)
def test_da_equals_direct_sum_with_consistent_tables(taps):
    rng = random.Random(100 + taps)
    for _ in range(30):
        coefficients = [rng.randint(-682, 682) for _ in range(taps)]
        tables = tables_from_coefficients(coefficients)
        assert all(-2048 <= t <= 2047 for group in tables for t in group)
        window = [rng.randint(-32, 31) for _ in range(taps - 1 + LANES)]
        for j in range(LANES):
            assert da_sum(window, tables, j, taps) == direct_sum(window, coefficients, j)


def test_da_of_rail_coefficients():
    coefficients = [-682] * 12
    tables = tables_from_coefficients(coefficients)
    window = [-32] * (11 + LANES)
    assert da_sum(window, tables, 0, 12) == 12 * 682 * 32


@pytest.mark.parametrize("taps", TAPS_CHOICES)
def test_vector_path_equals_scalar_path(taps):
    rng = random.Random(200 + taps)
    for _ in range(40):
        tables = [[rng.choice((2047, -2048, rng.randint(-2048, 2047))) for _ in range(7)]
                  for _ in range(taps // 3)]
        window = [rng.choice((-32, 31, rng.randint(-32, 31))) for _ in range(taps - 1 + LANES)]
        codes = np.array([v & 63 for v in window], dtype=np.int64)
        softs = BeatEqualizer(tables, taps).soft_outputs(codes)
        assert [int(s) for s in softs] == [soft_output(window, tables, j, taps)
                                           for j in range(LANES)]
        thresholds = [rng.randint(-3000, 3000) for _ in range(3)]
        code = sum(gray(slice_level(int(s), thresholds)) << (2 * j) for j, s in enumerate(softs))
        assert decisions(softs, thresholds) == code


# ---------------------------------------------------------------- soft output
def test_soft_output_floor_and_clamp():
    assert soft_from_sum(7) == 1
    assert soft_from_sum(-1) == -1
    assert soft_from_sum(-4) == -1
    assert soft_from_sum(-5) == -2
    assert soft_from_sum(4 * 8191 + 3) == 8191
    assert soft_from_sum(4 * 8192) == 8191
    assert soft_from_sum(-4 * 8192) == -8192
    assert soft_from_sum(-4 * 8192 - 1) == -8192
    assert soft_from_sum(-515972) == -8192


# ---------------------------------------------------------------- slicer
def test_slicer_levels_and_gray_code():
    thresholds = (-100, 0, 100)
    assert slice_level(-101, thresholds) == 0
    assert slice_level(-100, thresholds) == 1
    assert slice_level(-1, thresholds) == 1
    assert slice_level(0, thresholds) == 2
    assert slice_level(99, thresholds) == 2
    assert slice_level(100, thresholds) == 3
    assert [gray(level) for level in range(4)] == [0b00, 0b01, 0b11, 0b10]


def test_slicer_threshold_order_is_free():
    rng = random.Random(5)
    for _ in range(200):
        thresholds = [rng.randint(-8192, 8191) for _ in range(3)]
        soft = rng.randint(-8192, 8191)
        expected = slice_level(soft, sorted(thresholds))
        for order in itertools.permutations(thresholds):
            assert slice_level(soft, order) == expected


# ---------------------------------------------------------------- adaptation
def test_group_saturation_keeps_table_relation():
    master = [[0] * 7 for _ in range(4)]
    samples = [31, 31, 31] + [1] * 9
    history = []
    for _ in range(3):
        master = update_masters(master, samples, +1, 7)
        history.append([list(group) for group in master])

    # group 0 saturates on the third tick and holds as a whole
    assert history[1][0] == [3968 * 2, 3968 * 2, 3968 * 4, 3968 * 2, 3968 * 4, 3968 * 4, 11904 * 2]
    assert master[0] == history[1][0]
    assert master[0][6] == master[0][0] + master[0][1] + master[0][3]

    # groups 1 to 3 have small sums and keep updating
    assert master[1] == [3 * 128, 3 * 128, 6 * 128, 3 * 128, 6 * 128, 6 * 128, 9 * 128]


def test_group_saturation_at_negative_rail():
    master = [[-32000] * 7, [0] * 7, [0] * 7]
    samples = [5, 5, 5, 0, 0, 0, 0, 0, 0]
    result = update_masters(master, samples, -1, 7)
    assert result[0] == [-32000] * 7
    assert result[1] == [0] * 7


def test_group_update_reaches_rail_exactly():
    master = [[32767 - 31 * 128] + [0] * 6]
    result = update_masters(master, [31, 0, 0], +1, 7)
    assert result[0][0] == 32767


def test_tile_table_is_floor_of_master():
    assert tile_tables([[-1, -16, -17, 15, 16, 32767, -32768]]) == \
        [[-1, -1, -2, 0, 1, 2047, -2048]]
