# ============================================================================
# test_datapath.py : latency, table and threshold timing
# ============================================================================

import pytest

from model.arith import tile_tables
from model.ffe_model import ADDR_MASTER, ADDR_THR0
from model.tests.driver import Driver, random_beat

LATENCY = 7


# ---------------------------------------------------------------- setup
def configured(taps=12, seed=1, valid=lambda edge: 1):
    driver = Driver(taps, seed)
    driver.reset()
    rng = driver.rng
    for g in range(taps // 3):
        for a in range(1, 8):
            driver.write(ADDR_MASTER + 32 * g + 4 * a, rng.randint(-6000, 6000))
    for k, threshold in enumerate((-900, 0, 900)):
        driver.write(ADDR_THR0 + 4 * k, threshold & 0x3FFF)
    driver.run(4)
    driver.traffic = lambda edge: (random_beat(rng), valid(edge))
    return driver


def previous_valid(driver, edge):
    for earlier in range(edge - 1, driver.model.last_core_reset, -1):
        if driver.inputs[earlier]["smp_valid"]:
            return earlier
    return None


def expected(driver, beat_edge, tables, thresholds):
    return driver.expected_decisions(beat_edge, previous_valid(driver, beat_edge),
                                     tables, thresholds)


# ---------------------------------------------------------------- latency
@pytest.mark.parametrize("taps", (9, 12, 15))
def test_latency_is_eight_with_gaps(taps):
    driver = configured(taps, seed=taps, valid=lambda edge: int(edge % 7 != 3 and edge % 11 != 5))
    start = driver.next_edge
    driver.run(60)
    tables = tile_tables(driver.model.master)
    thresholds = (-900, 0, 900)

    for edge in range(start + LATENCY, driver.model.edge + 1):
        beat = edge - LATENCY
        out = driver.outputs[edge]
        assert out["dec_valid"] == driver.inputs[beat]["smp_valid"], edge
        if out["dec_valid"]:
            assert out["dec_data"] == expected(driver, beat, tables, thresholds), edge
        else:
            assert out["dec_data"] == 0


def test_first_beat_after_reset_uses_zero_history():
    driver = configured(seed=3, valid=lambda edge: 0)
    driver.traffic = None
    driver.reset()
    rng = driver.rng
    driver.traffic = lambda edge: (random_beat(rng), 1)
    first = driver.next_edge
    driver.run(LATENCY + 2)
    zero = [[0] * 7 for _ in range(4)]
    assert driver.outputs[first + LATENCY - 1]["dec_valid"] == 0
    assert driver.outputs[first + LATENCY]["dec_valid"] == 1
    assert driver.outputs[first + LATENCY]["dec_data"] == \
        driver.expected_decisions(first, None, zero, (0, 0, 0))


# ---------------------------------------------------------------- tables
def test_master_write_reaches_tiles_three_edges_later():
    driver = configured(seed=4)
    old_master = driver.model.master
    address = ADDR_MASTER + 4 * 1
    value = old_master[0][0] + (24000 if old_master[0][0] < 0 else -24000)
    apply_edge = driver.next_edge + 5 - (driver.next_edge % 2)
    driver.write_applied_at(address, value & 0xFFFF, apply_edge)
    driver.run(12)

    new_master = driver.model.master
    assert new_master[0][0] == value
    assert driver.states[apply_edge - 1].master is old_master
    assert driver.states[apply_edge].master is new_master
    assert [driver.states[apply_edge + i].sent for i in range(4)] == [False, True, False, False]
    assert driver.states[apply_edge + 2].tile == tile_tables(old_master)
    assert driver.states[apply_edge + 3].tile == tile_tables(new_master)

    # a beat captured at edge k reads the tile tables in force after edge k + 2
    thresholds = (-900, 0, 900)
    for beat in range(apply_edge - 3, apply_edge + 4):
        tables = tile_tables(new_master if beat >= apply_edge + 1 else old_master)
        other = tile_tables(old_master if beat >= apply_edge + 1 else new_master)
        got = driver.outputs[beat + LATENCY]["dec_data"]
        assert got == expected(driver, beat, tables, thresholds), beat
        assert got != expected(driver, beat, other, thresholds), beat


# ---------------------------------------------------------------- thresholds
def test_threshold_write_reaches_beats_four_before_its_edge():
    driver = configured(seed=5)
    tables = tile_tables(driver.model.master)
    apply_edge = driver.next_edge + 9 - (driver.next_edge % 2)
    driver.write_applied_at(ADDR_THR0 + 4, 2500, apply_edge)
    driver.run(12)

    old = (-900, 0, 900)
    new = (-900, 2500, 900)
    for beat in range(apply_edge - 8, apply_edge + 2):
        used = new if beat >= apply_edge - 4 else old
        other = old if used is new else new
        got = driver.outputs[beat + LATENCY]["dec_data"]
        assert got == expected(driver, beat, tables, used), beat
        assert got != expected(driver, beat, tables, other), beat
