#!/usr/bin/env python3
# ============================================================================
# trace_chains.py : scan chains traced through a netlist
# ============================================================================

import argparse
import fnmatch
import re
import sys

SCAN_FLOP  = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL|ASYNC)")
BUFFER     = re.compile(r"^(BUF|HB)")
INVERTER   = re.compile(r"^INV")
PACKAGE    = "rtl/ffe_pkg.sv"

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE)


class TraceError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.loads = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise TraceError(f"cannot read netlist text {gap.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        yield kind, value


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise TraceError("netlist ends early")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise TraceError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            keyword = self.take()
            if keyword != "module":
                raise TraceError(f"expected module, found {keyword!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            value = self.take()
            if value != ",":
                module.ports.append(value)
        self.take(")")
        self.take(";")

        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bus = self.range()
                names = []
                while self.peek() != ";":
                    value = self.take()
                    if value != ",":
                        names.append(value)
                self.take(";")
                for name in names:
                    if bus:
                        module.ranges[name] = bus
                    if word != "wire":
                        module.directions[name] = word
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise TraceError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(source, target))
            else:
                # An escaped net name stays apart from a bus bit of the same
                # spelling, but instance names are compared without the escape.
                instance = Instance(word, self.take().lstrip("\\"))
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    instance.pins[pin] = bits
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take()
                    continue
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "constant":
            return [f"'{value}"]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.bits(value)


def link(modules):
    for module in modules.values():
        for instance in module.instances.values():
            child = modules.get(instance.cell)
            for pin, bits in list(instance.pins.items()):
                if child is not None:
                    names = child.bits(pin)
                    if len(names) != len(bits):
                        raise TraceError(f"{module.name}/{instance.name}: pin {pin} has {len(bits)} "
                                         f"bits for {len(names)}")
                    if child.directions.get(pin) == "input":
                        for name, bit in zip(names, bits):
                            module.loads.setdefault(bit, []).append((instance, name))
                    instance.pins[pin] = dict(zip(names, bits))
                elif len(bits) == 1:
                    module.loads.setdefault(bits[0], []).append((instance, pin))
                    instance.pins[pin] = bits[0]
                else:
                    # Macro buses (the capture SRAMs) carry no chain.
                    instance.pins[pin] = None


# ============================================================================
# Chains
# ============================================================================

def pin_net(instance, pin):
    net = instance.pins.get(pin)
    if net is None:
        raise TraceError(f"{instance.name} ({instance.cell}) has no net on {pin}")
    return net


def successors(modules, module, net):
    """Chain steps reached from a net through buffers, inverters and assigns."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.split("[")[0] == "scan_out" and current in module.bits("scan_out"):
            found.append(("port", current, parity))
        for source, target in module.assigns:
            if source == current:
                pending.append((target, parity))
        for instance, pin in module.loads.get(current, []):
            # A block's functional inputs may share a driver with a chain
            # link, so only its scan inputs continue a chain.
            if instance.cell in modules:
                if pin.split("[")[0] == "scan_in":
                    found.append(("block", (instance, pin), parity))
            elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append(("flop", instance, parity))
            elif BUFFER.match(instance.cell) and pin == "A":
                pending.append((pin_net(instance, "Y"), parity))
            elif INVERTER.match(instance.cell) and pin == "A":
                pending.append((pin_net(instance, "Y"), parity ^ 1))
    return found


def walk(modules, module, start, prefix=""):
    """Flops, inversion and end port of the chain that starts at net start."""
    flops = []
    parity = 0
    inverters = 0
    net = start
    visited = set()
    while True:
        steps = successors(modules, module, net)
        if len(steps) != 1:
            where = f"{prefix}{net}" if prefix else net
            if not steps:
                raise TraceError(f"{module.name}: {where} reaches no scan flop and no output "
                                 f"after {len(flops)} flops")
            raise TraceError(f"{module.name}: {where} forks to {len(steps)} chain steps")
        kind, target, step_parity = steps[0]
        parity ^= step_parity
        inverters += step_parity

        if kind == "port":
            return flops, parity, inverters, target

        if kind == "flop":
            if target.name in visited:
                raise TraceError(f"{module.name}: chain loops at {target.name}")
            visited.add(target.name)
            flops.append(prefix + target.name)
            parity ^= 1
            net = pin_net(target, "QN")
            continue

        instance, port = target
        child = modules[instance.cell]
        inner_flops, inner_parity, inner_inverters, end = walk(
            modules, child, port, f"{prefix}{instance.name}/")
        flops.extend(inner_flops)
        parity ^= inner_parity
        inverters += inner_inverters
        net = instance.pins[end.split("[")[0]][end]


def all_flops(modules, module, prefix=""):
    scan, plain = [], []
    for instance in module.instances.values():
        if instance.cell in modules:
            inner_scan, inner_plain = all_flops(modules, modules[instance.cell], f"{prefix}{instance.name}/")
            scan += inner_scan
            plain += inner_plain
        elif SCAN_FLOP.match(instance.cell):
            scan.append(prefix + instance.name)
        elif PLAIN_FLOP.match(instance.cell):
            plain.append(prefix + instance.name)
    return scan, plain


def package_constant(name):
    """Integer constant of the package, from plain arithmetic on earlier ones."""
    values = {}
    with open(PACKAGE) as package:
        for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", package.read()):
            expression = match.group(2).replace("/", "//")
            if re.fullmatch(r"[\w\s+*/()-]+", expression):
                try:
                    values[match.group(1)] = eval(expression, {"__builtins__": {}}, dict(values))
                except (NameError, SyntaxError):
                    pass
    if name not in values:
        raise TraceError(f"{PACKAGE} has no constant {name}")
    return values[name]


def read_order(path):
    order = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split(None, 1)
            if len(fields) == 2:
                order.setdefault(int(fields[0]), []).append(fields[1].strip().replace("\\", ""))
    if not order:
        raise TraceError(f"{path} lists no chain")
    return order


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a level's netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, once per level")
    parser.add_argument("--top", required=True, help="module whose scan ports start the chains")
    parser.add_argument("--chains", required=True, help="package constant with the chain count")
    parser.add_argument("--order", help="chain order written by the stitching, to compare")
    parser.add_argument("--allow-plain", action="append", default=[],
                        help="pattern of a flop that may stay out of the chains")
    parser.add_argument("--out", required=True, help="chain table for the shift simulation")
    args = parser.parse_args()

    failures = []
    try:
        modules = {}
        for path in args.netlist:
            with open(path) as netlist:
                modules.update(Parser(netlist.read()).modules())
        link(modules)
        if args.top not in modules:
            raise TraceError(f"no module {args.top} in the netlists")
        top = modules[args.top]
        expected = package_constant(args.chains)
        chain_count = len(top.bits("scan_in"))
        if chain_count != expected or len(top.bits("scan_out")) != expected:
            raise TraceError(f"{args.top} has {chain_count} scan inputs and {len(top.bits('scan_out'))} "
                             f"scan outputs for {args.chains} = {expected}")
        scan_flops, plain_flops = all_flops(modules, top)
        order = read_order(args.order) if args.order else None
    except (OSError, TraceError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    # ---------------------------------------------------------------- trace
    table = []
    chained = {}
    block_prefixes = tuple(f"{instance.name}/" for instance in top.instances.values()
                           if instance.cell in modules)
    for chain in range(chain_count):
        # A chain that does not trace gets length 0, which the shift
        # simulation reports and counts as a failure.
        try:
            flops, parity, inverters, end = walk(modules, top, f"scan_in[{chain}]")
        except TraceError as error:
            failures.append(f"chain {chain}: {error}")
            table.append((chain, 0, 0))
            continue
        if end != f"scan_out[{chain}]":
            failures.append(f"chain {chain}: scan_in[{chain}] ends at {end}")
            table.append((chain, 0, 0))
            continue
        for flop in flops:
            if flop in chained:
                failures.append(f"chain {chain}: {flop} is also in chain {chained[flop]}")
            chained[flop] = chain
        table.append((chain, len(flops), parity))
        kind = "inverting" if parity else "non-inverting"
        print(f"chain {chain:2d}: {len(flops):5d} flops, {inverters} inverters, {kind}")
        if order is not None:
            own = [flop for flop in flops if not flop.startswith(block_prefixes)]
            if own != order.get(chain, []):
                failures.append(f"chain {chain}: flop order differs from {args.order}")

    # ---------------------------------------------------------------- full scan
    missing = [flop for flop in scan_flops if flop not in chained]
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, first {missing[0]}")
    for flop in plain_flops:
        if not any(fnmatch.fnmatch(flop, pattern) for pattern in args.allow_plain):
            failures.append(f"{flop} is not a scan flop")
    print(f"{len(scan_flops)} scan flops, {len(chained)} in chains, {len(plain_flops)} plain flops")

    with open(args.out, "w") as out:
        out.write(f"{len(table)}\n")
        for chain, length, parity in table:
            out.write(f"{chain} {length} {parity}\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"pass {chain_count} chains traced from scan_in to scan_out")


if __name__ == "__main__":
    main()
