# ============================================================================
# test_capture.py : capture memories, valid record and busy timing
# ============================================================================

from model.arith import tile_tables
from model.ffe_model import ADDR_CAP_CTRL, ADDR_CAP_VALID, ADDR_RAM
from model.tests.test_datapath import LATENCY, configured, expected

OKAY   = 0b00
SLVERR = 0b10
DEPTH  = 256
LEAD   = 7
START  = 2
DONE   = 257


# ---------------------------------------------------------------- expected words
def expected_word(driver, ram, entry_edge):
    samples = (driver.inputs[entry_edge]["smp_data"] >> (48 * ram)) & ((1 << 48) - 1)
    decisions = (driver.outputs[entry_edge]["dec_data"] >> (16 * ram)) & 0xFFFF
    return samples | (decisions << 48)


def ram_address(ram, index, half):
    return ADDR_RAM + 8 * (DEPTH * ram + index) + 4 * half


def gappy(edge):
    return int(edge % 5 != 2 and edge % 13 != 0)


def armed(seed):
    driver = configured(seed=seed, valid=gappy)
    driver.run(20)
    arm_edge = driver.next_edge + 3 - (driver.next_edge % 2)
    driver.write_applied_at(ADDR_CAP_CTRL, 1, arm_edge)
    return driver, arm_edge


# ---------------------------------------------------------------- capture
def test_capture_contents_record_and_busy_timing():
    driver, arm_edge = armed(31)
    c0 = arm_edge + START
    assert driver.states[arm_edge - 1].busy is False
    assert driver.states[arm_edge].busy is True
    driver.run_to(c0 + DONE + 2)

    assert driver.states[c0 + DONE - 1].busy is True
    assert driver.states[c0 + DONE - 1].done is False
    assert driver.states[c0 + DONE].busy is False
    assert driver.states[c0 + DONE].done is True

    model = driver.model
    for index in range(DEPTH):
        for ram in range(6):
            assert model.srams[ram][index] == expected_word(driver, ram, c0 + index), (ram, index)

    record = sum(driver.inputs[c0 - LEAD + n]["smp_valid"] << n for n in range(DEPTH + LEAD))
    assert model.cap_valid == record
    assert 0 < record < (1 << (DEPTH + LEAD)) - 1

    # decisions of the beat in entry i stand in entry i + 7
    tables = tile_tables(model.master)
    checked = 0
    for index in range(DEPTH - LATENCY):
        if driver.inputs[c0 + index]["smp_valid"]:
            full = sum(model.srams[ram][index + LATENCY] >> 48 << (16 * ram) for ram in range(6))
            assert full == expected(driver, c0 + index, tables, (-900, 0, 900))
            checked += 1
    assert checked > 150

    # readback over the control port
    for k in range(9):
        result = driver.read(ADDR_CAP_VALID + 4 * k)
        assert result["rresp"] == OKAY
        assert result["rdata"] == (record >> (32 * k)) & 0xFFFFFFFF
    for ram, index, half in ((0, 0, 0), (0, 0, 1), (5, 255, 1), (3, 100, 0), (2, 7, 1)):
        result = driver.read(ram_address(ram, index, half))
        assert result["rresp"] == OKAY
        assert result["rdata"] == (model.srams[ram][index] >> (32 * half)) & 0xFFFFFFFF
    assert driver.read(ADDR_CAP_CTRL)["rdata"] == 0b10


def test_requests_during_capture():
    driver, arm_edge = armed(32)
    c0 = arm_edge + START
    assert driver.read(ADDR_CAP_CTRL)["rdata"] == 0b01
    result = driver.read(ADDR_CAP_VALID)
    assert (result["rresp"], result["rdata"]) == (SLVERR, 0)
    result = driver.read(ram_address(1, 3, 0))
    assert (result["rresp"], result["rdata"]) == (SLVERR, 0)
    assert driver.write(ADDR_CAP_CTRL, 1)["bresp"] == SLVERR
    assert driver.write(ADDR_CAP_CTRL, 0)["bresp"] == OKAY

    # the running capture keeps its own timing
    driver.run_to(c0 + DONE + 1)
    assert driver.states[c0 + DONE - 1].busy and not driver.states[c0 + DONE].busy
    assert driver.read(ADDR_CAP_CTRL)["rdata"] == 0b10

    # a new arm clears DONE
    driver.write(ADDR_CAP_CTRL, 1)
    assert driver.read(ADDR_CAP_CTRL)["rdata"] == 0b01


def test_unwritten_word_reads_unknown():
    driver = configured(seed=33)
    result = driver.read(ram_address(4, 17, 1))
    assert result["rresp"] == OKAY and result["rdata"] is None


def test_memories_kept_over_core_reset():
    driver, arm_edge = armed(34)
    driver.run_to(arm_edge + START + DONE + 1)
    words = [list(ram) for ram in driver.model.srams]
    driver.traffic = None
    driver.reset(cfg=False)

    assert driver.model.srams == words
    result = driver.read(ram_address(5, 200, 0))
    assert result["rdata"] == words[5][200] & 0xFFFFFFFF
    assert driver.read(ADDR_CAP_VALID + 4)["rdata"] == 0
    assert driver.read(ADDR_CAP_CTRL)["rdata"] == 0


def test_core_reset_stops_capture():
    driver, arm_edge = armed(35)
    c0 = arm_edge + START
    driver.run_to(c0 + 50)
    driver.to_cfg_edge()
    low = driver.next_edge
    driver.run(4, rst_core_n=0)
    driver.run(20)

    reset_edge = low + 4
    assert driver.states[reset_edge].busy is False
    assert driver.states[reset_edge].done is False
    srams = driver.model.srams
    for index in range(DEPTH):
        write_edge = c0 + index + 2
        if write_edge < reset_edge:
            assert srams[0][index] == expected_word(driver, 0, c0 + index)
        else:
            assert srams[0][index] is None
    assert driver.read(ADDR_CAP_VALID)["rdata"] == 0
