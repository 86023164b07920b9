# ffe_tile sign-off configuration (implementation side)
include = "signoff/ffe_tile.limits.toml"
design  = "designs/ffe_tile.json"

[[mode]]
name = "func"
sdc  = ["flow/ffe_tile/ffe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ffe_tile/ffe_tile_shift.sdc"]
