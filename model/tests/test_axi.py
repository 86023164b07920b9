# ============================================================================
# test_axi.py : control port handshakes, latencies and responses
# ============================================================================

import pytest

from model.ffe_model import (
    ADDR_CAP_CTRL, ADDR_CAP_VALID, ADDR_CTRL, ADDR_ID, ADDR_MASTER, ADDR_RAM, ADDR_REF0,
    ADDR_TE, ADDR_THR0, ADDR_UPDATES,
)
from model.tests.driver import Driver

OKAY   = 0b00
SLVERR = 0b10

READY = ("s_axi_awready", "s_axi_wready", "s_axi_arready")


# ---------------------------------------------------------------- setup
def idle_driver(taps=12):
    driver = Driver(taps)
    driver.reset()
    return driver


def offer_write(address, data, strobes=0xF):
    return dict(s_axi_awaddr=address, s_axi_awvalid=1, s_axi_wdata=data,
                s_axi_wstrb=strobes, s_axi_wvalid=1)


def ready(driver, edge):
    return tuple(driver.outputs[edge][name] for name in READY)


# ---------------------------------------------------------------- write timing
def test_write_latency_and_ready_timing():
    driver = idle_driver()
    accept = driver.next_edge
    assert ready(driver, accept - 1) == (1, 1, 1)
    driver.step(**offer_write(ADDR_TE, 0x1234), s_axi_bready=0)
    driver.run(7, s_axi_bready=0)

    assert driver.states[accept].te == 0
    assert driver.states[accept + 1].te == 0x1234
    assert ready(driver, accept) == (0, 0, 0)
    assert [driver.outputs[accept + i]["s_axi_bvalid"] for i in range(8)] == [0, 0, 1, 1, 1, 1, 1, 1]
    assert driver.outputs[accept + 2]["s_axi_bresp"] == OKAY

    # response taken at accept + 8, READY high again after the next clk_cfg edge
    handshake = driver.next_edge
    driver.run(6)
    assert driver.outputs[handshake]["s_axi_bvalid"] == 0
    assert ready(driver, handshake) == (0, 0, 0)
    assert ready(driver, handshake + 1) == (0, 0, 0)
    assert ready(driver, handshake + 2) == (1, 1, 1)


def test_read_latency_and_ready_timing():
    driver = idle_driver()
    driver.write(ADDR_TE, 77)
    driver.wait_ready()
    accept = driver.next_edge
    driver.step(s_axi_araddr=ADDR_TE, s_axi_arvalid=1, s_axi_rready=0)
    driver.run(7, s_axi_rready=0)

    assert ready(driver, accept) == (0, 0, 0)
    assert [driver.outputs[accept + i]["s_axi_rvalid"] for i in range(8)] == [0, 0, 0, 0, 1, 1, 1, 1]
    assert driver.outputs[accept + 4]["s_axi_rdata"] == 77
    assert driver.outputs[accept + 4]["s_axi_rresp"] == OKAY

    handshake = driver.next_edge
    driver.run(4)
    assert driver.outputs[handshake]["s_axi_rvalid"] == 0
    assert ready(driver, handshake) == (0, 0, 0)
    assert ready(driver, handshake + 2) == (1, 1, 1)


def test_read_and_write_at_one_edge_read_returns_old_value():
    driver = idle_driver()
    driver.write(ADDR_TE, 5)
    result = driver.access(write=(ADDR_TE, 9), read=ADDR_TE)
    assert result["write_accept"] == result["read_accept"]
    assert result["rdata"] == 5
    assert result["write_done"] == result["write_accept"] + 4
    assert result["read_done"] == result["read_accept"] + 6
    assert driver.read(ADDR_TE)["rdata"] == 9


@pytest.mark.parametrize("first", ("aw", "w"))
def test_address_and_data_in_either_order(first):
    driver = idle_driver()
    channel = {"aw": dict(s_axi_awaddr=ADDR_TE, s_axi_awvalid=1),
               "w": dict(s_axi_wdata=321, s_axi_wstrb=0xF, s_axi_wvalid=1)}
    second = "w" if first == "aw" else "aw"
    early = driver.next_edge
    driver.step(**channel[first])
    driver.run(3)
    late = driver.next_edge
    driver.step(**channel[second])
    driver.run(5)

    own, other = ("s_axi_awready", "s_axi_wready") if first == "aw" else \
        ("s_axi_wready", "s_axi_awready")
    assert driver.outputs[early][own] == 0
    assert driver.outputs[early][other] == 1
    assert driver.outputs[early]["s_axi_arready"] == 1
    assert driver.states[late].te == 0
    assert driver.states[late + 1].te == 321
    assert driver.outputs[late + 2]["s_axi_bvalid"] == 1


def test_read_between_address_and_data_holds_write_data():
    driver = idle_driver()
    driver.write(ADDR_TE, 11)
    driver.wait_ready()
    aw_edge = driver.next_edge
    driver.step(s_axi_awaddr=ADDR_TE, s_axi_awvalid=1)
    driver.step()
    read_edge = driver.next_edge
    driver.step(s_axi_araddr=ADDR_TE, s_axi_arvalid=1)
    driver.step()
    driver.run(12, s_axi_wdata=22, s_axi_wstrb=0xF, s_axi_wvalid=1)

    # the read goes first, and W waits until READY rises after the read response
    assert driver.outputs[aw_edge]["s_axi_awready"] == 0
    assert driver.outputs[aw_edge]["s_axi_arready"] == 1
    assert driver.outputs[read_edge]["s_axi_wready"] == 0
    assert driver.outputs[read_edge + 4]["s_axi_rdata"] == 11
    assert driver.outputs[read_edge + 6]["s_axi_wready"] == 0
    assert driver.outputs[read_edge + 8]["s_axi_wready"] == 1
    assert driver.states[read_edge + 10].te == 11
    assert driver.states[read_edge + 11].te == 22
    assert driver.outputs[read_edge + 12]["s_axi_bvalid"] == 1


# ---------------------------------------------------------------- registers
@pytest.mark.parametrize("taps", (9, 12, 15))
def test_id_holds_taps(taps):
    driver = idle_driver(taps)
    assert driver.read(ADDR_ID)["rdata"] == 0x46464500 + taps


def test_register_fields_and_sign_extension():
    driver = idle_driver()
    driver.write(ADDR_CTRL, 0xFFFFFFFF)
    assert driver.read(ADDR_CTRL)["rdata"] == 0x73
    driver.write(ADDR_CTRL, 0)
    driver.write(ADDR_TE, 0xFFFFFFFF)
    assert driver.read(ADDR_TE)["rdata"] == 0x3FFF
    driver.write(ADDR_THR0 + 8, 0xFFFFE000)
    assert driver.read(ADDR_THR0 + 8)["rdata"] == 0x2000
    driver.write(ADDR_REF0 + 12, 0x1FFF)
    assert driver.read(ADDR_REF0 + 12)["rdata"] == 0x1FFF
    driver.write(ADDR_MASTER + 32 * 3 + 4 * 7, 0x12348000)
    assert driver.read(ADDR_MASTER + 32 * 3 + 4 * 7)["rdata"] == 0xFFFF8000
    assert driver.model.master[3][6] == -32768
    assert driver.read(ADDR_UPDATES)["rdata"] == 0
    assert driver.read(ADDR_CAP_CTRL)["rdata"] == 0


# ---------------------------------------------------------------- SLVERR
@pytest.mark.parametrize("address", (0x000C, 0x0006, 0x001C, 0x0030 + 4, 0x0124,
                                     ADDR_MASTER, ADDR_MASTER + 32 * 4 + 4, ADDR_MASTER + 2,
                                     ADDR_RAM + 2, 0x5000, 0xFFFC))
def test_unlisted_address(address):
    driver = idle_driver()
    assert driver.read(address)["rresp"] == SLVERR
    assert driver.read(address)["rdata"] == 0
    assert driver.write(address, 0xFFFF)["bresp"] == SLVERR


@pytest.mark.parametrize("address", (ADDR_ID, ADDR_UPDATES, ADDR_CAP_VALID, ADDR_CAP_VALID + 32,
                                     ADDR_RAM, ADDR_RAM + 4, 0x4FFC))
def test_write_of_read_only_register(address):
    driver = idle_driver()
    assert driver.write(address, 1)["bresp"] == SLVERR
    assert driver.read(address)["rresp"] == OKAY
    assert driver.read(ADDR_CAP_CTRL)["rdata"] == 0


@pytest.mark.parametrize("strobes", (0x0, 0x7, 0xE, 0x1))
def test_partial_strobes(strobes):
    driver = idle_driver()
    driver.write(ADDR_TE, 100)
    assert driver.write(ADDR_TE, 200, strobes=strobes)["bresp"] == SLVERR
    assert driver.read(ADDR_TE)["rdata"] == 100


def test_master_write_while_adapting():
    driver = idle_driver()
    address = ADDR_MASTER + 4 * 3
    driver.write(ADDR_CTRL, 0x1)
    assert driver.write(address, 500)["bresp"] == SLVERR
    assert driver.model.master[0][2] == 0
    driver.write(ADDR_CTRL, 0x3)
    assert driver.write(address, 500)["bresp"] == OKAY
    driver.write(ADDR_CTRL, 0x0)
    assert driver.write(address, 600)["bresp"] == OKAY
    assert driver.read(address)["rdata"] == 600
