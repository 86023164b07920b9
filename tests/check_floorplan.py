#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, pin, layer and scan targets of a level
# ============================================================================

import argparse
import re
import sys

import odb

# ---------------------------------------------------------------- targets
# The outline is sized for 54% after the tree and hold repair. A globally
# placed tile reads about 3.5 points lower, and routing adds about one.
UTILIZATION_PCT           = 54.0
UTILIZATION_TOLERANCE_PCT = 4.0
TOP_LAYER                 = "M5"
EDGE_LAYER                = "M4"
CLOCK_LAYER               = "M5"
SUPPLY_LAYER              = "M5"
WEST_PITCH_UM             = 3 * 0.048
CLOCK_PORT                = "clk_core"
SCAN_ENABLE               = "scan_en"
PACKAGE                   = "rtl/ffe_pkg.sv"

TOP_TILES            = 8
TOP_CHANNEL_UM       = 12.0
TOP_ASPECT           = 1.4
TOP_ASPECT_TOLERANCE = 0.05

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SCAN_FLOP  = re.compile(r"^SDFH")
BUFFER     = re.compile(r"^(BUF|HB)")
FILL       = re.compile(r"^(FILLER|DECAP)")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


# ---------------------------------------------------------------- settings
def read_settings(path):
    settings = {}
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def package_constant(name):
    with open(PACKAGE) as package:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", package.read())
    return int(match.group(1)) if match else None


def layer_number(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else 99


def check_settings(settings, block, tech):
    units = block.getDbUnitsPerMicron()

    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        fail(f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    else:
        passed(f"settings: signals route up to {TOP_LAYER}")

    for name, box in (("DIE_AREA", block.getDieArea()), ("CORE_AREA", block.getCoreArea())):
        actual = [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]
        stated = [float(value) for value in settings.get(name, "").split()]
        if len(stated) != 4 or any(abs(a - s) > 0.001 for a, s in zip(actual, stated)):
            fail(f"settings: {name} {stated} differs from the database {actual}")
        else:
            passed(f"settings: {name} matches the database")

    chains = package_constant("TILE_CHAINS")
    if settings.get("SCAN_CHAINS") != str(chains):
        fail(f"settings: SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, the package has {chains}")


# ---------------------------------------------------------------- utilization
def check_utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if FILL.match(master.getName()):
            continue
        cell_area += master.getWidth() * master.getHeight()
    utilization = 100.0 * cell_area / core_area
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        fail(f"utilization: {utilization:.1f}% against {UTILIZATION_PCT}% +- {UTILIZATION_TOLERANCE_PCT}")
    else:
        passed(f"utilization: {utilization:.1f}% against {UTILIZATION_PCT}% +- {UTILIZATION_TOLERANCE_PCT}")


# ---------------------------------------------------------------- pins
def pin_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    layers = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layers.add(box.getTechLayer().getName())
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
    return sides, layers


def check_pins(block):
    units = block.getDbUnitsPerMicron()
    west_heights = []
    misplaced = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        sides, layers = pin_side(block, bterm)
        if name == CLOCK_PORT:
            wanted_side, wanted_layer = "south", CLOCK_LAYER
        elif bterm.getIoType() == "INPUT":
            wanted_side, wanted_layer = "west", EDGE_LAYER
        else:
            wanted_side, wanted_layer = "east", EDGE_LAYER
        if sides != {wanted_side} or layers != {wanted_layer}:
            misplaced += 1
            fail(f"pins: {name} is on {sorted(sides)} {sorted(layers)}, wanted {wanted_side} {wanted_layer}")
        if wanted_side == "west":
            for bpin in bterm.getBPins():
                box = bpin.getBBox()
                west_heights.append((box.yMin() + box.yMax()) / 2)

    west_heights.sort()
    closest = min((b - a for a, b in zip(west_heights, west_heights[1:])), default=0) / units
    if closest < WEST_PITCH_UM - 0.001:
        fail(f"pins: west pins are {closest:.3f} um apart, less than three M4 tracks")
    if not misplaced:
        passed(f"pins: {len(west_heights)} inputs west on {EDGE_LAYER} at {closest:.3f} um or more, "
               f"outputs east, {CLOCK_PORT} south")


# ---------------------------------------------------------------- layers
def check_layers(block, tech):
    top = layer_number(tech, TOP_LAYER)
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = wire.getTechLayer()
                if layer.getRoutingLevel() > top:
                    above.add(layer.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    above.add(box.getTechLayer().getName())
    if above:
        fail(f"layers: shapes on {sorted(above)}, above {TOP_LAYER}")
    else:
        passed(f"layers: no grid wire or pin above {TOP_LAYER}")

    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        pin_layers = {box.getTechLayer().getName()
                      for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if pin_layers != {SUPPLY_LAYER}:
            fail(f"layers: supply {net.getName()} has pins on {sorted(pin_layers)}, wanted {SUPPLY_LAYER}")
        else:
            passed(f"layers: supply {net.getName()} pins on {SUPPLY_LAYER}")


# ---------------------------------------------------------------- scan
def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


def follow(net, visited):
    """Scan inputs and output ports reached from a net through buffers."""
    found_flops = []
    found_ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in loads(net):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
            found_flops.append(inst)
        elif BUFFER.match(master) and inst.getName() not in visited:
            visited.add(inst.getName())
            output = [it for it in inst.getITerms() if it.isOutputSignal()][0].getNet()
            more_flops, more_ports = follow(output, visited)
            found_flops += more_flops
            found_ports += more_ports
    return found_flops, found_ports


def check_scan(block, chains):
    flops = [inst for inst in block.getInsts() if SEQUENTIAL.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    if plain:
        fail(f"scan: {len(plain)} registers are not scan flops, for example {plain[0]}")
    else:
        passed(f"scan: all {len(flops)} registers are scan flops")

    enable = block.findBTerm(SCAN_ENABLE)
    enable_nets = set()
    if enable and enable.getNet():
        enable_nets.add(enable.getNet().getName())
        visited = set()
        pending = [enable.getNet()]
        while pending:
            net = pending.pop()
            for iterm in loads(net):
                inst = iterm.getInst()
                if BUFFER.match(inst.getMaster().getName()) and inst.getName() not in visited:
                    visited.add(inst.getName())
                    output = [it for it in inst.getITerms() if it.isOutputSignal()][0].getNet()
                    enable_nets.add(output.getName())
                    pending.append(output)
    off_enable = [inst.getName() for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())
                  and (inst.findITerm("SE").getNet() is None
                       or inst.findITerm("SE").getNet().getName() not in enable_nets)]
    if off_enable:
        fail(f"scan: {len(off_enable)} scan flops have SE off {SCAN_ENABLE}, for example {off_enable[0]}")

    on_chain = set()
    lengths = []
    complete = 0
    for chain in range(chains):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None or start.getNet() is None:
            fail(f"scan: chain {chain} has no input port")
            continue
        net = start.getNet()
        length = 0
        while True:
            next_flops, ports = follow(net, set())
            if end in ports:
                complete += 1
                break
            if len(next_flops) != 1:
                fail(f"scan: chain {chain} branches or breaks after {length} flops")
                break
            flop = next_flops[0]
            if flop.getName() in on_chain:
                fail(f"scan: chain {chain} meets {flop.getName()} a second time")
                break
            on_chain.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        lengths.append(length)

    scan_flops = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())]
    missing = len(scan_flops) - len(on_chain)
    if missing:
        fail(f"scan: {missing} scan flops are on no chain")
    if complete == chains and not missing:
        passed(f"scan: {chains} chains of {lengths} flops from scan_in to scan_out")


# ---------------------------------------------------------------- top
def check_top(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    if abs(aspect - TOP_ASPECT) > TOP_ASPECT_TOLERANCE:
        fail(f"top: outline is {aspect:.2f}:1, wanted {TOP_ASPECT}:1")
    else:
        passed(f"top: outline is {aspect:.2f}:1")

    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "ffe_tile"]
    if len(tiles) != TOP_TILES:
        fail(f"top: {len(tiles)} tiles, wanted {TOP_TILES}")
        return
    middle = (die.yMin() + die.yMax()) / 2
    for tile in tiles:
        box = tile.getBBox()
        north = (box.yMin() + box.yMax()) / 2 > middle
        wanted = "R0" if north else "MX"
        if tile.getOrient() != wanted:
            fail(f"top: {tile.getName()} is {tile.getOrient()}, wanted {wanted} in the {'north' if north else 'south'} row")

    boxes = [tile.getBBox() for tile in tiles]
    widest = 0.0
    for first in boxes:
        for second in boxes:
            overlap_y = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
            overlap_x = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
            if overlap_y > 0 and second.xMin() >= first.xMax():
                gap = second.xMin() - first.xMax()
                if not any(b.xMin() >= first.xMax() and b.xMax() <= second.xMin() and
                           min(b.yMax(), first.yMax()) > max(b.yMin(), first.yMin()) for b in boxes):
                    widest = max(widest, gap / units)
            if overlap_x > 0 and second.yMin() >= first.yMax():
                gap = second.yMin() - first.yMax()
                if not any(b.yMin() >= first.yMax() and b.yMax() <= second.yMin() and
                           min(b.xMax(), first.xMax()) > max(b.xMin(), first.xMin()) for b in boxes):
                    widest = max(widest, gap / units)
    if widest > TOP_CHANNEL_UM:
        fail(f"top: a channel between tiles is {widest:.2f} um wide, over {TOP_CHANNEL_UM} um")
    else:
        passed(f"top: channels between tiles are at most {widest:.2f} um")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database of the level")
    parser.add_argument("--config", required=True, help="the level's ORFS config.mk")
    parser.add_argument("--top-odb", help="placed database of the top, for its macro checks")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()

    check_settings(settings, block, tech)
    check_utilization(block)
    check_pins(block)
    check_layers(block, tech)
    check_scan(block, int(settings.get("SCAN_CHAINS", "0")))
    if arguments.top_odb:
        check_top(arguments.top_odb)

    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
