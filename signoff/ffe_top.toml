# ffe_top sign-off configuration (implementation side)
include = "signoff/ffe_top.limits.toml"
design  = "designs/ffe_top.json"

# The tile's views come from its routed database; CI, which only places the
# tile, gives -D tile_views=build/ffe_tile/placed_views.
[vars]
tile_views = "build/ffe_tile/views"

[files]
synth = "build/ffe_top/results/asap7/ffe_top/base/1_2_yosys.v"
odb   = "build/ffe_top/results/asap7/ffe_top/base/6_final.odb"
gds   = "build/ffe_top/results/asap7/ffe_top/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["flow/ffe_top/ffe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ffe_top/ffe_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ffe_tile"
lef  = "$tile_views/ffe_tile.lef"
gds  = "build/ffe_tile/results/asap7/ffe_tile/base/6_final.gds"
lib  = { slow = "$tile_views/ffe_tile_slow.lib", typical = "$tile_views/ffe_tile_typical.lib", fast = "$tile_views/ffe_tile_fast.lib" }

# ---------------------------------------------------------------- scan
# The RTL declares the chain ports; the back end swaps every flop for its
# scan twin and stitches the chains, so netlists are compared in functional
# mode with scan_en held at 0.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the floorplan and placement steps"
