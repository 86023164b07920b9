# ============================================================================
# ffe_model.py : cycle-accurate reference model of ffe_top
# ============================================================================

import numpy as np

from model.arith import (
    LANES, SMP_W, MASTER_W, SOFT_W, ENTRIES,
    BeatEqualizer, beat_codes, check_taps, decisions, gray, signed_window,
    slice_level, slot_samples, soft_output, tile_tables, to_signed, update_masters,
)

__all__ = ["FfeModel", "soft_output", "slice_level", "gray", "update_masters"]

# ---------------------------------------------------------------- register map
ADDR_ID        = 0x0000
ADDR_CTRL      = 0x0004
ADDR_TE        = 0x0008
ADDR_THR0      = 0x0010
ADDR_REF0      = 0x0020
ADDR_UPDATES   = 0x0030
ADDR_CAP_CTRL  = 0x0040
ADDR_CAP_VALID = 0x0100
ADDR_MASTER    = 0x1000
ADDR_RAM       = 0x2000
ADDR_RAM_END   = 0x5000
ID_BASE        = 0x46464500

RESP_OKAY   = 0b00
RESP_SLVERR = 0b10

CTRL_MASK  = 0x73
FIELD_MASK = (1 << SOFT_W) - 1

# ---------------------------------------------------------------- timing
CORE_SYNC_STAGES = 4
CFG_SYNC_EDGES   = 4
UPDATE_PERIOD    = 12
TICK_SOFT        = 1
TICK_LEVEL       = 4
TICK_ERROR       = 7
TICK_APPLY       = 8
TABLE_TAKE       = 2
WRITE_RESPONSE   = 2
READ_RESPONSE    = 4

# ---------------------------------------------------------------- capture
CAP_RAMS       = 6
CAP_DEPTH      = 256
CAP_LEAD       = 7
CAP_START      = 2
CAP_WRITE      = 2
CAP_DONE       = CAP_DEPTH + 1
CAP_SYMBOLS    = LANES // CAP_RAMS
CAP_SMP_MASK   = (1 << (CAP_SYMBOLS * SMP_W)) - 1
CAP_DEC_MASK   = (1 << (CAP_SYMBOLS * 2)) - 1

INPUT_PORTS = {
    "rst_core_n": 1, "smp_data": 0, "smp_valid": 0, "s_axi_aresetn": 1,
    "s_axi_awaddr": 0, "s_axi_awvalid": 0, "s_axi_wdata": 0, "s_axi_wstrb": 0,
    "s_axi_wvalid": 0, "s_axi_bready": 0, "s_axi_araddr": 0, "s_axi_arvalid": 0,
    "s_axi_rready": 0, "scan_en": 0, "test_mode": 0, "scan_in": 0,
}

AXI_OUTPUTS = ("s_axi_awready", "s_axi_wready", "s_axi_bresp", "s_axi_bvalid",
               "s_axi_arready", "s_axi_rdata", "s_axi_rresp", "s_axi_rvalid")


class Tick:
    __slots__ = ("edge", "slot", "fresh", "samples", "window", "step",
                 "soft", "level", "apply", "sign")

    def __init__(self, edge, slot, fresh, samples, window, step):
        self.edge = edge
        self.slot = slot
        self.fresh = fresh
        self.samples = samples
        self.window = window
        self.step = step
        self.soft = None
        self.level = None
        self.apply = False
        self.sign = 1


class TableBroadcast:
    """Broadcast register A4 and the tile tables that take it."""

    def __init__(self, taps):
        self.taps = taps
        self.register = None
        self.tiles = None
        self.marked = False
        self.loads = [False] * TABLE_TAKE

    @property
    def loaded(self):
        return self.loads[0]

    def clear(self, master):
        # Every reset edge marks the cleared masters. No load takes place while the core
        # is reset, so the mark of the last reset edge sends them at the edge after it.
        self.register = BeatEqualizer(tile_tables(master), self.taps)
        self.tiles = self.register
        self.marked = True
        self.loads = [False] * TABLE_TAKE

    def edge(self, master, changed):
        take = self.loads[-1]
        load = self.marked and not self.loads[0]
        if take:
            self.tiles = self.register
        if load:
            self.register = BeatEqualizer(tile_tables(master), self.taps)
            self.marked = False
        self.marked = self.marked or changed
        self.loads = [load] + self.loads[:-1]


class FfeModel:
    """ffe_top at every clk_core edge.

    step() takes the inputs sampled at one edge and returns the outputs as they
    stand after it. None marks a value that is unknown (X) or left open by the
    specification: read data and responses while their VALID is low, and words
    of a capture SRAM that have not been written.
    """

    soft_output    = staticmethod(soft_output)
    slice_level    = staticmethod(slice_level)
    gray           = staticmethod(gray)
    update_masters = staticmethod(update_masters)

    def __init__(self, taps=12):
        self.taps = taps
        self.groups = check_taps(taps)
        self.history = taps - 1
        self.edge = -1

        # reset synchronizer inputs
        self._rst_core_samples = []
        self._rst_cfg_samples = {}
        self.last_core_reset = None
        self.last_cfg_reset = None
        self._core_known = False
        self._cfg_known = False

        # core state, unknown until the first core reset
        self._zero_window = np.zeros(self.history + LANES, dtype=np.int64)
        self._zero_master = [[0] * ENTRIES for _ in range(self.groups)]
        self._clear_core_state()
        self.master = None
        self.updates = None
        self._broadcast = TableBroadcast(taps)

        # capture memories keep their contents over a core reset
        self.srams = [[None] * CAP_DEPTH for _ in range(CAP_RAMS)]

        # control port
        self._clear_cfg_state()
        self._write_apply = None
        self._read_apply = None
        self._write_result = None
        self._read_result = None
        self._outputs = {"dec_data": None, "dec_valid": None, "scan_out": 0}
        for name in AXI_OUTPUTS:
            self._outputs[name] = None

    # ============================================================ public view
    @property
    def tile_tables(self):
        tiles = self._broadcast.tiles
        return None if tiles is None else [list(entries) for entries in tiles.tables]

    @property
    def tables_sent(self):
        return self._broadcast.loaded

    def core_in_reset(self):
        if self.edge < CORE_SYNC_STAGES:
            return None
        return self.last_core_reset == self.edge

    def cfg_in_reset(self):
        cfg_edge = self.edge - (self.edge & 1)
        if cfg_edge < CFG_SYNC_EDGES:
            return None
        return self.last_cfg_reset == cfg_edge

    def step(self, inp):
        unknown = set(inp) - set(INPUT_PORTS)
        if unknown:
            raise KeyError(f"not an input of ffe_top: {sorted(unknown)}")
        values = dict(INPUT_PORTS)
        values.update(inp)
        if values["scan_en"] or values["test_mode"]:
            raise ValueError("the model covers functional mode only (scan_en = test_mode = 0)")

        self.edge += 1
        edge = self.edge
        self._rst_core_samples.append(values["rst_core_n"] & 1)
        self._core_edge(edge, values)
        if edge % 2 == 0:
            self._cfg_edge(edge, values)
        return dict(self._outputs)

    # ============================================================ reset synchronizers
    def _core_reset_at(self, edge):
        if edge < CORE_SYNC_STAGES:
            return None
        return self._rst_core_samples[edge - CORE_SYNC_STAGES] == 0

    def _cfg_reset_at(self, edge):
        if edge < CFG_SYNC_EDGES:
            return None
        return self._rst_cfg_samples[edge - CFG_SYNC_EDGES] == 0

    # ============================================================ core domain
    def _clear_core_state(self):
        self._r1 = (0, False)
        self._r2 = (False, self._zero_window)
        self._r3 = (False, self._zero_window)
        self._r4 = (False, None)
        self._r5 = (False, None)
        self._r6 = (False, None)
        self._r7 = (False, 0)
        self._r8 = (False, 0)
        self._thr_slicer = (0, 0, 0)

        self.ctrl = 0
        self.te = 0
        self.thr = [0, 0, 0]
        self.ref = [0, 0, 0, 0]

        self._tick_count = 0
        self._tick_index = 0
        self._loaded = False
        self._ticks = []

        self.cap_busy = False
        self.cap_done = False
        self.cap_valid = 0
        self._cap_c0 = None
        self._cap_record = 0
        self._cap_writes = []
        self._valid_history = 0

    def _core_edge(self, edge, values):
        write = self._write_apply if self._write_apply and self._write_apply[0] == edge else None
        read = self._read_apply if self._read_apply and self._read_apply[0] == edge else None
        reset = self._core_reset_at(edge)

        if reset:
            self._core_reset(edge, values)
            if write:
                self._write_result = RESP_SLVERR
            if read:
                self._read_result = (0, RESP_SLVERR)
            return

        if not self._core_known:
            if write:
                self._write_result = None
            if read:
                self._read_result = (None, None)
            return

        self._core_normal(edge, values, write, read)

    def _core_reset(self, edge, values):
        self._core_known = True
        self.last_core_reset = edge

        # a capture word due at the reset edge may or may not be written
        for write_edge, ram, index, _ in self._cap_writes:
            if write_edge == edge:
                self.srams[ram][index] = None

        self._clear_core_state()
        self._r1 = (values["smp_data"], False)
        self._broadcast.clear(self._zero_master)
        self.master = [list(entries) for entries in self._zero_master]
        self.updates = 0
        self._outputs["dec_valid"] = 0
        self._outputs["dec_data"] = 0

    def _core_normal(self, edge, values, write, read):
        if read:
            self._read_result = self._read_register(read[1])

        # ------------------------------------------------ datapath R1 to R8
        r1_data, r1_valid = self._r1
        r2_valid, window = self._r2
        r3_valid, r3_window = self._r3
        r6_valid, r6_softs = self._r6
        r7_valid, r7_decisions = self._r7
        tiles = self._broadcast.tiles

        new_r8 = (r7_valid, r7_decisions if r7_valid else 0)
        new_r7 = (r6_valid, decisions(r6_softs, self._thr_slicer) if r6_valid else 0)
        new_r4 = (r3_valid, tiles.soft_outputs(r3_window) if r3_valid else None)
        if r1_valid:
            new_r2 = (True, np.concatenate((window[LANES:], beat_codes(r1_data))))
        else:
            new_r2 = (False, window)
        new_r1 = (values["smp_data"], bool(values["smp_valid"]))

        # ------------------------------------------------ update ticks
        self._tick_count += 1
        if self._tick_count == UPDATE_PERIOD:
            slot = self._tick_index % LANES
            step = (self.ctrl >> 4) & 7
            signed = signed_window(window)
            self._ticks.append(Tick(edge, slot, self._loaded,
                                    slot_samples(signed, slot, self.taps), signed, step))
            self._tick_index += 1
            self._tick_count = 0
            self._loaded = r1_valid
        else:
            self._loaded = self._loaded or r1_valid

        new_master = None
        for tick in list(self._ticks):
            age = edge - tick.edge
            if age == TICK_SOFT:
                if r3_valid:
                    tick.soft = int(new_r4[1][tick.slot])
                else:
                    tick.soft = soft_output(tick.window, tiles.tables, tick.slot, self.taps)
            elif age == TICK_LEVEL:
                tick.level = slice_level(tick.soft, self._thr_slicer)
            elif age == TICK_ERROR:
                error = to_signed(self.ref[tick.level], SOFT_W) - tick.soft
                tick.apply = tick.fresh and abs(error) >= self.te
                tick.sign = 1 if error >= 0 else -1
            elif age == TICK_APPLY:
                self._ticks.remove(tick)
                adapt_en = self.ctrl & 1
                freeze = (self.ctrl >> 1) & 1
                if tick.apply and adapt_en and not freeze:
                    new_master = update_masters(self.master, tick.samples, tick.sign, tick.step)
                    self.updates = (self.updates + 1) & 0xFFFFFFFF

        # ------------------------------------------------ slicer thresholds
        self._thr_slicer = tuple(to_signed(t, SOFT_W) for t in self.thr)

        # ------------------------------------------------ register writes
        arm = False
        if write:
            result, arm, written_master = self._write_register(write[1], write[2], write[3])
            self._write_result = result
            if written_master is not None:
                new_master = written_master

        # ------------------------------------------------ table broadcast
        self._broadcast.edge(self.master, new_master is not None)
        if new_master is not None:
            self.master = new_master

        # ------------------------------------------------ commit datapath
        self._r8 = new_r8
        self._r7 = new_r7
        self._r6 = self._r5
        self._r5 = self._r4
        self._r4 = new_r4
        self._r3 = self._r2
        self._r2 = new_r2
        self._r1 = new_r1

        # ------------------------------------------------ capture
        self._capture_edge(edge, arm)

        self._outputs["dec_valid"] = int(new_r8[0])
        self._outputs["dec_data"] = new_r8[1]

    # ============================================================ capture
    def _capture_edge(self, edge, arm):
        r1_data, r1_valid = self._r1
        r8_decisions = self._r8[1]

        for entry in [w for w in self._cap_writes if w[0] == edge]:
            self._cap_writes.remove(entry)
            self.srams[entry[1]][entry[2]] = entry[3]

        if self._cap_c0 is not None:
            index = edge - self._cap_c0
            if 0 <= index < CAP_DEPTH:
                if index == 0:
                    for bit in range(CAP_LEAD):
                        if self._valid_history >> (CAP_LEAD - 1 - bit) & 1:
                            self._cap_record |= 1 << bit
                self._cap_record |= int(r1_valid) << (CAP_LEAD + index)
                for ram in range(CAP_RAMS):
                    word = ((r1_data >> (ram * CAP_SYMBOLS * SMP_W)) & CAP_SMP_MASK) \
                        | (((r8_decisions >> (ram * CAP_SYMBOLS * 2)) & CAP_DEC_MASK) << 48)
                    self._cap_writes.append((edge + CAP_WRITE, ram, index, word))
            elif index == CAP_DONE:
                self.cap_busy = False
                self.cap_done = True
                self.cap_valid = self._cap_record
                self._cap_c0 = None

        if arm:
            self.cap_busy = True
            self.cap_done = False
            self._cap_c0 = edge + CAP_START
            self._cap_record = 0

        self._valid_history = ((self._valid_history << 1) | int(r1_valid)) & 0xFF

    # ============================================================ register file
    def _is_master_address(self, address):
        offset = address - ADDR_MASTER
        return (0 <= offset < 32 * self.groups and offset % 4 == 0
                and 1 <= (offset % 32) // 4 <= ENTRIES)

    def _read_register(self, address):
        if address == ADDR_ID:
            return ID_BASE + self.taps, RESP_OKAY
        if address == ADDR_CTRL:
            return self.ctrl, RESP_OKAY
        if address == ADDR_TE:
            return self.te, RESP_OKAY
        if ADDR_THR0 <= address < ADDR_THR0 + 12 and address % 4 == 0:
            return self.thr[(address - ADDR_THR0) // 4], RESP_OKAY
        if ADDR_REF0 <= address < ADDR_REF0 + 16 and address % 4 == 0:
            return self.ref[(address - ADDR_REF0) // 4], RESP_OKAY
        if address == ADDR_UPDATES:
            return self.updates, RESP_OKAY
        if address == ADDR_CAP_CTRL:
            return int(self.cap_busy) | (int(self.cap_done) << 1), RESP_OKAY
        if ADDR_CAP_VALID <= address < ADDR_CAP_VALID + 36 and address % 4 == 0:
            if self.cap_busy:
                return 0, RESP_SLVERR
            k = (address - ADDR_CAP_VALID) // 4
            return (self.cap_valid >> (32 * k)) & 0xFFFFFFFF, RESP_OKAY
        if self._is_master_address(address):
            offset = address - ADDR_MASTER
            value = self.master[offset // 32][(offset % 32) // 4 - 1]
            return value & 0xFFFFFFFF, RESP_OKAY
        if ADDR_RAM <= address < ADDR_RAM_END and address % 4 == 0:
            if self.cap_busy:
                return 0, RESP_SLVERR
            word_index = (address - ADDR_RAM) // 8
            word = self.srams[word_index // CAP_DEPTH][word_index % CAP_DEPTH]
            if word is None:
                return None, RESP_OKAY
            return (word >> (32 * ((address >> 2) & 1))) & 0xFFFFFFFF, RESP_OKAY
        return 0, RESP_SLVERR

    def _write_register(self, address, data, strobes):
        if strobes != 0xF:
            return RESP_SLVERR, False, None
        if address == ADDR_CTRL:
            self.ctrl = data & CTRL_MASK
        elif address == ADDR_TE:
            self.te = data & FIELD_MASK
        elif ADDR_THR0 <= address < ADDR_THR0 + 12 and address % 4 == 0:
            self.thr[(address - ADDR_THR0) // 4] = data & FIELD_MASK
        elif ADDR_REF0 <= address < ADDR_REF0 + 16 and address % 4 == 0:
            self.ref[(address - ADDR_REF0) // 4] = data & FIELD_MASK
        elif address == ADDR_CAP_CTRL:
            if data & 1:
                if self.cap_busy:
                    return RESP_SLVERR, False, None
                return RESP_OKAY, True, None
        elif self._is_master_address(address):
            if (self.ctrl & 1) and not (self.ctrl >> 1) & 1:
                return RESP_SLVERR, False, None
            offset = address - ADDR_MASTER
            master = [list(entries) for entries in self.master]
            master[offset // 32][(offset % 32) // 4 - 1] = to_signed(data, MASTER_W)
            return RESP_OKAY, False, master
        else:
            return RESP_SLVERR, False, None
        return RESP_OKAY, False, None

    # ============================================================ control port
    def _clear_cfg_state(self):
        self._awready = 0
        self._wready = 0
        self._arready = 0
        self._bvalid = 0
        self._bresp = 0
        self._rvalid = 0
        self._rdata = 0
        self._rresp = 0
        self._aw_addr = None
        self._w_beat = None
        self._write_edge = None
        self._read_edge = None

    def _cfg_edge(self, edge, values):
        self._rst_cfg_samples[edge] = values["s_axi_aresetn"] & 1
        reset = self._cfg_reset_at(edge)

        if reset:
            self._cfg_known = True
            self.last_cfg_reset = edge
            self._clear_cfg_state()
            self._publish_cfg()
            return
        if not self._cfg_known:
            return

        aw_held = self._aw_addr is not None
        w_held = self._w_beat is not None
        read_busy = self._read_edge is not None
        write_busy = self._write_edge is not None

        # ------------------------------------------------ handshakes
        aw_handshake = self._awready and values["s_axi_awvalid"]
        w_handshake = self._wready and values["s_axi_wvalid"]
        ar_handshake = self._arready and values["s_axi_arvalid"]
        b_handshake = self._bvalid and values["s_axi_bready"]
        r_handshake = self._rvalid and values["s_axi_rready"]

        if aw_handshake:
            self._aw_addr = values["s_axi_awaddr"] & 0xFFFF
        if w_handshake:
            self._w_beat = (values["s_axi_wdata"] & 0xFFFFFFFF, values["s_axi_wstrb"] & 0xF)
        write_accept = bool((aw_handshake or w_handshake)
                            and self._aw_addr is not None and self._w_beat is not None)
        if write_accept:
            self._write_edge = edge
            self._write_apply = (edge + 1, self._aw_addr) + self._w_beat
        if ar_handshake:
            self._read_edge = edge
            self._read_apply = (edge + 1, values["s_axi_araddr"] & 0xFFFF)

        # ------------------------------------------------ responses
        if b_handshake:
            self._bvalid = 0
            self._write_edge = None
            self._aw_addr = None
            self._w_beat = None
        elif write_busy and edge == self._write_edge + WRITE_RESPONSE:
            self._bvalid = 1
            self._bresp = self._write_result

        if r_handshake:
            self._rvalid = 0
            self._read_edge = None
        elif read_busy and edge == self._read_edge + READ_RESPONSE:
            self._rvalid = 1
            self._rdata, self._rresp = self._read_result

        # ------------------------------------------------ ready registers
        # READY seen at edge+2 must be low when the core logic is reset there.
        core_reset_next = self._rst_core_samples[edge - 2] == 0
        self._awready = int(not (core_reset_next or aw_held or aw_handshake
                                 or read_busy or ar_handshake))
        self._wready = int(not (core_reset_next or w_held or w_handshake
                                or read_busy or ar_handshake))
        self._arready = int(not (core_reset_next or read_busy or ar_handshake
                                 or write_busy or write_accept))
        self._publish_cfg()

    def _publish_cfg(self):
        outputs = self._outputs
        outputs["s_axi_awready"] = self._awready
        outputs["s_axi_wready"] = self._wready
        outputs["s_axi_arready"] = self._arready
        outputs["s_axi_bvalid"] = self._bvalid
        outputs["s_axi_bresp"] = self._bresp
        outputs["s_axi_rvalid"] = self._rvalid
        outputs["s_axi_rdata"] = self._rdata
        outputs["s_axi_rresp"] = self._rresp
