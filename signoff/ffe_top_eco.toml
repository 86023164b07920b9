# ffe_top sign-off configuration after the leakage recovery ECO
include = "signoff/ffe_top.limits.toml"
design  = "designs/ffe_top.json"

# clk_cfg is clk_core divided by two in the chip's clock generator, with
# rising edges aligned, and the SDC times the two together.
related_clocks = [["clk_core", "clk_cfg"]]

# The ECO writes its results as the flow variant eco beside the frozen
# build (make top-eco), on the views of the recovered tile (make tile-eco).
[vars]
tile_views = "build/ffe_tile/eco_views"

# The ECO changes no function, so the netlist is compared with the frozen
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
start  = "build/ffe_top/results/asap7/ffe_top/base/6_final.odb"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc  = ["flow/ffe_top/ffe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ffe_top/ffe_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# The recovered tile's own whole run is the one that make tile-eco-signoff
# writes.
[[macro]]
name   = "ffe_tile"
lef    = "$tile_views/ffe_tile.lef"
gds    = "build/ffe_tile/results/asap7/ffe_tile/eco/6_final.gds"
lib    = { slow = "$tile_views/ffe_tile_slow.lib", typical = "$tile_views/ffe_tile_typical.lib", fast = "$tile_views/ffe_tile_fast.lib" }
report = "build/ffe_tile/eco_signoff/report.json"

# ---------------------------------------------------------------- scan
# The RTL declares the chain ports; the back end swaps every flop for its
# scan twin and stitches the chains, so netlists are compared in functional
# mode with scan_en held at 0.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the floorplan and placement steps"

# ---------------------------------------------------------------- resets
# Each reset pin is synchronized in its own domain (u_clk_rst.u_core_sync
# on clk_core, u_clk_rst.u_cfg_sync on the muxed control clock) and drives
# synchronous resets behind it.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous core reset from the chip, synchronized on clk_core"

[[crossing]]
scheme = "reset"
from   = ["s_axi_aresetn"]
modes  = ["func"]
reason = "asynchronous control port reset from the chip, synchronized on clk_cfg"

# In shift both synchronizers run on clk_core, and the reset pins are held
# inactive while the chains shift.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "s_axi_aresetn"]
modes  = ["shift"]
reason = "both reset pins are held inactive during scan shift"

# The functional SDC takes the setup paths from scan_in to the tiles' scan_in
# pins out, so the check sees them as unclocked in this mode.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
modes  = ["func"]
reason = "scan_in reaches only the SI pin of each chain's first flop, selected only when scan_en is 1; in func scan_en is 0, and the testbench drives a new scan_in pattern at every edge while it compares every output"

# ---------------------------------------------------------------- structure
# Every register of the map is at most 16 bits wide on write (the master
# entries), so the upper half of the write data is never read.
[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register takes more than 16 bits on write (interface and register map, section 3)"

# The port answers OKAY or SLVERR only, so bit 0 of each response is 0.
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10) only (interface and register map, section 2)"

# ---------------------------------------------------------------- power
# Bump sites of both rails at a 40 um pitch, each bump as the M9 and M8
# strap crossings under its 16 um pad (make top-power-sources).
[power]
mode = "func"
sources.VDD = [
  ["M9", 15.080, 23.080],
  ["M9", 15.080, 15.080],
  ["M9", 7.080, 23.080],
  ["M9", 7.080, 15.080],
  ["M9", 15.080, 63.080],
  ["M9", 15.080, 55.080],
  ["M9", 7.080, 63.080],
  ["M9", 7.080, 55.080],
  ["M9", 15.080, 103.080],
  ["M9", 15.080, 95.080],
  ["M9", 7.080, 103.080],
  ["M9", 7.080, 95.080],
  ["M9", 15.080, 143.080],
  ["M9", 15.080, 135.080],
  ["M9", 7.080, 143.080],
  ["M9", 7.080, 135.080],
  ["M9", 15.080, 183.080],
  ["M9", 15.080, 175.080],
  ["M9", 7.080, 183.080],
  ["M9", 7.080, 175.080],
  ["M9", 15.080, 223.080],
  ["M9", 15.080, 215.080],
  ["M9", 7.080, 223.080],
  ["M9", 7.080, 215.080],
  ["M9", 55.080, 23.080],
  ["M9", 55.080, 15.080],
  ["M9", 47.080, 23.080],
  ["M9", 47.080, 15.080],
  ["M9", 55.080, 63.080],
  ["M9", 55.080, 55.080],
  ["M9", 47.080, 63.080],
  ["M9", 47.080, 55.080],
  ["M9", 55.080, 103.080],
  ["M9", 55.080, 95.080],
  ["M9", 47.080, 103.080],
  ["M9", 47.080, 95.080],
  ["M9", 55.080, 143.080],
  ["M9", 55.080, 135.080],
  ["M9", 47.080, 143.080],
  ["M9", 47.080, 135.080],
  ["M9", 55.080, 183.080],
  ["M9", 55.080, 175.080],
  ["M9", 47.080, 183.080],
  ["M9", 47.080, 175.080],
  ["M9", 55.080, 223.080],
  ["M9", 55.080, 215.080],
  ["M9", 47.080, 223.080],
  ["M9", 47.080, 215.080],
  ["M9", 95.080, 23.080],
  ["M9", 95.080, 15.080],
  ["M9", 87.080, 23.080],
  ["M9", 87.080, 15.080],
  ["M9", 95.080, 63.080],
  ["M9", 95.080, 55.080],
  ["M9", 87.080, 63.080],
  ["M9", 87.080, 55.080],
  ["M9", 95.080, 103.080],
  ["M9", 95.080, 95.080],
  ["M9", 87.080, 103.080],
  ["M9", 87.080, 95.080],
  ["M9", 95.080, 143.080],
  ["M9", 95.080, 135.080],
  ["M9", 87.080, 143.080],
  ["M9", 87.080, 135.080],
  ["M9", 95.080, 183.080],
  ["M9", 95.080, 175.080],
  ["M9", 87.080, 183.080],
  ["M9", 87.080, 175.080],
  ["M9", 95.080, 223.080],
  ["M9", 95.080, 215.080],
  ["M9", 87.080, 223.080],
  ["M9", 87.080, 215.080],
  ["M9", 135.080, 23.080],
  ["M9", 135.080, 15.080],
  ["M9", 127.080, 23.080],
  ["M9", 127.080, 15.080],
  ["M9", 135.080, 63.080],
  ["M9", 135.080, 55.080],
  ["M9", 127.080, 63.080],
  ["M9", 127.080, 55.080],
  ["M9", 135.080, 103.080],
  ["M9", 135.080, 95.080],
  ["M9", 127.080, 103.080],
  ["M9", 127.080, 95.080],
  ["M9", 135.080, 143.080],
  ["M9", 135.080, 135.080],
  ["M9", 127.080, 143.080],
  ["M9", 127.080, 135.080],
  ["M9", 135.080, 183.080],
  ["M9", 135.080, 175.080],
  ["M9", 127.080, 183.080],
  ["M9", 127.080, 175.080],
  ["M9", 135.080, 223.080],
  ["M9", 135.080, 215.080],
  ["M9", 127.080, 223.080],
  ["M9", 127.080, 215.080],
  ["M9", 175.080, 23.080],
  ["M9", 175.080, 15.080],
  ["M9", 167.080, 23.080],
  ["M9", 167.080, 15.080],
  ["M9", 175.080, 63.080],
  ["M9", 175.080, 55.080],
  ["M9", 167.080, 63.080],
  ["M9", 167.080, 55.080],
  ["M9", 175.080, 103.080],
  ["M9", 175.080, 95.080],
  ["M9", 167.080, 103.080],
  ["M9", 167.080, 95.080],
  ["M9", 175.080, 143.080],
  ["M9", 175.080, 135.080],
  ["M9", 167.080, 143.080],
  ["M9", 167.080, 135.080],
  ["M9", 175.080, 183.080],
  ["M9", 175.080, 175.080],
  ["M9", 167.080, 183.080],
  ["M9", 167.080, 175.080],
  ["M9", 175.080, 223.080],
  ["M9", 175.080, 215.080],
  ["M9", 167.080, 223.080],
  ["M9", 167.080, 215.080],
  ["M9", 215.080, 23.080],
  ["M9", 215.080, 15.080],
  ["M9", 207.080, 23.080],
  ["M9", 207.080, 15.080],
  ["M9", 215.080, 63.080],
  ["M9", 215.080, 55.080],
  ["M9", 207.080, 63.080],
  ["M9", 207.080, 55.080],
  ["M9", 215.080, 103.080],
  ["M9", 215.080, 95.080],
  ["M9", 207.080, 103.080],
  ["M9", 207.080, 95.080],
  ["M9", 215.080, 143.080],
  ["M9", 215.080, 135.080],
  ["M9", 207.080, 143.080],
  ["M9", 207.080, 135.080],
  ["M9", 215.080, 183.080],
  ["M9", 215.080, 175.080],
  ["M9", 207.080, 183.080],
  ["M9", 207.080, 175.080],
  ["M9", 215.080, 223.080],
  ["M9", 215.080, 215.080],
  ["M9", 207.080, 223.080],
  ["M9", 207.080, 215.080],
  ["M9", 255.080, 23.080],
  ["M9", 255.080, 15.080],
  ["M9", 247.080, 23.080],
  ["M9", 247.080, 15.080],
  ["M9", 255.080, 63.080],
  ["M9", 255.080, 55.080],
  ["M9", 247.080, 63.080],
  ["M9", 247.080, 55.080],
  ["M9", 255.080, 103.080],
  ["M9", 255.080, 95.080],
  ["M9", 247.080, 103.080],
  ["M9", 247.080, 95.080],
  ["M9", 255.080, 143.080],
  ["M9", 255.080, 135.080],
  ["M9", 247.080, 143.080],
  ["M9", 247.080, 135.080],
  ["M9", 255.080, 183.080],
  ["M9", 255.080, 175.080],
  ["M9", 247.080, 183.080],
  ["M9", 247.080, 175.080],
  ["M9", 255.080, 223.080],
  ["M9", 255.080, 215.080],
  ["M9", 247.080, 223.080],
  ["M9", 247.080, 215.080],
  ["M9", 295.080, 23.080],
  ["M9", 295.080, 15.080],
  ["M9", 287.080, 23.080],
  ["M9", 287.080, 15.080],
  ["M9", 295.080, 63.080],
  ["M9", 295.080, 55.080],
  ["M9", 287.080, 63.080],
  ["M9", 287.080, 55.080],
  ["M9", 295.080, 103.080],
  ["M9", 295.080, 95.080],
  ["M9", 287.080, 103.080],
  ["M9", 287.080, 95.080],
  ["M9", 295.080, 143.080],
  ["M9", 295.080, 135.080],
  ["M9", 287.080, 143.080],
  ["M9", 287.080, 135.080],
  ["M9", 295.080, 183.080],
  ["M9", 295.080, 175.080],
  ["M9", 287.080, 183.080],
  ["M9", 287.080, 175.080],
  ["M9", 295.080, 223.080],
  ["M9", 295.080, 215.080],
  ["M9", 287.080, 223.080],
  ["M9", 287.080, 215.080],
]
sources.VSS = [
  ["M9", 35.080, 43.080],
  ["M9", 35.080, 35.080],
  ["M9", 27.080, 43.080],
  ["M9", 27.080, 35.080],
  ["M9", 35.080, 83.080],
  ["M9", 35.080, 75.080],
  ["M9", 27.080, 83.080],
  ["M9", 27.080, 75.080],
  ["M9", 35.080, 123.080],
  ["M9", 35.080, 115.080],
  ["M9", 27.080, 123.080],
  ["M9", 27.080, 115.080],
  ["M9", 35.080, 163.080],
  ["M9", 35.080, 155.080],
  ["M9", 27.080, 163.080],
  ["M9", 27.080, 155.080],
  ["M9", 35.080, 203.080],
  ["M9", 35.080, 195.080],
  ["M9", 27.080, 203.080],
  ["M9", 27.080, 195.080],
  ["M9", 75.080, 43.080],
  ["M9", 75.080, 35.080],
  ["M9", 67.080, 43.080],
  ["M9", 67.080, 35.080],
  ["M9", 75.080, 83.080],
  ["M9", 75.080, 75.080],
  ["M9", 67.080, 83.080],
  ["M9", 67.080, 75.080],
  ["M9", 75.080, 123.080],
  ["M9", 75.080, 115.080],
  ["M9", 67.080, 123.080],
  ["M9", 67.080, 115.080],
  ["M9", 75.080, 163.080],
  ["M9", 75.080, 155.080],
  ["M9", 67.080, 163.080],
  ["M9", 67.080, 155.080],
  ["M9", 75.080, 203.080],
  ["M9", 75.080, 195.080],
  ["M9", 67.080, 203.080],
  ["M9", 67.080, 195.080],
  ["M9", 115.080, 43.080],
  ["M9", 115.080, 35.080],
  ["M9", 107.080, 43.080],
  ["M9", 107.080, 35.080],
  ["M9", 115.080, 83.080],
  ["M9", 115.080, 75.080],
  ["M9", 107.080, 83.080],
  ["M9", 107.080, 75.080],
  ["M9", 115.080, 123.080],
  ["M9", 115.080, 115.080],
  ["M9", 107.080, 123.080],
  ["M9", 107.080, 115.080],
  ["M9", 115.080, 163.080],
  ["M9", 115.080, 155.080],
  ["M9", 107.080, 163.080],
  ["M9", 107.080, 155.080],
  ["M9", 115.080, 203.080],
  ["M9", 115.080, 195.080],
  ["M9", 107.080, 203.080],
  ["M9", 107.080, 195.080],
  ["M9", 155.080, 43.080],
  ["M9", 155.080, 35.080],
  ["M9", 147.080, 43.080],
  ["M9", 147.080, 35.080],
  ["M9", 155.080, 83.080],
  ["M9", 155.080, 75.080],
  ["M9", 147.080, 83.080],
  ["M9", 147.080, 75.080],
  ["M9", 155.080, 123.080],
  ["M9", 155.080, 115.080],
  ["M9", 147.080, 123.080],
  ["M9", 147.080, 115.080],
  ["M9", 155.080, 163.080],
  ["M9", 155.080, 155.080],
  ["M9", 147.080, 163.080],
  ["M9", 147.080, 155.080],
  ["M9", 155.080, 203.080],
  ["M9", 155.080, 195.080],
  ["M9", 147.080, 203.080],
  ["M9", 147.080, 195.080],
  ["M9", 195.080, 43.080],
  ["M9", 195.080, 35.080],
  ["M9", 187.080, 43.080],
  ["M9", 187.080, 35.080],
  ["M9", 195.080, 83.080],
  ["M9", 195.080, 75.080],
  ["M9", 187.080, 83.080],
  ["M9", 187.080, 75.080],
  ["M9", 195.080, 123.080],
  ["M9", 195.080, 115.080],
  ["M9", 187.080, 123.080],
  ["M9", 187.080, 115.080],
  ["M9", 195.080, 163.080],
  ["M9", 195.080, 155.080],
  ["M9", 187.080, 163.080],
  ["M9", 187.080, 155.080],
  ["M9", 195.080, 203.080],
  ["M9", 195.080, 195.080],
  ["M9", 187.080, 203.080],
  ["M9", 187.080, 195.080],
  ["M9", 235.080, 43.080],
  ["M9", 235.080, 35.080],
  ["M9", 227.080, 43.080],
  ["M9", 227.080, 35.080],
  ["M9", 235.080, 83.080],
  ["M9", 235.080, 75.080],
  ["M9", 227.080, 83.080],
  ["M9", 227.080, 75.080],
  ["M9", 235.080, 123.080],
  ["M9", 235.080, 115.080],
  ["M9", 227.080, 123.080],
  ["M9", 227.080, 115.080],
  ["M9", 235.080, 163.080],
  ["M9", 235.080, 155.080],
  ["M9", 227.080, 163.080],
  ["M9", 227.080, 155.080],
  ["M9", 235.080, 203.080],
  ["M9", 235.080, 195.080],
  ["M9", 227.080, 203.080],
  ["M9", 227.080, 195.080],
  ["M9", 275.080, 43.080],
  ["M9", 275.080, 35.080],
  ["M9", 267.080, 43.080],
  ["M9", 267.080, 35.080],
  ["M9", 275.080, 83.080],
  ["M9", 275.080, 75.080],
  ["M9", 267.080, 83.080],
  ["M9", 267.080, 75.080],
  ["M9", 275.080, 123.080],
  ["M9", 275.080, 115.080],
  ["M9", 267.080, 123.080],
  ["M9", 267.080, 115.080],
  ["M9", 275.080, 163.080],
  ["M9", 275.080, 155.080],
  ["M9", 267.080, 163.080],
  ["M9", 267.080, 155.080],
  ["M9", 275.080, 203.080],
  ["M9", 275.080, 195.080],
  ["M9", 267.080, 203.080],
  ["M9", 267.080, 195.080],
  ["M9", 315.080, 43.080],
  ["M9", 315.080, 35.080],
  ["M9", 307.080, 43.080],
  ["M9", 307.080, 35.080],
  ["M9", 315.080, 83.080],
  ["M9", 315.080, 75.080],
  ["M9", 307.080, 83.080],
  ["M9", 307.080, 75.080],
  ["M9", 315.080, 123.080],
  ["M9", 315.080, 115.080],
  ["M9", 307.080, 123.080],
  ["M9", 307.080, 115.080],
  ["M9", 315.080, 163.080],
  ["M9", 315.080, 155.080],
  ["M9", 307.080, 163.080],
  ["M9", 307.080, 155.080],
  ["M9", 315.080, 203.080],
  ["M9", 315.080, 195.080],
  ["M9", 307.080, 203.080],
  ["M9", 307.080, 195.080],
]
