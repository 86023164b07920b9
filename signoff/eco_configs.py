#!/usr/bin/env python3
# ============================================================================
# eco_configs.py : leakage-recovery sign-off configurations from the main ones
# ============================================================================
"""Write signoff/ffe_tile_eco.toml and ffe_top_eco.toml from ffe_tile.toml
and ffe_top.toml, so that limits, budgets, modes and supply sites stay the
same. With --check, compare the committed files with what it would write."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent

TILE_FILES = '''[files]
synth = "build/ffe_tile/results/asap7/ffe_tile/base/1_2_yosys.v"
odb   = "build/ffe_tile/results/asap7/ffe_tile/base/6_final.odb"
gds   = "build/ffe_tile/results/asap7/ffe_tile/base/6_final.gds"
'''

TILE_ECO_FILES = '''# The ECO writes its results as the flow variant eco beside the frozen
# build (make tile-eco). A build in another folder is given with
# -D tile_work=FOLDER.
[vars]
tile_work = "build/ffe_tile"

# The ECO changes no function, so the netlist is compared with the frozen
# build's synthesis.
[files]
synth = "$tile_work/results/asap7/ffe_tile/base/1_2_yosys.v"
odb   = "$tile_work/results/asap7/ffe_tile/eco/6_final.odb"
gds   = "$tile_work/results/asap7/ffe_tile/eco/6_final.gds"

# ---------------------------------------------------------------- frozen
# Cells change flavour in place: same function, footprint and pins, with
# no cell moved and no wire changed. The netlist and the base layers are
# not held, since the cell names and the threshold implants change.
[frozen]
start  = "$tile_work/results/asap7/ffe_tile/base/6_final.odb"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]

# ---------------------------------------------------------------- views
# The recovered tile's abstract and timing models are committed in
# views/ffe_tile (make handoff-views) and must equal the ones that this
# build wrote (make tile-eco).
[[rebuilt]]
committed = "views/ffe_tile/*.lef"
built     = "$tile_work/eco_views/*.lef"

[[rebuilt]]
committed = "views/ffe_tile/*.lib"
built     = "$tile_work/eco_views/*.lib"
'''

TOP_VIEWS = '''# The top is built and timed on the frozen tile's committed views
# (views/ffe_tile_frozen, make frozen-views), which must equal the views of
# the tile just built (make tile-views). CI, which only places the tile,
# gives -D tile_views=build/ffe_tile/placed_views.
[vars]
tile_views = "views/ffe_tile_frozen"

[[rebuilt]]
committed = "views/ffe_tile_frozen/*.lef"
built     = "build/ffe_tile/views/*.lef"

[[rebuilt]]
committed = "views/ffe_tile_frozen/*.lib"
built     = "build/ffe_tile/views/*.lib"

[[rebuilt]]
committed = "views/ffe_tile_frozen/insertion_delay.txt"
built     = "build/ffe_tile/views/insertion_delay.txt"
'''

TOP_ECO_VIEWS = '''# The ECO writes its results as the flow variant eco beside the frozen
# build (make top-eco), on the views of the recovered tile (make tile-eco).
[vars]
tile_views = "build/ffe_tile/eco_views"
'''

TOP_FILES = '''# The routed top is signed off after its hold ECO (make top-fix), which
# writes the flow variant fix beside the flow's own result.
[files]
synth = "build/ffe_top/results/asap7/ffe_top/base/1_2_yosys.v"
odb   = "build/ffe_top/results/asap7/ffe_top/fix/6_final.odb"
gds   = "build/ffe_top/results/asap7/ffe_top/fix/6_final.gds"
'''

TOP_ECO_FILES = '''# The ECO changes no function, so the netlist is compared with the frozen
# build's synthesis.
[files]
synth = "build/ffe_top/results/asap7/ffe_top/base/1_2_yosys.v"
odb   = "build/ffe_top/results/asap7/ffe_top/eco/6_final.odb"
gds   = "build/ffe_top/results/asap7/ffe_top/eco/6_final.gds"

# ---------------------------------------------------------------- frozen
# Cells change flavour in place: same function, footprint and pins, with
# no cell moved and no wire changed. The netlist and the base layers are
# not held, since the cell names and the threshold implants change.
[frozen]
start  = "build/ffe_top/results/asap7/ffe_top/fix/6_final.odb"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# ---------------------------------------------------------------- views
# The recovered top's abstract and timing models are committed in
# views/ffe_top (make handoff-views) and must equal the ones that this
# build wrote (make handoff).
[[rebuilt]]
committed = "views/ffe_top/*.lef"
built     = "build/handoff/ffe_top/*.lef"

[[rebuilt]]
committed = "views/ffe_top/*.lib"
built     = "build/handoff/ffe_top/*.lib"
'''

TOP_TILE = '''# The tile's own whole run is the one that make tile-signoff writes.
[[macro]]
name   = "ffe_tile"
lef    = "$tile_views/ffe_tile.lef"
gds    = "build/ffe_tile/results/asap7/ffe_tile/base/6_final.gds"
lib    = { slow = "$tile_views/ffe_tile_slow.lib", typical = "$tile_views/ffe_tile_typical.lib", fast = "$tile_views/ffe_tile_fast.lib" }
report = "build/ffe_tile/signoff/report.json"
'''

TOP_ECO_TILE = '''# The recovered tile's own whole run is the one that make tile-eco-signoff
# writes.
[[macro]]
name   = "ffe_tile"
lef    = "$tile_views/ffe_tile.lef"
gds    = "build/ffe_tile/results/asap7/ffe_tile/eco/6_final.gds"
lib    = { slow = "$tile_views/ffe_tile_slow.lib", typical = "$tile_views/ffe_tile_typical.lib", fast = "$tile_views/ffe_tile_fast.lib" }
report = "build/ffe_tile/eco_signoff/report.json"
'''


def derive(text, level, swaps):
    first, rest = text.split("\n", 1)
    if not first.startswith(f"# {level} sign-off configuration"):
        sys.exit(f"eco_configs: {level}.toml does not start with its title line")
    out = f"# {level} sign-off configuration after the leakage recovery ECO\n" + rest
    for old, new in swaps:
        if out.count(old) != 1:
            sys.exit(f"eco_configs: {level}.toml holds {out.count(old)} copies of a block it must hold once:\n{old}")
        out = out.replace(old, new)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    tile = (ROOT / "ffe_tile.toml").read_text()
    top = (ROOT / "ffe_top.toml").read_text()
    outputs = {
        "ffe_tile_eco.toml": derive(tile, "ffe_tile", [(TILE_FILES, TILE_ECO_FILES)]),
        "ffe_top_eco.toml": derive(top, "ffe_top", [(TOP_VIEWS, TOP_ECO_VIEWS), (TOP_FILES, TOP_ECO_FILES),
                                                    (TOP_TILE, TOP_ECO_TILE)]),
    }
    stale = []
    for name, text in outputs.items():
        path = ROOT / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    if stale:
        sys.exit(f"eco_configs: {', '.join(stale)} differ from what signoff/eco_configs.py writes")
    print("eco_configs: " + ("both configurations match" if args.check else "both configurations written"))


if __name__ == "__main__":
    main()
