# ffe_tile sign-off configuration after the leakage recovery ECO
include = "signoff/ffe_tile.limits.toml"
design  = "designs/ffe_tile.json"

# The ECO writes its results as the flow variant eco beside the frozen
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

# The tile holds no macro. The top's bench, which tests the tile in place,
# simulates the capture SRAMs from the kit's model.
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc  = ["flow/ffe_tile/ffe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ffe_tile/ffe_tile_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The tile's share of each crossing with the top (doc/spec.rst, tile port
# budgets): 550 ps of the 889 ps period lie outside the tile, and the top
# delivers every input at least 20 ps after the tile's mean clock arrival.
[[timing.port]]
name   = ["clk_core"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.020, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.2, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ---------------------------------------------------------------- scan
# The RTL declares the chain ports and ties scan_out low. The back end swaps
# every flop for its scan twin and stitches two chains by location, so the
# netlists are compared with scan_en held at 0.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the floorplan and placement steps"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "ffe_tile"
text   = ["lane_select > LANE_SEL_W'(LAST_LANE)"]
reason = "slot_sel comes from the top's adaptation unit, which selects lanes 0 to 5 only; 6 and 7 map to lane 5 so that the output stays defined"
