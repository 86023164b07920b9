# ============================================================================
# test_adapt.py : update ticks, fresh rule and master updates
# ============================================================================

from model.arith import (
    LANES, slice_level, slot_samples, soft_output, tile_tables, to_signed, update_masters,
)
from model.ffe_model import ADDR_CTRL, ADDR_MASTER, ADDR_REF0, ADDR_TE, ADDR_THR0
from model.tests.driver import Driver, random_beat

PERIOD     = 12
APPLY      = 8
TAKE       = 3
ADAPT_EN   = 0x1
FREEZE     = 0x2
REFERENCES = (-3000, -1000, 1000, 3000)


# ---------------------------------------------------------------- setup
def adapting(valid, ctrl, te=0, seed=7, reset_edges=8):
    """Driver after a core reset whose last edge is odd for 8 reset edges, so E_t + 8 is odd."""
    driver = Driver(12, seed)
    driver.reset(edges=reset_edges)
    assert driver.model.last_core_reset % 2 == (reset_edges + 1) % 2
    for k, reference in enumerate(REFERENCES):
        driver.write(ADDR_REF0 + 4 * k, reference & 0x3FFF)
    driver.write(ADDR_TE, te)
    if ctrl is not None:
        driver.write(ADDR_CTRL, ctrl)
    rng = driver.rng
    driver.traffic = lambda edge: (random_beat(rng), valid(edge))
    return driver


def tick_edge(driver, t):
    return driver.model.last_core_reset + PERIOD * (t + 1)


def first_tick_after(driver, edge):
    t = 0
    while tick_edge(driver, t) <= edge:
        t += 1
    return t


def update_edges(driver, start):
    return [edge for edge in range(start, driver.model.edge + 1)
            if driver.states[edge].updates != driver.states[edge - 1].updates]


def expected_update(driver, t, threshold_edge=2):
    """Master after tick t, computed from the inputs with the scalar helpers."""
    tick = tick_edge(driver, t)
    beat = max(edge for edge in range(driver.model.last_core_reset + 1, tick - 1)
               if driver.inputs[edge]["smp_valid"])
    previous = [edge for edge in range(driver.model.last_core_reset + 1, beat)
                if driver.inputs[edge]["smp_valid"]]
    window = driver.window(beat, previous[-1] if previous else None)
    slot = t % LANES
    soft = soft_output(window, driver.states[tick].tile, slot, 12)
    thresholds = [to_signed(v, 14) for v in driver.states[tick + threshold_edge].thr]
    level = slice_level(soft, thresholds)
    sign = 1 if REFERENCES[level] - soft >= 0 else -1
    step = (driver.states[tick].ctrl >> 4) & 7
    before = driver.states[tick + APPLY - 1].master
    return update_masters(before, slot_samples(window, slot, 12), sign, step)


# ---------------------------------------------------------------- tick edges
def test_ticks_fall_every_twelve_edges_from_reset():
    driver = adapting(lambda edge: 1, ADAPT_EN | (7 << 4))
    enabled = driver.model.edge
    driver.run(130)

    # traffic starts after the setup, so the first fresh tick follows its first load
    first = first_tick_after(driver, enabled + 2)
    ticks = [t for t in range(first, first + 20) if tick_edge(driver, t) + APPLY <= driver.model.edge]
    assert len(ticks) >= 8
    assert update_edges(driver, enabled + 1) == [tick_edge(driver, t) + APPLY for t in ticks]

    signs = set()
    for t in ticks:
        tick = tick_edge(driver, t)
        master = expected_update(driver, t)
        assert driver.states[tick + APPLY].master == master, t
        before = driver.states[tick + APPLY - 1].master
        signs.add(master[0][0] > before[0][0])
        if tick + APPLY + TAKE > driver.model.edge:
            continue

        # sent at the edge after the update, in the tiles two edges later
        assert driver.states[tick + APPLY + 1].sent
        assert driver.states[tick + APPLY + TAKE - 1].tile == tile_tables(before)
        assert driver.states[tick + APPLY + TAKE].tile == tile_tables(master)
    assert signs == {True, False}


def test_tick_uses_slot_of_its_count():
    driver = adapting(lambda edge: 1, ADAPT_EN | (2 << 4), seed=8)
    driver.run(PERIOD * 52)
    t = first_tick_after(driver, driver.model.edge - 40)
    assert t >= LANES
    tick = tick_edge(driver, t)
    assert driver.states[tick + APPLY].master == expected_update(driver, t)


def test_tick_level_uses_thresholds_of_its_slicer_edge():
    marks = {"start": 1 << 30}
    driver = adapting(lambda edge: int(edge >= marks["start"]), ADAPT_EN | (7 << 4), seed=14,
                      reset_edges=8)
    driver.write(ADDR_THR0 + 4, 1)
    driver.write(ADDR_THR0 + 8, 1)

    # tick t is the first fresh tick, so it sees zero tables, soft 0 and level 1
    t = first_tick_after(driver, driver.model.edge + 4)
    tick = tick_edge(driver, t)
    marks["start"] = tick - PERIOD - 1
    driver.write_applied_at(ADDR_THR0 + 4, 0, tick + 2)
    driver.run_to(tick + APPLY + 1)

    assert update_edges(driver, tick - PERIOD) == [tick + APPLY]
    master = driver.states[tick + APPLY].master
    assert master == expected_update(driver, t)
    assert master != expected_update(driver, t, threshold_edge=1)
    assert master[0][6] > 0


# ---------------------------------------------------------------- fresh rule
def test_held_beat_trains_once_and_nothing_before_first_beat():
    marks = {}
    driver = adapting(lambda edge: int(edge in marks.values()), ADAPT_EN | (3 << 4), seed=9)
    t0 = first_tick_after(driver, driver.model.edge + 24)

    # a load at E_t0 belongs to tick t0+1, a load at E_(t0+3) - 1 to tick t0+3
    marks["boundary"] = tick_edge(driver, t0) - 1
    marks["late"] = tick_edge(driver, t0 + 3) - 2
    start = driver.model.edge + 1
    driver.run(tick_edge(driver, t0 + 6) - driver.model.edge)

    assert update_edges(driver, start) == [tick_edge(driver, t0 + 1) + APPLY,
                                           tick_edge(driver, t0 + 3) + APPLY]
    assert driver.states[tick_edge(driver, t0 + 1) + APPLY].master == expected_update(driver, t0 + 1)
    assert driver.states[tick_edge(driver, t0 + 3) + APPLY].master == expected_update(driver, t0 + 3)


def test_no_update_without_valid_beats():
    driver = adapting(lambda edge: 0, ADAPT_EN | (7 << 4), seed=10)
    driver.run(PERIOD * 10)
    assert driver.model.updates == 0
    assert driver.model.master == [[0] * 7 for _ in range(4)]


# ---------------------------------------------------------------- enable, freeze and Te
def test_adapt_enable_and_freeze_read_at_apply_edge():
    driver = adapting(lambda edge: 1, None, seed=11)
    t = first_tick_after(driver, driver.model.edge + 4)

    driver.write_applied_at(ADDR_CTRL, ADAPT_EN | (2 << 4), tick_edge(driver, t) + APPLY)
    read = driver.read(ADDR_MASTER + 4, at=tick_edge(driver, t + 1) + APPLY - 1)
    assert read["read_accept"] == tick_edge(driver, t + 1) + APPLY - 1
    driver.write_applied_at(ADDR_CTRL, ADAPT_EN | FREEZE | (2 << 4), tick_edge(driver, t + 2) + APPLY)
    driver.run_to(tick_edge(driver, t + 5))

    assert update_edges(driver, tick_edge(driver, t)) == [tick_edge(driver, t + 1) + APPLY,
                                                          tick_edge(driver, t + 2) + APPLY]
    before = driver.states[tick_edge(driver, t + 1) + APPLY - 1].master[0][0]
    after = driver.states[tick_edge(driver, t + 1) + APPLY].master[0][0]
    assert before != after
    assert read["rdata"] == before & 0xFFFFFFFF


def test_error_threshold_is_inclusive():
    results = []
    for te in (3000, 3001):
        driver = adapting(lambda edge: 1, ADAPT_EN, te=te, seed=12)
        t = first_tick_after(driver, driver.model.edge + 2)
        driver.run_to(tick_edge(driver, t) + APPLY + 1)

        # zero tables give soft 0 and level 3, so e = REF3 = 3000
        results.append(driver.model.updates)
    assert results == [1, 0]


def test_threshold_read_at_error_edge():
    # Zero tables give soft 0 and level 3, so e = REF3 = 3000 against TE 3000 or 3001.
    # TE written at E_t + 6 is used by tick t, and TE written at E_t + 7 is not.
    for te, new_te, reset_edges, offset in ((3001, 3000, 8, 6), (3000, 3001, 9, 7)):
        driver = adapting(lambda edge: 1, ADAPT_EN, te=te, seed=13, reset_edges=reset_edges)
        t = first_tick_after(driver, driver.model.edge + 2)
        tick = tick_edge(driver, t)
        driver.write_applied_at(ADDR_TE, new_te, tick + offset)
        driver.run_to(tick + APPLY + 1)
        assert update_edges(driver, tick) == [tick + APPLY], (te, new_te)


def test_reference_read_at_error_edge():
    # With TE 4000, REF3 = 3000 applies no update and REF3 = 5000 does.
    # REF3 written at E_t + 6 is used by tick t, and REF3 written at E_t + 7 is not.
    for reset_edges, offset, applied in ((8, 6, True), (9, 7, False)):
        driver = adapting(lambda edge: 1, ADAPT_EN, te=4000, seed=13, reset_edges=reset_edges)
        t = first_tick_after(driver, driver.model.edge + 2)
        tick = tick_edge(driver, t)
        driver.write_applied_at(ADDR_REF0 + 12, 5000, tick + offset)
        driver.run_to(tick + APPLY + 1)
        assert update_edges(driver, tick) == ([tick + APPLY] if applied else []), offset
