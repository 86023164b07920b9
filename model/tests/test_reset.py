# ============================================================================
# test_reset.py : core and control port resets
# ============================================================================

from model.ffe_model import ADDR_CTRL, ADDR_MASTER, ADDR_TE, FfeModel
from model.tests.driver import Driver
from model.tests.test_adapt import APPLY, adapting, tick_edge, update_edges
from model.tests.test_datapath import LATENCY, configured

OKAY   = 0b00
SLVERR = 0b10
ZERO   = [[0] * 7 for _ in range(4)]
READY  = ("s_axi_awready", "s_axi_wready", "s_axi_arready")


def offer_write(address, data):
    return dict(s_axi_awaddr=address, s_axi_awvalid=1, s_axi_wdata=data,
                s_axi_wstrb=0xF, s_axi_wvalid=1)


# ---------------------------------------------------------------- power-up
def step_until(model, edge, rst_core_n, s_axi_aresetn):
    while model.edge < edge:
        out = model.step({"rst_core_n": rst_core_n, "s_axi_aresetn": s_axi_aresetn})
    return out


def test_outputs_unknown_until_each_reset():
    both = FfeModel(12)
    out = step_until(both, 3, 0, 0)
    assert set(v for k, v in out.items() if k != "scan_out") == {None}
    assert out["scan_out"] == 0
    assert both.master is None and both.updates is None and both.tile_tables is None
    out = step_until(both, 4, 0, 0)
    assert both.core_in_reset() and both.cfg_in_reset()
    assert (out["dec_valid"], out["dec_data"], out["s_axi_awready"], out["s_axi_bvalid"]) == \
        (0, 0, 0, 0)
    assert both.master == ZERO and both.tile_tables == ZERO

    cfg_only = FfeModel(12)
    out = step_until(cfg_only, 4, 1, 0)
    assert cfg_only.cfg_in_reset() and cfg_only.core_in_reset() is False
    assert out["s_axi_arready"] == 0 and out["dec_valid"] is None

    short = FfeModel(12)
    step_until(short, 3, 1, 0)
    out = step_until(short, 8, 1, 1)
    assert short.last_cfg_reset == 6
    assert (out["s_axi_awready"], out["s_axi_wready"], out["s_axi_arready"]) == (1, 1, 1)

    core_only = FfeModel(12)
    out = step_until(core_only, 4, 0, 1)
    assert core_only.core_in_reset() and not core_only.cfg_in_reset()
    assert out["dec_valid"] == 0 and out["s_axi_arready"] is None


# ---------------------------------------------------------------- core reset
def test_core_reset_in_traffic():
    driver = configured(seed=21)
    driver.write(ADDR_CTRL, 0x3)
    driver.wait_ready()
    start = driver.next_edge
    driver.run(6)

    # rst_core_n low at four edges from `low`, the core logic is reset four edges later
    low = driver.next_edge
    reset_flags = []
    for i in range(30):
        offer = offer_write(ADDR_TE, 4321) if i >= 4 else {}
        seen = driver.out
        edge = driver.next_edge
        driver.step(rst_core_n=0 if i < 4 else 1, **offer)
        reset_flags.append(driver.model.core_in_reset())
        if offer and edge % 2 == 0 and seen["s_axi_awready"] and seen["s_axi_wready"]:
            accept = edge
            break
    driver.run(40)

    assert reset_flags[:8] == [False] * 4 + [True] * 4
    assert accept == low + 8
    assert driver.states[accept + 1].te == 4321
    assert driver.outputs[accept + 2]["s_axi_bresp"] == OKAY

    # READY seen low at every clk_cfg edge at which the core logic is reset
    for edge in range(start, low + 12):
        if edge % 2 == 0 and low + 4 <= edge + 2 <= low + 7:
            assert tuple(driver.outputs[edge][name] for name in READY) == (0, 0, 0), edge

    # pipeline and registers cleared, then the first beat after reset uses zero tables
    assert driver.outputs[low + 3]["dec_valid"] == 1
    for edge in range(low + 4, low + 8 + LATENCY):
        assert driver.outputs[edge]["dec_valid"] == 0
        assert driver.outputs[edge]["dec_data"] == 0
    assert driver.states[low + 4].master == ZERO
    assert driver.states[low + 4].ctrl == 0
    assert driver.states[low + 4].updates == 0
    assert driver.states[low + 4].tile == ZERO
    first = low + 8
    assert driver.outputs[first + LATENCY]["dec_valid"] == 1
    assert driver.outputs[first + LATENCY]["dec_data"] == \
        driver.expected_decisions(first, None, ZERO, (0, 0, 0))


def test_tables_cleared_and_sent_again_after_core_reset():
    driver = configured(seed=24)
    driver.wait_ready()
    held = driver.model.tile_tables
    assert held != ZERO

    # a master write applied at the edge before the first reset edge is never sent
    low = driver.next_edge
    driver.run(2, rst_core_n=0)
    accept = driver.next_edge
    driver.step(rst_core_n=0, **offer_write(ADDR_MASTER + 4, 0x2345))
    driver.step(rst_core_n=0)
    first = low + 4
    driver.run(12)
    last = driver.model.last_core_reset

    assert driver.outputs[accept - 2]["s_axi_awready"] == 1
    assert driver.states[accept + 1].master[0][0] == 0x2345
    assert (first, last) == (accept + 2, accept + 5)
    assert driver.states[first - 1].tile == held
    for edge in range(first, driver.model.edge + 1):
        assert driver.states[edge].tile == ZERO, edge
    assert [driver.states[last + i].sent for i in range(4)] == [False, True, False, False]

    # the first master write after the reset takes the usual three edges
    result = driver.write(ADDR_MASTER + 4, 0x1230)
    change = result["write_accept"] + 1
    driver.run(4)
    assert driver.states[change + 1].sent
    assert driver.states[change + 2].tile == ZERO
    assert driver.states[change + 3].tile[0][0] == 0x123


def test_access_applied_at_core_reset_edge():
    driver = Driver(12)
    driver.reset()
    driver.write(ADDR_TE, 55)
    driver.wait_ready()
    driver.step()
    low = driver.next_edge
    assert low % 2 == 1
    driver.run(3, rst_core_n=0)
    accept = driver.next_edge
    driver.step(rst_core_n=0, s_axi_araddr=ADDR_TE, s_axi_arvalid=1, **offer_write(ADDR_MASTER + 4, 9))
    driver.run(8)

    assert driver.outputs[accept - 1]["s_axi_awready"] == 1
    assert driver.outputs[accept]["s_axi_awready"] == 0
    assert driver.states[accept + 1].updates == 0 and driver.model.last_core_reset >= accept + 1
    assert driver.outputs[accept + 2]["s_axi_bresp"] == SLVERR
    assert driver.outputs[accept + 4]["s_axi_rresp"] == SLVERR
    assert driver.outputs[accept + 4]["s_axi_rdata"] == 0
    assert driver.model.master == ZERO


def test_read_answered_across_core_reset():
    driver = Driver(12)
    driver.reset()
    driver.write(ADDR_TE, 66)
    driver.wait_ready()
    driver.run(2, rst_core_n=0)
    accept = driver.next_edge
    driver.step(rst_core_n=0, s_axi_araddr=ADDR_TE, s_axi_arvalid=1)
    driver.run(5, rst_core_n=0)

    # sampled at accept + 1, answered while the core logic is reset
    assert driver.states[accept + 1].te == 66
    assert driver.states[accept + 2].te == 0
    assert driver.model.last_core_reset == accept + 5
    assert driver.outputs[accept + 4]["s_axi_rdata"] == 66
    assert driver.outputs[accept + 4]["s_axi_rresp"] == OKAY


def test_ticks_restart_after_core_reset():
    driver = adapting(lambda edge: 1, 0x1 | (1 << 4), seed=22)
    driver.run(31)
    driver.to_cfg_edge()
    driver.run(5, rst_core_n=0)
    driver.wait_ready()
    reset_edge = driver.model.last_core_reset
    driver.write(ADDR_CTRL, 0x1 | (1 << 4))
    enabled = driver.model.edge
    driver.run(60)

    ticks = [tick_edge(driver, t) for t in range(12)]
    assert ticks[0] == reset_edge + 12
    expected = [tick + APPLY for tick in ticks
                if tick > enabled and tick + APPLY <= driver.model.edge]
    assert len(expected) >= 4
    assert update_edges(driver, enabled + 1) == expected


# ---------------------------------------------------------------- control port reset
def twin_drivers():
    drivers = []
    for _ in range(2):
        driver = configured(seed=23)
        driver.write(ADDR_TE, 5)
        driver.wait_ready()
        drivers.append(driver)
    return drivers


def test_cfg_reset_alone_in_traffic():
    quiet, driver = twin_drivers()
    assert quiet.next_edge == driver.next_edge
    accept = driver.next_edge

    # responses pending with READY low on the response channels, aresetn low at accept + 2 and + 4
    ports = [dict(s_axi_araddr=ADDR_TE, s_axi_arvalid=1, **offer_write(ADDR_TE, 777)), {},
             dict(s_axi_aresetn=0), {}, dict(s_axi_aresetn=0), {}]
    flags = []
    for i in range(20):
        driver.step(s_axi_bready=0, s_axi_rready=0, **(ports[i] if i < len(ports) else {}))
        quiet.step()
        flags.append(driver.model.cfg_in_reset())

    assert flags[:12] == [False] * 6 + [True] * 4 + [False] * 2
    assert driver.states[accept + 1].te == 777
    assert [driver.outputs[accept + i]["s_axi_bvalid"] for i in range(8)] == [0, 0, 1, 1, 1, 1, 0, 0]
    assert [driver.outputs[accept + i]["s_axi_rvalid"] for i in range(8)] == [0, 0, 0, 0, 1, 1, 0, 0]
    for edge in range(accept, accept + 20):
        if edge < accept + 10:
            assert tuple(driver.outputs[edge][name] for name in READY) == (0, 0, 0), edge
        else:
            assert tuple(driver.outputs[edge][name] for name in READY) == (1, 1, 1), edge
        assert driver.outputs[edge]["s_axi_bvalid"] == 0 or edge < accept + 6
        assert driver.outputs[edge]["s_axi_rvalid"] == 0 or edge < accept + 6

    # the datapath and adaptation go on unchanged
    for edge in range(accept, driver.model.edge + 1):
        assert driver.outputs[edge]["dec_data"] == quiet.outputs[edge]["dec_data"]
        assert driver.outputs[edge]["dec_valid"] == quiet.outputs[edge]["dec_valid"]
    assert driver.model.master == quiet.model.master
    assert driver.read(ADDR_TE)["rdata"] == 777


def test_first_access_after_cfg_reset():
    driver = Driver(12)
    driver.reset()
    driver.run(4, s_axi_aresetn=0)

    # VALID may rise only after an edge at which aresetn is seen high
    driver.run(2)
    result = driver.access(write=(ADDR_TE, 12), read=ADDR_TE)
    assert result["write_accept"] == driver.model.last_cfg_reset + 4
    assert result["read_accept"] == result["write_accept"]
    assert result["bresp"] == OKAY and result["rdata"] == 0
    assert driver.read(ADDR_TE)["rdata"] == 12


def test_aresetn_ignored_at_odd_edges():
    driver = Driver(12)
    driver.reset()
    driver.step()
    driver.step(s_axi_aresetn=0)
    driver.run(8)
    assert driver.model.last_cfg_reset < driver.model.edge - 10
