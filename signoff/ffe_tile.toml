# ffe_tile sign-off configuration (implementation side)
include = "signoff/ffe_tile.limits.toml"
design  = "designs/ffe_tile.json"

[[mode]]
name = "func"
sdc  = ["flow/ffe_tile/ffe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ffe_tile/ffe_tile_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The tile's share of each crossing with the top (doc/spec.rst, tile port
# budgets): 550 ps of the 889 ps period lie outside the tile.
[[timing.port]]
name   = ["clk_core"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0
