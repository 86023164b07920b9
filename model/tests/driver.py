# ============================================================================
# driver.py : edge-level driver and expected values for model tests
# ============================================================================

import random

from model.arith import LANES, gray, pack_samples, slice_level, soft_output
from model.ffe_model import FfeModel

RESET_EDGES = 8
PATIENCE    = 200


def random_beat(rng):
    return [rng.randint(-32, 31) for _ in range(LANES)]


class State:
    """Core registers as they stand after one edge."""

    def __init__(self, master, tile, sent, updates, ctrl, te, thr, busy, done):
        self.busy = busy
        self.done = done
        self.master = master
        self.tile = tile
        self.sent = sent
        self.updates = updates
        self.ctrl = ctrl
        self.te = te
        self.thr = thr


class Driver:
    """Steps a model one edge at a time and keeps every input and output."""

    def __init__(self, taps=12, seed=1):
        self.model = FfeModel(taps)
        self.taps = taps
        self.rng = random.Random(seed)
        self.traffic = None
        self.inputs = []
        self.outputs = []
        self.states = []
        self.out = None

    # ------------------------------------------------------------ edges
    @property
    def next_edge(self):
        return self.model.edge + 1

    def step(self, **ports):
        inp = {"rst_core_n": 1, "s_axi_aresetn": 1, "s_axi_bready": 1, "s_axi_rready": 1,
               "smp_valid": 0}
        if self.traffic is not None:
            samples, valid = self.traffic(self.next_edge)
            inp["smp_data"] = pack_samples(samples)
            inp["smp_valid"] = valid
            inp["_samples"] = samples
        inp.update(ports)
        samples = inp.pop("_samples", None)
        self.out = self.model.step(inp)
        inp["_samples"] = samples
        self.inputs.append(inp)
        self.outputs.append(self.out)
        model = self.model
        self.states.append(State(model.master, model.tile_tables, model.tables_sent,
                                 model.updates, model.ctrl, model.te, tuple(model.thr),
                                 model.cap_busy, model.cap_done))
        return self.out

    def run(self, count, **ports):
        for _ in range(count):
            self.step(**ports)

    def run_to(self, edge, **ports):
        while self.next_edge < edge:
            self.step(**ports)

    def to_cfg_edge(self):
        if self.next_edge % 2:
            self.step()

    def wait_ready(self):
        """Runs until the next edge is a clk_cfg edge with all three READY seen high."""
        limit = self.next_edge + PATIENCE
        self.to_cfg_edge()
        while not (self.out["s_axi_awready"] and self.out["s_axi_wready"]
                   and self.out["s_axi_arready"]):
            assert self.next_edge < limit, "control port never became ready"
            self.run(2)

    # ------------------------------------------------------------ resets
    def reset(self, core=True, cfg=True, edges=RESET_EDGES):
        self.to_cfg_edge()
        low = {}
        if core:
            low["rst_core_n"] = 0
        if cfg:
            low["s_axi_aresetn"] = 0
        self.run(edges, **low)
        limit = self.next_edge + PATIENCE
        while self.out["s_axi_awready"] != 1 or self.model.core_in_reset():
            assert self.next_edge < limit, "control port never became ready"
            self.step()
        self.to_cfg_edge()

    # ------------------------------------------------------------ control port
    def access(self, write=None, read=None, strobes=0xF, at=None):
        """Offers a write and/or a read at one clk_cfg edge and waits for the answers."""
        if at is not None:
            self.run_to(at)
        self.to_cfg_edge()
        result = {}
        offer = {}
        if write is not None:
            offer.update(s_axi_awaddr=write[0], s_axi_awvalid=1, s_axi_wdata=write[1] & 0xFFFFFFFF,
                         s_axi_wstrb=strobes, s_axi_wvalid=1)
        if read is not None:
            offer.update(s_axi_araddr=read, s_axi_arvalid=1)
        limit = self.next_edge + PATIENCE
        while offer:
            assert self.next_edge < limit, "control port never accepted the access"
            seen = self.out
            edge = self.next_edge
            self.step(**offer)
            if "s_axi_awvalid" in offer and seen["s_axi_awready"] and seen["s_axi_wready"]:
                result["write_accept"] = edge
                for name in ("s_axi_awaddr", "s_axi_awvalid", "s_axi_wdata", "s_axi_wstrb",
                             "s_axi_wvalid"):
                    offer.pop(name)
            if "s_axi_arvalid" in offer and seen["s_axi_arready"]:
                result["read_accept"] = edge
                offer.pop("s_axi_araddr")
                offer.pop("s_axi_arvalid")
            if offer:
                self.step()

        while (write is not None and "bresp" not in result) or \
                (read is not None and "rdata" not in result):
            assert self.next_edge < limit, "control port never answered the access"
            seen = self.out
            edge = self.next_edge
            self.step()
            if edge % 2:
                continue
            if seen["s_axi_bvalid"] and "bresp" not in result:
                result["bresp"] = seen["s_axi_bresp"]
                result["write_done"] = edge
            if seen["s_axi_rvalid"] and "rdata" not in result:
                result["rdata"] = seen["s_axi_rdata"]
                result["rresp"] = seen["s_axi_rresp"]
                result["read_done"] = edge
        self.to_cfg_edge()
        return result

    def write(self, address, data, **options):
        return self.access(write=(address, data), **options)

    def read(self, address, **options):
        return self.access(read=address, **options)

    def write_applied_at(self, address, data, edge):
        """Writes so that the register changes exactly at clk_core edge `edge` (odd)."""
        assert edge % 2 == 1
        result = self.write(address, data, at=edge - 1)
        assert result["write_accept"] == edge - 1, result
        return result

    # ------------------------------------------------------------ expected values
    def beat_samples(self, edge):
        return self.inputs[edge]["_samples"]

    def window(self, edge, previous):
        if previous is None:
            history = [0] * (self.taps - 1)
        else:
            history = self.beat_samples(previous)[LANES - (self.taps - 1):]
        return history + self.beat_samples(edge)

    def expected_decisions(self, edge, previous, tables, thresholds):
        window = self.window(edge, previous)
        code = 0
        for j in range(LANES):
            level = slice_level(soft_output(window, tables, j, self.taps), thresholds)
            code |= gray(level) << (2 * j)
        return code

