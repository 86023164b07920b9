# ffe_top sign-off configuration (implementation side)
include = "signoff/ffe_top.limits.toml"
design  = "designs/ffe_top.json"

[[mode]]
name = "func"
sdc  = ["flow/ffe_top/ffe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ffe_top/ffe_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
