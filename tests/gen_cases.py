#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : testbench cases from the reference model
# =============================================================================

import argparse
import collections
import copy
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.ffe_model import FfeModel  # noqa: E402

# =============================================================================
# Register map
# =============================================================================

ID        = 0x0000
CTRL      = 0x0004
TE        = 0x0008
THR       = (0x0010, 0x0014, 0x0018)
REF       = (0x0020, 0x0024, 0x0028, 0x002C)
UPDATES   = 0x0030
CAP_CTRL  = 0x0040
CAP_VALID = 0x0100
MASTER    = 0x1000
RAM       = 0x2000

ADAPT_EN = 0x1
FREEZE   = 0x2
ARM      = 0x1

OKAY   = 0b00
SLVERR = 0b10

LANES       = 48
CAP_RAMS    = 6
CAP_DEPTH   = 256
CAP_WORDS   = 9
CORE_SYNC   = 4
CFG_SYNC    = 4
TICK_PERIOD = 12
TICK_ERROR  = 7
TICK_APPLY  = 8
TABLE_TAKE  = 2


def master_address(group, entry):
    return MASTER + 32 * group + 4 * entry


def ram_address(ram, index, half):
    return RAM + 8 * (CAP_DEPTH * ram + index) + 4 * half


def package_taps():
    text = (ROOT / "rtl" / "ffe_pkg.sv").read_text()
    found = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if not found:
        raise SystemExit("gen_cases.py: TAPS not found in rtl/ffe_pkg.sv")
    return int(found.group(1))


# =============================================================================
# Line layout
# =============================================================================

# Fields from the most significant end of a line, with their widths in bits.
# tb/ffe_tb.sv slices the same layout.
FIELDS = (
    ("markers",   8),
    ("known",     12),
    ("pins",      4),
    ("axi_valid", 8),
    ("awaddr",    16),
    ("wdata",     32),
    ("wstrb",     4),
    ("araddr",    16),
    ("smp_data",  288),
    ("axi_ready", 8),
    ("resp",      4),
    ("rdata",     32),
    ("dec_valid", 4),
    ("dec_data",  96),
)

MARK_PRESENT = 0x01
MARK_LAST    = 0x02
MARK_WINDOW  = 0x04
MARK_LATENCY = 0x08
MARK_UPDATES = 0x10

# known bits, one per compared output
KNOWN_BITS = (
    ("dec_data",      0),
    ("dec_valid",     1),
    ("s_axi_awready", 2),
    ("s_axi_wready",  3),
    ("s_axi_bvalid",  4),
    ("s_axi_bresp",   5),
    ("s_axi_arready", 6),
    ("s_axi_rvalid",  7),
    ("s_axi_rresp",   8),
    ("s_axi_rdata",   9),
)


def value(outputs, name):
    item = None if outputs is None else outputs.get(name)
    return None if item is None else int(item)


def format_line(inputs, outputs, markers):
    known = 0
    for name, bit in KNOWN_BITS:
        if value(outputs, name) is not None:
            known |= 1 << bit

    # response fields mean nothing while their VALID is low
    if value(outputs, "s_axi_bvalid") != 1:
        known &= ~(1 << 5)
    if value(outputs, "s_axi_rvalid") != 1:
        known &= ~((1 << 8) | (1 << 9))

    def out(name):
        item = value(outputs, name)
        return 0 if item is None else item

    fields = {
        "markers":   markers,
        "known":     known,
        "pins":      (inputs["rst_core_n"] << 2) | (inputs["s_axi_aresetn"] << 1) | inputs["smp_valid"],
        "axi_valid": (inputs["s_axi_awvalid"] << 4) | (inputs["s_axi_wvalid"] << 3)
                     | (inputs["s_axi_bready"] << 2) | (inputs["s_axi_arvalid"] << 1)
                     | inputs["s_axi_rready"],
        "awaddr":    inputs["s_axi_awaddr"],
        "wdata":     inputs["s_axi_wdata"],
        "wstrb":     inputs["s_axi_wstrb"],
        "araddr":    inputs["s_axi_araddr"],
        "smp_data":  inputs["smp_data"],
        "axi_ready": (out("s_axi_awready") << 4) | (out("s_axi_wready") << 3)
                     | (out("s_axi_bvalid") << 2) | (out("s_axi_arready") << 1)
                     | out("s_axi_rvalid"),
        "resp":      (out("s_axi_bresp") << 2) | out("s_axi_rresp"),
        "rdata":     out("s_axi_rdata"),
        "dec_valid": out("dec_valid"),
        "dec_data":  out("dec_data"),
    }
    return "_".join(f"{fields[name]:0{width // 4}x}" for name, width in FIELDS)


# =============================================================================
# Samples
# =============================================================================

class Channel:
    """PAM4 symbols through a short channel with noise, quantized to six bits."""

    LEVELS = (-27, -9, 9, 27)
    RESPONSE = {-1: 0.10, 0: 1.0, 1: 0.22, 2: -0.07}

    def __init__(self, rng, noise=1.3):
        self.rng = rng
        self.noise = noise
        self.symbols = collections.deque([0, 0, 0, 0], maxlen=4)

    def beat(self):
        samples = []
        for _ in range(LANES):
            self.symbols.append(self.rng.choice(self.LEVELS))
            level = sum(gain * self.symbols[2 - lag] for lag, gain in self.RESPONSE.items())
            level += self.rng.gauss(0.0, self.noise)
            samples.append(max(-32, min(31, round(level))))
        return samples


def pack_samples(samples):
    beat = 0
    for i, sample in enumerate(samples):
        beat |= (sample & 0x3F) << (6 * i)
    return beat


# =============================================================================
# AXI4-Lite manager
# =============================================================================

class Access:
    def __init__(self, kind, address, data=0, strobes=0xF, address_wait=0, data_wait=0,
                 ready_wait=0, together=False, overlap=False, at=0, mark=False, expect=None):
        self.kind = kind
        self.address = address
        self.data = data
        self.strobes = strobes
        self.address_wait = address_wait
        self.data_wait = data_wait
        self.ready_wait = ready_wait
        self.together = together
        self.overlap = overlap
        self.at = at
        self.mark = mark
        self.expect = expect
        self.start = None
        self.aw_edge = None
        self.w_edge = None
        self.accept = None
        self.response_seen = 0
        self.resp = None
        self.rdata = None
        self.done = None
        self.dropped = False

    def __repr__(self):
        return f"{self.kind} 0x{self.address:04x}"


class Manager:
    """Reacts to the outputs after edge n-1 and drives the AXI inputs of even edge n."""

    def __init__(self, rng, problems):
        self.rng = rng
        self.problems = problems
        self.queue = []
        self.write = None
        self.read = None
        self.enabled = True
        self.inputs = {
            "s_axi_awaddr": 0, "s_axi_awvalid": 0, "s_axi_wdata": 0, "s_axi_wstrb": 0,
            "s_axi_wvalid": 0, "s_axi_bready": 1, "s_axi_araddr": 0, "s_axi_arvalid": 0,
            "s_axi_rready": 1,
        }

    def idle(self):
        return not (self.queue or self.write or self.read)

    def abandon(self, edge):
        for access in (self.write, self.read):
            if access is not None:
                access.dropped = True
                access.done = edge
        self.write = None
        self.read = None

    # ------------------------------------------------------------ start
    def start(self, edge):
        while self.queue and self.enabled:
            access = self.queue[0]
            slot = access.kind
            other = self.read if slot == "write" else self.write
            if getattr(self, slot) is not None or edge < access.at:
                break
            if access.together:
                if other is None or other.start != edge:
                    break
            elif other is not None and (not access.overlap or other.accept is None):
                break
            self.queue.pop(0)
            access.start = edge
            setattr(self, slot, access)

    # ------------------------------------------------------------ drive
    def drive(self, edge, before):
        self.start(edge)
        junk = self.rng.getrandbits
        inputs = self.inputs

        write = self.write
        inputs["s_axi_awvalid"] = 0
        inputs["s_axi_wvalid"] = 0
        inputs["s_axi_bready"] = 1
        inputs["s_axi_awaddr"] = junk(16)
        inputs["s_axi_wdata"] = junk(32)
        inputs["s_axi_wstrb"] = junk(4)
        if write is not None:
            if write.aw_edge is None and edge >= write.start + 2 * write.address_wait:
                inputs["s_axi_awvalid"] = 1
                inputs["s_axi_awaddr"] = write.address
            if write.w_edge is None and edge >= write.start + 2 * write.data_wait:
                inputs["s_axi_wvalid"] = 1
                inputs["s_axi_wdata"] = write.data
                inputs["s_axi_wstrb"] = write.strobes
            if write.ready_wait:
                if write.accept is not None and value(before, "s_axi_bvalid") == 1:
                    write.response_seen += 1
                inputs["s_axi_bready"] = int(write.response_seen > write.ready_wait)

        read = self.read
        inputs["s_axi_arvalid"] = 0
        inputs["s_axi_rready"] = 1
        inputs["s_axi_araddr"] = junk(16)
        if read is not None:
            if read.accept is None and edge >= read.start + 2 * read.address_wait:
                inputs["s_axi_arvalid"] = 1
                inputs["s_axi_araddr"] = read.address
            if read.ready_wait:
                if read.accept is not None and value(before, "s_axi_rvalid") == 1:
                    read.response_seen += 1
                inputs["s_axi_rready"] = int(read.response_seen > read.ready_wait)

    # ------------------------------------------------------------ observe
    def observe(self, edge, inputs, before, finished):
        def ready(name, valid):
            if not inputs[valid]:
                return False
            seen = value(before, name)
            if seen is None:
                self.problems.append(f"edge {edge}: {valid} high while {name} is unknown")
                return False
            return seen == 1

        write = self.write
        if write is not None:
            if ready("s_axi_awready", "s_axi_awvalid"):
                write.aw_edge = edge
            if ready("s_axi_wready", "s_axi_wvalid"):
                write.w_edge = edge
            if write.accept is None and write.aw_edge is not None and write.w_edge is not None:
                write.accept = edge
        if inputs["s_axi_bready"] and value(before, "s_axi_bvalid") == 1:
            if write is None or write.accept is None:
                self.problems.append(f"edge {edge}: write response with no write accepted")
            else:
                write.resp = value(before, "s_axi_bresp")
                write.done = edge
                finished.append(write)
                self.write = None

        read = self.read
        if read is not None and read.accept is None and ready("s_axi_arready", "s_axi_arvalid"):
            read.accept = edge
        if inputs["s_axi_rready"] and value(before, "s_axi_rvalid") == 1:
            if read is None or read.accept is None:
                self.problems.append(f"edge {edge}: read response with no read accepted")
            else:
                read.resp = value(before, "s_axi_rresp")
                read.rdata = value(before, "s_axi_rdata")
                read.done = edge
                finished.append(read)
                self.read = None


# =============================================================================
# Model against the interface document
# =============================================================================

GRAY = (0b00, 0b01, 0b11, 0b10)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def spec_decisions(window, tables, thresholds):
    groups = len(tables)
    history = 3 * groups - 1
    result = 0
    for j in range(LANES):
        total = 0
        for group in range(groups):
            base = history + j - 3 * group
            x0, x1, x2 = window[base], window[base - 1], window[base - 2]
            for bit in range(6):
                address = ((x2 >> bit) & 1) << 2 | ((x1 >> bit) & 1) << 1 | ((x0 >> bit) & 1)
                if address:
                    weight = -32 if bit == 5 else 1 << bit
                    total += weight * tables[group][address - 1]
        soft = max(-8192, min(8191, total >> 2))
        level = sum(soft >= threshold for threshold in thresholds)
        result |= GRAY[level] << (2 * j)
    return result


class InterfaceCheck:
    """Replays a run against sections 4, 5.2, 5.3 and 6.1 of the interface document."""

    def __init__(self, run):
        self.run = run
        self.problems = []
        self.reset_edges = sorted(edge + CORE_SYNC for edge in run.core_low
                                  if edge + CORE_SYNC < run.edge)
        self.valid = [edge for edge, (inputs, _) in enumerate(run.lines) if inputs["smp_valid"]]
        self.tile_masters = self.broadcast()
        self.decisions()
        self.ticks()
        self.handshakes()

    def last_reset(self, edge):
        before = [reset for reset in self.reset_edges if reset <= edge]
        return before[-1] if before else None

    def samples(self, edge):
        beat = self.run.lines[edge][0]["smp_data"]
        return [signed(beat >> (6 * i), 6) for i in range(LANES)]

    def window(self, edge, reset):
        earlier = [valid for valid in self.valid if reset < valid < edge]
        length = self.run.taps - 1
        history = self.samples(earlier[-1])[LANES - length:] if earlier else [0] * length
        return history + self.samples(edge)

    # ------------------------------------------------------------ table broadcast
    def broadcast(self):
        """Master tables whose upper bits the tiles hold after each edge."""
        run = self.run
        resets = set(self.reset_edges)
        tiles = [None] * len(run.lines)
        register = None
        marked = False
        loads = set()
        for edge in range(len(run.lines)):
            master, updates = run.history[edge][0], run.history[edge][3]
            if edge in resets:
                tiles[edge] = master
                register = master
                marked = edge + 1 not in resets
                continue
            if tiles[edge - 1] is None:
                continue

            tiles[edge] = register if edge - TABLE_TAKE in loads else tiles[edge - 1]
            if marked and edge - 1 not in loads:
                register = run.history[edge - 1][0]
                loads.add(edge)
                marked = False
            if master != run.history[edge - 1][0] or updates != run.history[edge - 1][3]:
                marked = True
        return tiles

    # ------------------------------------------------------------ equalizer
    def decisions(self):
        run = self.run
        for edge in self.valid:
            output = edge + 7
            if output + 4 >= len(run.lines):
                break
            reset = self.last_reset(output)
            if reset is None or reset >= edge:
                continue
            master = self.tile_masters[edge + 2]
            tables = [[entry >> 4 for entry in group] for group in master]
            thresholds = [signed(level, 14) for level in run.history[edge + 4][1]]
            expected = spec_decisions(self.window(edge, reset), tables, thresholds)
            got = value(run.lines[output][1], "dec_data")
            if got != expected:
                self.problems.append(f"edge {output}: model dec_data {got:024x}, "
                                     f"sections 4.1 and 4.2 give {expected:024x}")

    # ------------------------------------------------------------ update ticks
    def ticks(self):
        run = self.run
        written = {access.accept + 1 for access in run.finished
                   if access.kind == "write" and access.resp == OKAY and access.accept is not None}
        for index, reset in enumerate(self.reset_edges):
            following = self.reset_edges[index + 1:]
            end = min(following[0] if following else len(run.lines), len(run.lines)) - 1
            if following and following[0] == reset + 1:
                continue
            tick = 0
            while True:
                edge = reset + TICK_PERIOD * (tick + 1)
                apply = edge + TICK_APPLY
                if apply > end:
                    break
                self.tick(reset, tick, edge, apply, apply in written)
                tick += 1

    def tick(self, reset, tick, edge, apply, written):
        run = self.run
        previous = reset if tick == 0 else edge - TICK_PERIOD
        loads = [valid for valid in self.valid if reset < valid and valid + 1 <= edge - 1]
        fresh = any(previous <= valid + 1 for valid in loads)
        ctrl = run.history[apply - 1][2]
        enabled = (ctrl & ADAPT_EN) and not (ctrl & FREEZE)
        old = run.history[apply - 1][0]
        new = run.history[apply][0]
        counted = (run.history[apply][3] - run.history[apply - 1][3]) & 0xFFFFFFFF
        if written:
            return

        if not (fresh and enabled):
            if counted or old != new:
                self.problems.append(f"edge {apply}: update applied by tick {tick} "
                                     f"(fresh {fresh}, CTRL 0x{ctrl:x})")
            return
        if run.history[edge + TICK_ERROR - 1][4] == 0 and not counted:
            self.problems.append(f"edge {apply}: tick {tick} applied no update with TE = 0")
        if not counted:
            if old != new:
                self.problems.append(f"edge {apply}: tables changed, UPDATES did not")
            return

        # sample sums of slot j from the beat held before the tick
        slot = tick % LANES
        window = self.window(loads[-1], reset)
        x = [window[run.taps - 1 + slot - m] for m in range(run.taps)]
        step = (ctrl >> 4) & 7
        matches = []
        for sign in (1, -1):
            expected = []
            for group in range(run.groups):
                sums = [sum(x[3 * group + i] for i in range(3) if entry >> i & 1)
                        for entry in range(1, 8)]
                moved = [old[group][a] + sign * (sums[a] << step) for a in range(7)]
                inside = all(-32768 <= entry <= 32767 for entry in moved)
                expected.append(moved if inside else list(old[group]))
            matches.append(expected == new)
        if not any(matches):
            self.problems.append(f"edge {apply}: tick {tick} update is not sign * S << STEP "
                                 f"with group saturation")

    # ------------------------------------------------------------ control port
    def handshakes(self):
        run = self.run
        for access in run.finished:
            if access.dropped or access.accept is None:
                continue
            accept = access.accept
            if access.kind == "write":
                name, delay = "s_axi_bvalid", 2
            else:
                name, delay = "s_axi_rvalid", 4
            rise = accept + delay
            if value(run.lines[rise - 1][1], name) != 0 or value(run.lines[rise][1], name) != 1:
                self.problems.append(f"edge {rise}: {access} accepted at {accept}, "
                                     f"{name} does not rise at A+{delay}")


# =============================================================================
# Run
# =============================================================================

class Run:
    def __init__(self, name, seed, taps):
        self.name = name
        self.seed = seed
        self.taps = taps
        self.groups = taps // 3
        self.rng = random.Random(seed)
        self.model = FfeModel(taps=taps)
        self.problems = []
        self.manager = Manager(self.rng, self.problems)
        self.channel = Channel(self.rng)
        self.source = None
        self.edge = 0
        self.before = None
        self.lines = []
        self.markers = []
        self.finished = []
        self.windows = []

        self.rst_core_n = 0
        self.aresetn = 0
        self.core_low = set()
        self.valid_mode = "off"
        self.gap_rate = 0.0
        self.gaps = set()
        self.previous_valid = 0
        self.valid_edges = []
        self.history = []

    # ------------------------------------------------------------ one edge
    def step(self):
        edge = self.edge
        valid = self.next_valid(edge)
        if valid:
            samples = self.source() if self.source else self.channel.beat()
            self.valid_edges.append(edge)
        else:
            samples = [self.rng.randint(-32, 31) for _ in range(LANES)]
        self.previous_valid = valid

        if edge % 2 == 0:
            self.manager.drive(edge, self.before)
        if not self.rst_core_n:
            self.core_low.add(edge)

        inputs = {
            "rst_core_n": self.rst_core_n,
            "smp_data": pack_samples(samples),
            "smp_valid": valid,
            "s_axi_aresetn": self.aresetn,
            "scan_en": 0,
            "test_mode": 0,
            "scan_in": 0,
        }
        inputs.update(self.manager.inputs)
        outputs = self.model.step(dict(inputs))

        if edge % 2 == 0:
            done = []
            self.manager.observe(edge, inputs, self.before, done)
            for access in done:
                self.settle(access)

        self.lines.append((inputs, outputs))
        self.markers.append(MARK_PRESENT)
        model = self.model
        self.history.append((None if model.master is None else [list(g) for g in model.master],
                             tuple(model.thr), model.ctrl, model.updates, model.te))
        self.before = outputs
        self.edge += 1
        self.check_datapath(edge, outputs)
        return outputs

    def check_datapath(self, edge, outputs):
        dec_valid = value(outputs, "dec_valid")
        if dec_valid == 0 and value(outputs, "dec_data") not in (None, 0):
            self.problems.append(f"edge {edge}: dec_data is not 0 while dec_valid is 0")
        if edge < 8 or any(reset - CORE_SYNC in self.core_low for reset in range(edge - 7, edge + 1)):
            return
        if dec_valid != self.lines[edge - 7][0]["smp_valid"]:
            self.problems.append(f"edge {edge}: dec_valid {dec_valid} against smp_valid "
                                 f"{self.lines[edge - 7][0]['smp_valid']} at edge {edge - 7}")

    def next_valid(self, edge):
        if edge in self.gaps or self.valid_mode == "off":
            return 0
        if self.valid_mode == "rate":
            return int(not (self.previous_valid and self.rng.random() < self.gap_rate))
        return 1

    def settle(self, access):
        self.finished.append(access)
        if access.mark:
            self.markers[access.done - 1] |= MARK_UPDATES
        if access.expect is None:
            return
        resp, data = access.expect
        if access.resp != resp or (data is not None and access.rdata != data):
            got = "-" if access.rdata is None else f"0x{access.rdata:08x}"
            want = "-" if data is None else f"0x{data & 0xFFFFFFFF:08x}"
            self.problems.append(
                f"edge {access.done}: {access} answered {access.resp:02b} {got}, "
                f"the specification gives {resp:02b} {want}")

    def edges(self, count):
        for _ in range(count):
            self.step()

    def until(self, condition, limit, what):
        for _ in range(limit):
            if condition():
                return
            self.step()
        raise SystemExit(f"gen_cases.py: {self.name}: {what} not reached by edge {self.edge}")

    def to_even(self):
        if self.edge % 2:
            self.step()

    # ------------------------------------------------------------ traffic
    def traffic(self, mode, rate=0.016):
        self.valid_mode = mode
        self.gap_rate = rate

    def mark_window(self, first, last):
        self.windows.append((first, last))

    # ------------------------------------------------------------ accesses
    def issue(self, *accesses):
        self.manager.queue.extend(accesses)
        return accesses

    def wait_idle(self, limit=400):
        self.until(self.manager.idle, limit, "end of the pending accesses")

    def write(self, address, data, expect=OKAY, **options):
        access = Access("write", address, data=data & 0xFFFFFFFF,
                        expect=None if expect is None else (expect, None), **options)
        self.issue(access)
        self.wait_idle()
        return access

    def read(self, address, expect=None, **options):
        access = Access("read", address, expect=expect, **options)
        self.issue(access)
        self.wait_idle()
        return access

    def read_updates(self, mark=False):
        return self.read(UPDATES, mark=mark).rdata

    def read_masters(self, static=False):
        for group in range(self.groups):
            for entry in range(1, 8):
                held = self.model.master[group][entry - 1]
                expect = (OKAY, held & 0xFFFFFFFF) if static else (OKAY, None)
                self.read(master_address(group, entry), expect=expect)

    # ------------------------------------------------------------ resets
    def power_up(self):
        self.rst_core_n = 0
        self.aresetn = 0
        self.edges(6)
        self.rst_core_n = 1
        self.aresetn = 1
        self.until(lambda: self.edge >= 10 and value(self.before, "s_axi_arready") == 1,
                   40, "control port ready after power-up")

    def core_reset(self, low_edges):
        first = self.edge + CORE_SYNC
        self.rst_core_n = 0
        self.edges(low_edges)
        self.rst_core_n = 1
        return first, first + low_edges - 1

    def last_core_reset(self):
        return max(self.core_low) + CORE_SYNC

    def tick_phase(self, edge):
        return (edge - self.last_core_reset()) % TICK_PERIOD

    # ------------------------------------------------------------ setup
    def load_taps(self, taps):
        for group in range(self.groups):
            for entry in range(1, 8):
                total = sum(taps[3 * group + i] for i in range(3) if entry >> i & 1)
                self.write(master_address(group, entry), total & 0xFFFF)

    def load_slicer(self, thresholds=(-2304, 0, 2304), references=(-3456, -1152, 1152, 3456)):
        for address, level in zip(THR, thresholds):
            self.write(address, level & 0x3FFF)
        for address, level in zip(REF, references):
            self.write(address, level & 0x3FFF)

    def check(self, condition, text):
        if not condition:
            self.problems.append(f"edge {self.edge}: {text}")

    # ------------------------------------------------------------ output
    def save(self, directory):
        self.problems.extend(InterfaceCheck(self).problems)
        for first, last in self.windows:
            for edge in range(first + 7, last + 8):
                self.markers[edge] |= MARK_WINDOW
        self.markers[-1] |= MARK_LAST
        path = directory / f"{self.name}.hex"
        with path.open("w") as handle:
            handle.write(f"// tests/gen_cases.py {self.name} seed {self.seed} taps {self.taps}: "
                         f"one clk_core edge a line\n")
            handle.write("// " + " ".join(f"{name}:{width}" for name, width in FIELDS) + "\n")
            for (inputs, outputs), markers in zip(self.lines, self.markers):
                handle.write(format_line(inputs, outputs, markers) + "\n")
        return path


# =============================================================================
# Equalizer settings
# =============================================================================

# Taps in master units (16 per tile table step), main tap at m = 1
START_TAPS = (-640, 8192, -1700, 520, -150, 60, 0, 0, 0, 0, 0, 0, 0, 0, 0)


def start_taps(taps):
    return START_TAPS[:taps]


def setup_equalizer(run, step=0, te=0, adapt=True):
    run.write(CTRL, ADAPT_EN | FREEZE | step << 4)
    run.load_taps(start_taps(run.taps))
    run.load_slicer()
    run.write(TE, te)
    run.write(CTRL, (ADAPT_EN if adapt else 0) | step << 4)


def reset_under_access(run, *accesses):
    """Accepts the accesses at even edge A and resets the core at edges A+1 to A+5."""
    run.to_even()
    while run.tick_phase(run.edge + 5) not in range(1, 7):
        run.edges(2)
    accept = run.edge + 4
    run.step()
    run.rst_core_n = 0
    run.edges(3)
    run.issue(*accesses)
    run.edges(2)
    run.rst_core_n = 1
    last = run.last_core_reset()
    run.check(last == accept + 5, f"core reset ends at edge {last}, planned {accept + 5}")
    return accept, last


def busy_until(run):
    """Last edge after which CAP_CTRL.BUSY is 1, from a copy of the model."""
    probe = copy.deepcopy(run.model)
    inputs = dict(run.lines[-1][0])
    inputs.update(s_axi_awvalid=0, s_axi_wvalid=0, s_axi_arvalid=0)
    edge = run.edge - 1
    while probe.cap_busy:
        probe.step(inputs)
        edge += 1
    return edge - 1


# =============================================================================
# Runs
# =============================================================================

def run_workload(run):
    run.power_up()
    setup_equalizer(run, step=0, te=0)

    # first beat after a quiet stretch gives the latency
    run.to_even()
    run.traffic("on")
    first = run.edge
    run.step()
    run.markers[first] |= MARK_LATENCY

    # The two UPDATES reads are a whole number of tick periods apart, so the
    # interval figure carries no rounding from a partial period.
    run.edges(40)
    first_read = run.read(UPDATES, mark=True)
    planned = first_read.accept + 117 * TICK_PERIOD
    second_read = Access("read", UPDATES, at=planned, mark=True)
    run.issue(second_read)
    run.wait_idle(limit=1500)
    run.check(second_read.accept == planned, "second UPDATES read not accepted as planned")
    run.check(second_read.rdata - first_read.rdata == 117, "not one update per tick period")
    run.edges(20)
    run.mark_window(first, run.edge - 1)

    run.traffic("rate", 0.016)
    for _ in range(6):
        run.edges(220)
        run.read_updates()
    run.read_masters()
    run.edges(12)


def run_gaps(run):
    run.power_up()
    setup_equalizer(run, step=1, te=0)
    run.traffic("rate", 0.05)
    run.edges(300)

    # bursts of two to nine cycles
    for length in (2, 3, 5, 9, 4):
        run.edges(run.rng.randint(20, 40))
        start = run.edge
        run.gaps.update(range(start, start + length))
        run.edges(length)
    run.edges(40)
    run.read_updates()

    # loss of valid over many tick periods
    run.traffic("off")
    loss = run.edge
    run.edges(30)
    updates = run.read_updates()
    masters = [list(entries) for entries in run.model.master]
    run.read_masters(static=True)
    run.edges(60)
    run.read(UPDATES, expect=(OKAY, updates))
    run.check(run.model.master == masters, "tables changed while valid was low")
    run.check(run.edge - loss > 25 * TICK_PERIOD, "loss of valid shorter than planned")

    # traffic returns and training resumes
    run.traffic("rate", 0.016)
    run.edges(120)
    run.check(run.read_updates() > updates, "no update after traffic returned")
    run.edges(24)


def run_core_reset(run):
    run.power_up()
    setup_equalizer(run, step=2, te=200)
    run.traffic("rate", 0.016)
    run.edges(300)

    # write and read accepted at edge A, reset from A+1 to A+5 with no tick inside
    accept, last = reset_under_access(
        run, Access("write", THR[1], data=1234, expect=(SLVERR, None)),
        Access("read", master_address(0, 2), together=True, expect=(SLVERR, 0)))

    # a write presented in the first clk_cfg cycle after the reset
    run.until(lambda: run.edge == last + 1, 20, "end of the core reset")
    run.issue(Access("write", THR[0], data=(-1500) & 0x3FFF, overlap=True, expect=(OKAY, None)))
    run.wait_idle()
    run.check(all(access.accept == accept for access in run.finished[-3:-1]),
              "accesses in flight were not accepted at the planned edge")

    # everything cleared
    run.read(CTRL, expect=(OKAY, 0))
    run.read(UPDATES, expect=(OKAY, 0))
    run.read(THR[0], expect=(OKAY, (-1500) & 0x3FFF))
    run.read(THR[1], expect=(OKAY, 0))
    run.read_masters(static=True)
    run.check(all(v == 0 for entries in run.model.master for v in entries), "master tables not zero")
    run.edges(40)

    # a read in flight with its sample edge before the reset
    run.to_even()
    run.issue(Access("read", UPDATES, expect=(OKAY, 0)))
    run.until(lambda: run.manager.read is not None and run.manager.read.accept is not None,
              20, "read accepted")
    accept = run.manager.read.accept
    run.check(run.edge == accept + 1, "read accepted late")
    run.core_reset(4)
    last = run.last_core_reset()
    run.until(lambda: run.edge == last + 1 + (last + 1) % 2, 20, "end of the second core reset")
    run.issue(Access("write", CTRL, data=FREEZE, overlap=True, expect=(OKAY, None)))
    run.wait_idle()
    run.read(CTRL, expect=(OKAY, FREEZE))
    run.edges(30)

    # register reads with their sample edge in the reset
    reset_under_access(run, Access("read", CTRL, expect=(SLVERR, 0)))
    run.wait_idle()
    run.write(TE, 0x155)
    reset_under_access(run, Access("read", TE, expect=(SLVERR, 0)))
    run.wait_idle()
    run.read(TE, expect=(OKAY, 0))

    # A reset that ends on an even edge puts every table write below an odd
    # number of edges after it. A broadcast that ran at every other edge from
    # the reset on would then send each write one edge late, and the beat
    # that follows the write would show it.
    run.to_even()
    run.core_reset(5)
    last = run.last_core_reset()
    run.check(last % 2 == 0, f"core reset ends at odd edge {last}")
    run.until(lambda: run.edge > last, 20, "end of the core reset")

    # equalizer again, frozen
    run.traffic("on")
    run.write(CTRL, FREEZE)
    run.load_taps(start_taps(run.taps))
    run.traffic("rate", 0.016)
    run.load_slicer()
    run.edges(200)
    run.read_masters(static=True)


def run_cfg_reset(run):
    run.power_up()
    setup_equalizer(run, step=1, te=100)
    run.traffic("rate", 0.016)
    run.edges(200)

    # write and read accepted at edge A, port reset at A+2 and A+4
    run.to_even()
    accept = run.edge + 2
    run.aresetn = 0
    run.edges(2)
    run.issue(Access("write", THR[1], data=700, expect=None),
              Access("read", UPDATES, together=True, expect=None))
    run.edges(2)
    run.aresetn = 1
    run.check(run.manager.write is not None and run.manager.write.accept == accept,
              "write was not accepted at the planned edge")
    run.check(run.manager.read is not None and run.manager.read.accept == accept,
              "read was not accepted at the planned edge")
    run.manager.abandon(run.edge)
    run.manager.enabled = False
    run.edges(4)

    # first clk_cfg cycle after the port reset
    run.manager.enabled = True
    run.read(THR[1], expect=(OKAY, 700))
    run.check(run.finished[-1].start == accept + 6, "access not presented right after the port reset")
    run.edges(60)
    run.read_updates()

    # a write answered but held by BREADY low when the reset starts
    run.issue(Access("write", THR[2], data=3000, ready_wait=9, expect=None))
    run.until(lambda: run.manager.write is not None and run.manager.write.response_seen >= 2,
              40, "write response pending")
    run.to_even()
    low = run.edge
    run.aresetn = 0
    run.edges(8)
    run.aresetn = 1
    run.manager.abandon(run.edge)
    run.manager.enabled = False
    run.until(lambda: run.edge == low + 6 + CFG_SYNC, 10, "end of the port reset")
    run.manager.enabled = True
    run.write(TE, 100)
    run.read(THR[2], expect=(OKAY, 3000))
    run.edges(100)
    run.read_updates()
    run.read_masters()


def run_thresholds(run):
    run.power_up()
    setup_equalizer(run, step=1, te=300)
    run.traffic("rate", 0.016)
    run.edges(100)

    settings = (
        (-1800, 300, 1900),
        (2304, 0, -2304),
        (0, 0, 0),
        (-8192, 8191, 0),
        (-3000, -3000, 3000),
        (-2304, 0, 2304),
    )
    for thresholds in settings:
        for address, level in zip(THR, thresholds):
            run.write(address, level & 0x3FFF)
            run.edges(run.rng.randint(0, 9))
        run.edges(90)
    for address, level in zip(THR, settings[-1]):
        run.read(address, expect=(OKAY, level & 0x3FFF))
    run.read_updates()

    # random tables and uniform samples, so every bit plane carries every address
    run.write(CTRL, FREEZE)
    run.source = lambda: [run.rng.randint(-32, 31) for _ in range(LANES)]
    for group in range(run.groups):
        for entry in range(1, 8):
            run.write(master_address(group, entry), run.rng.randint(-2048, 2047) & 0xFFFF)
    for _ in range(12):
        for address in THR:
            run.write(address, run.rng.randint(-3000, 3000) & 0x3FFF)
        run.edges(16)
    run.edges(12)

    # Tile entries of -4 to 3 keep every soft output within a few tens of
    # zero, and thresholds a few LSBs apart there make each decision turn on
    # the low bits of the sum. The second table is the complement of the
    # first, so every low entry bit is 1 in one of them.
    small = [[run.rng.randint(-4, 3) for _ in range(7)] for _ in range(run.groups)]
    complement = [[-1 - level for level in entries] for entries in small]
    for table in (small, complement):
        for group in range(run.groups):
            for entry in range(1, 8):
                level = 16 * table[group][entry - 1] + run.rng.randint(0, 15)
                run.write(master_address(group, entry), level & 0xFFFF)
        for _ in range(8):
            for address in THR:
                run.write(address, run.rng.randint(-12, 12) & 0x3FFF)
            run.edges(40)


def run_rail(run):
    run.power_up()
    for address in REF:
        run.write(address, 8191)
    run.write(TE, 0)
    run.write(CTRL, ADAPT_EN | 7 << 4)

    # three positive ticks on samples of +31, then smaller positive samples
    run.source = lambda: [31] * LANES
    run.traffic("on")
    run.edges(4 * TICK_PERIOD + 8)
    run.source = lambda: [run.rng.randint(1, 31) for _ in range(LANES)]
    run.edges(300)
    run.write(CTRL, ADAPT_EN | FREEZE | 7 << 4)
    run.edges(12)
    run.read_masters(static=True)
    for group, entries in enumerate(run.model.master):
        run.check(entries[6] == entries[0] + entries[1] + entries[3],
                  f"group {group}: M[7] is not M[1] + M[2] + M[4]")
    run.check(any(max(entries) > 30000 for entries in run.model.master),
              "no group reached the positive rail")

    # the other rail
    for address in REF:
        run.write(address, (-8192) & 0x3FFF)
    run.write(CTRL, ADAPT_EN | 7 << 4)
    run.edges(300)
    run.write(CTRL, ADAPT_EN | FREEZE | 7 << 4)
    run.edges(12)
    run.read_masters(static=True)
    for group, entries in enumerate(run.model.master):
        run.check(entries[6] == entries[0] + entries[1] + entries[3],
                  f"group {group}: M[7] is not M[1] + M[2] + M[4]")

    # extreme samples on tables near the rail
    run.source = lambda: [run.rng.choice((-32, 31, -32, 0)) for _ in range(LANES)]
    run.edges(120)


def run_capture(run):
    run.power_up()
    setup_equalizer(run, step=0, te=0, adapt=False)
    run.traffic("rate", 0.016)
    run.edges(100)

    # ARM accepted at A: C0 = A + 3, gaps at C0 - 6 and C0 - 2
    run.to_even()
    accept = run.edge + 6
    run.gaps.update({accept - 3, accept + 1})
    run.edges(6)
    arm = Access("write", CAP_CTRL, data=ARM, expect=(OKAY, None))
    run.issue(arm)
    run.wait_idle()
    run.check(arm.accept == accept, f"ARM accepted at edge {arm.accept}, planned {accept}")
    run.gaps.update(run.edge + offset for offset in (10, 11, 12, 60, 200))

    # requests while BUSY
    run.read(CAP_CTRL, expect=(OKAY, 1))
    run.read(ram_address(2, 5, 1), expect=(SLVERR, 0))
    run.read(CAP_VALID + 4, expect=(SLVERR, 0))
    run.write(CAP_CTRL, ARM, expect=SLVERR)

    # RAM reads sampled at the last edge with BUSY and at the next cfg edge
    last_busy = busy_until(run)
    boundary = last_busy - last_busy % 2
    late = Access("read", ram_address(4, 3, 0), at=boundary, expect=(SLVERR, 0))
    after = Access("read", ram_address(4, 3, 0), expect=(OKAY, None))
    run.issue(late, after)
    run.wait_idle()
    run.check(late.accept == boundary, f"read at the end of BUSY accepted at {late.accept}")
    run.until(lambda: run.edge >= accept + 262, 400, "end of the capture")
    run.read(CAP_CTRL, expect=(OKAY, 2))

    # valid record and a spread of entries
    for word in range(CAP_WORDS):
        run.read(CAP_VALID + 4 * word, expect=(OKAY, None))
    for index in range(9):
        for half in (0, 1):
            run.read(ram_address(0, index, half))
    for ram in range(1, CAP_RAMS):
        for index in (0, 6, 7, 131, 255):
            for half in (0, 1):
                run.read(ram_address(ram, index, half))

    # second capture clears DONE
    run.write(CAP_CTRL, ARM)
    run.read(CAP_CTRL, expect=(OKAY, 1))
    last_busy = busy_until(run)
    boundary = last_busy - last_busy % 2
    late = Access("read", CAP_VALID + 4 * 3, at=boundary, expect=(SLVERR, 0))
    run.issue(late, Access("read", CAP_VALID + 4 * 3, at=boundary + 2, expect=(OKAY, None)))
    run.wait_idle()
    run.check(late.accept == boundary, f"read at the end of BUSY accepted at {late.accept}")
    run.edges(10)
    run.read(CAP_CTRL, expect=(OKAY, 2))
    run.read(CAP_VALID + 4 * 8, expect=(OKAY, None))
    run.read(ram_address(5, 255, 1))
    run.read(ram_address(3, 0, 0))

    # a core reset clears DONE and keeps the SRAM contents
    run.core_reset(4)
    run.until(lambda: run.edge > run.last_core_reset(), 20, "end of the core reset")
    run.read(CAP_CTRL, expect=(OKAY, 0))
    run.read(CAP_VALID, expect=(OKAY, None))
    run.read(ram_address(5, 255, 1))

    # a core reset in mid-capture ends it
    run.write(CAP_CTRL, ARM)
    run.edges(60)
    run.core_reset(5)
    run.until(lambda: run.edge > run.last_core_reset(), 20, "end of the core reset")
    run.read(CAP_CTRL, expect=(OKAY, 0))
    run.read(ram_address(1, 10, 0))
    run.read(ram_address(1, 10, 1))
    run.write(CAP_CTRL, ARM)
    run.read(CAP_CTRL, expect=(OKAY, 1))

    # other reads while BUSY
    run.read(THR[1], expect=(OKAY, 0))
    run.read(master_address(1, 4), expect=(OKAY, run.model.master[1][3] & 0xFFFFFFFF))
    run.read(ram_address(0, 0, 0), expect=(SLVERR, 0))
    run.read(ID, expect=(OKAY, 0x46464500 + run.taps))

    # RAM read and ARM accepted at one edge
    run.until(lambda: not run.model.cap_busy, 400, "end of the capture")
    run.read(ram_address(3, 200, 1), expect=(OKAY, None))
    run.issue(Access("write", CAP_CTRL, data=ARM, expect=(OKAY, None)),
              Access("read", ram_address(2, 1, 0), together=True, expect=(OKAY, None)))
    run.wait_idle()
    run.check(run.finished[-1].accept == run.finished[-2].accept,
              "RAM read and ARM not accepted at one edge")
    run.read(ram_address(2, 1, 0), expect=(SLVERR, 0))
    run.read(CAP_CTRL, expect=(OKAY, 1))


def run_adapt_off(run):
    run.power_up()
    setup_equalizer(run, step=3, te=0, adapt=False)
    run.traffic("rate", 0.016)
    run.edges(240)
    run.read(UPDATES, expect=(OKAY, 0))

    run.write(CTRL, ADAPT_EN | FREEZE | 3 << 4)
    run.edges(240)
    run.read(UPDATES, expect=(OKAY, 0))
    run.write(CTRL, FREEZE | 3 << 4)
    run.edges(60)
    run.read(UPDATES, expect=(OKAY, 0))
    run.read_masters(static=True)
    run.check(run.model.updates == 0, "updates applied while disabled or frozen")

    # a threshold that no error reaches
    run.write(TE, 0x3FFF)
    run.write(CTRL, ADAPT_EN | 3 << 4)
    run.edges(200)
    run.read(UPDATES, expect=(OKAY, 0))

    # running, then frozen again
    run.write(CTRL, FREEZE | 3 << 4)
    run.write(TE, 0)
    run.write(CTRL, ADAPT_EN | 3 << 4)
    run.edges(150)
    run.write(CTRL, ADAPT_EN | FREEZE | 3 << 4)
    running = run.read_updates()
    run.check(running > 0, "no update while running")
    run.edges(120)
    run.read(UPDATES, expect=(OKAY, running))
    run.read_masters(static=True)

    # Samples of +1 read only entry 7 of each table, in plane 0. With T_0[7] = 16
    # every soft output is 4, and REF2 = 0 gives an error of exactly -TE, which
    # applies one update. The soft output is 3 after it, and an error of -3
    # applies none.
    run.source = lambda: [1] * LANES
    run.traffic("on")
    run.write(CTRL, ADAPT_EN | FREEZE)
    for group in range(run.groups):
        run.write(master_address(group, 7), 256 if group == 0 else 0)
    run.write(REF[2], 0)
    run.write(TE, 4)
    run.edges(40)
    run.write(CTRL, ADAPT_EN)
    run.edges(120)
    run.write(CTRL, ADAPT_EN | FREEZE)
    run.read(UPDATES, expect=(OKAY, running + 1))
    run.read_masters(static=True)


def run_early_enable(run):
    run.power_up()
    run.load_taps(start_taps(run.taps))
    run.load_slicer()
    run.write(CTRL, ADAPT_EN | 2 << 4)
    run.edges(80)
    run.read(UPDATES, expect=(OKAY, 0))
    run.read(master_address(0, 2), expect=(OKAY, 8192))

    # one beat, then nothing: trained at most once
    run.to_even()
    run.gaps.clear()
    run.traffic("on")
    run.step()
    run.traffic("off")
    run.edges(70)
    run.check(run.model.updates <= 1, "a held beat was trained more than once")
    run.read_updates()

    run.traffic("rate", 0.016)
    run.edges(200)
    run.read_updates()

    # same after a core reset in mid-traffic, ending on an odd edge so that
    # the update edges E_t + 8 are odd
    if run.edge % 2:
        run.step()
    run.core_reset(6)
    run.traffic("off")
    run.until(lambda: run.edge > run.last_core_reset() + 2, 20, "end of the core reset")
    run.load_taps(start_taps(run.taps))
    run.load_slicer()
    run.write(CTRL, ADAPT_EN | 2 << 4)
    run.edges(60)
    run.read(UPDATES, expect=(OKAY, 0))
    run.traffic("rate", 0.016)
    run.edges(150)
    run.read_updates()

    # reads sampled at the edge where an update is applied
    reset = run.last_core_reset()
    for address, pick in ((master_address(0, 2), lambda h: h[0][0][1]),
                          (UPDATES, lambda h: h[3]),
                          (master_address(run.groups - 1, 7), lambda h: h[0][-1][6])):
        apply = run.edge + 6
        while (apply - reset) % TICK_PERIOD != TICK_APPLY:
            apply += 1
        read = Access("read", address, at=apply - 1)
        run.issue(read)
        run.wait_idle()
        run.check(read.accept == apply - 1, f"read of 0x{address:04x} not sampled at edge {apply}")
        old, new = pick(run.history[apply - 1]), pick(run.history[apply])
        run.check(read.rdata == old & 0xFFFFFFFF and old != new,
                  f"read at the update of edge {apply}: 0x{read.rdata:x}, before {old}, after {new}")
    run.read_masters()


def run_registers(run):
    run.power_up()
    run.read(ID, expect=(OKAY, 0x46464500 + run.taps))
    run.read(CTRL, expect=(OKAY, 0))
    run.read(TE, expect=(OKAY, 0))
    run.read(CAP_CTRL, expect=(OKAY, 0))
    run.traffic("rate", 0.016)

    # every writable register
    patterns = {
        CTRL: (0xFFFFFFFF, 0x73), TE: (0xFFFFFFFF, 0x3FFF),
        THR[0]: (0xA5A5E001, 0x2001), THR[1]: (0x00001FFF, 0x1FFF), THR[2]: (0xFFFF8000, 0),
        REF[0]: (0x12345678, 0x1678), REF[1]: (0x0000_2000, 0x2000), REF[2]: (0x7FFF, 0x3FFF),
        REF[3]: (0x5555AAAA, 0x2AAA),
    }
    for address, (data, readback) in patterns.items():
        run.write(address, data)
        run.read(address, expect=(OKAY, readback))
    run.write(CTRL, 0)
    run.write(CAP_CTRL, 0)
    run.read(CAP_CTRL, expect=(OKAY, 0))
    for group in range(run.groups):
        for entry in range(1, 8):
            data = run.rng.getrandbits(32)
            run.write(master_address(group, entry), data)
            extended = (data & 0xFFFF) - ((data & 0x8000) << 1)
            run.read(master_address(group, entry), expect=(OKAY, extended & 0xFFFFFFFF))
    for address in (master_address(0, 7), master_address(run.groups - 1, 1)):
        run.write(address, 0x8000)
        run.read(address, expect=(OKAY, 0xFFFF8000))
        run.write(address, 0x7FFF)
        run.read(address, expect=(OKAY, 0x7FFF))

    # partial strobes
    run.write(TE, 0x1111, strobes=0x7, expect=SLVERR)
    run.write(master_address(1, 3), 0x4321, strobes=0x3, expect=SLVERR)
    run.write(THR[0], 0x0123, strobes=0x0, expect=SLVERR)
    run.read(TE, expect=(OKAY, 0x3FFF))
    run.read(master_address(1, 3), expect=(OKAY, run.model.master[1][2] & 0xFFFFFFFF))

    # unmapped addresses
    unmapped = (0x000C, 0x001C, 0x0034, 0x0044, 0x0006, 0x0124, MASTER, MASTER + 32,
                MASTER + 32 * run.groups + 4, 0x5000, 0xFFFC, 0x0FFC)
    for address in unmapped:
        run.read(address, expect=(SLVERR, 0))
        run.write(address, 0xFFFFFFFF, expect=SLVERR)

    # read-only registers
    for address in (ID, UPDATES, CAP_VALID, CAP_VALID + 32, RAM, ram_address(5, 255, 1)):
        run.write(address, 0x5A5A5A5A, expect=SLVERR)
    run.read(ID, expect=(OKAY, 0x46464500 + run.taps))
    run.read(UPDATES, expect=(OKAY, 0))

    # master write while adaptation runs
    run.load_slicer()
    run.write(TE, 16383)
    run.write(CTRL, ADAPT_EN)
    held = run.model.master[2][4]
    run.write(master_address(2, 5), 0x0F0F, expect=SLVERR)
    run.read(master_address(2, 5), expect=(OKAY, held & 0xFFFFFFFF))
    run.write(CTRL, ADAPT_EN | FREEZE)
    run.write(master_address(2, 5), 0x0F0F)
    run.read(master_address(2, 5), expect=(OKAY, 0x0F0F))
    run.write(CTRL, 0)

    # AW before W, W before AW
    run.write(REF[0], 0x0AAA, data_wait=3)
    run.read(REF[0], expect=(OKAY, 0x0AAA))
    run.write(REF[1], 0x0555, address_wait=4)
    run.read(REF[1], expect=(OKAY, 0x0555))
    run.write(master_address(run.groups - 1, 6), 0x1357, address_wait=1, data_wait=2)

    # read and write accepted at one edge
    for address, data in ((THR[2], 0x0321), (master_address(0, 1), 0xBEEF)):
        old = run.read(address).rdata
        run.issue(Access("write", address, data=data, expect=(OKAY, None)),
                  Access("read", address, together=True, expect=(OKAY, old)))
        run.wait_idle()
        run.check(run.finished[-1].accept == run.finished[-2].accept,
                  "read and write not accepted at one edge")

    # read waits for a write, write waits for a read
    run.issue(Access("write", TE, data=0x0777, ready_wait=2, expect=(OKAY, None)),
              Access("read", TE, overlap=True, expect=(OKAY, 0x0777)))
    run.wait_idle()
    run.issue(Access("read", TE, ready_wait=2, expect=(OKAY, 0x0777)),
              Access("write", TE, data=0x0100, overlap=True, expect=(OKAY, None)))
    run.wait_idle()

    # BREADY and RREADY held low
    run.write(THR[1], 0x0200, ready_wait=6)
    run.read(THR[1], ready_wait=9, expect=(OKAY, 0x0200))
    run.read(TE, expect=(OKAY, 0x0100))
    run.edges(8)


RUNS = {
    "workload":     (run_workload,     11),
    "gaps":         (run_gaps,         12),
    "core_reset":   (run_core_reset,   13),
    "cfg_reset":    (run_cfg_reset,    14),
    "thresholds":   (run_thresholds,   15),
    "rail":         (run_rail,         16),
    "capture":      (run_capture,      17),
    "adapt_off":    (run_adapt_off,    18),
    "early_enable": (run_early_enable, 19),
    "registers":    (run_registers,    20),
}


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of ffe_top.")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()

    taps = package_taps()
    args.out.mkdir(parents=True, exist_ok=True)
    failed = False
    for name in args.runs:
        function, seed = RUNS[name]
        run = Run(name, seed, taps)
        function(run)
        path = run.save(args.out)
        print(f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}: {run.edge} edges, "
              f"{len(run.valid_edges)} beats, updates {run.model.updates}")
        for problem in run.problems:
            print(f"  model disagrees with the plan of {name}: {problem}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
