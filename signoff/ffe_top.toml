# ffe_top sign-off configuration (implementation side)
include = "signoff/ffe_top.limits.toml"
design  = "designs/ffe_top.json"

# clk_cfg is clk_core divided by two in the chip's clock generator, with
# rising edges aligned, and the SDC times the two together.
related_clocks = [["clk_core", "clk_cfg"]]

# The top is built and timed on the frozen tile's committed views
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

# The routed top is signed off after its hold ECO (make top-fix), which
# writes the flow variant fix beside the flow's own result.
[files]
synth = "build/ffe_top/results/asap7/ffe_top/base/1_2_yosys.v"
odb   = "build/ffe_top/results/asap7/ffe_top/fix/6_final.odb"
gds   = "build/ffe_top/results/asap7/ffe_top/fix/6_final.gds"

[[mode]]
name = "func"
sdc  = ["flow/ffe_top/ffe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ffe_top/ffe_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# The tile's own whole run is the one that make tile-signoff writes.
[[macro]]
name   = "ffe_tile"
lef    = "$tile_views/ffe_tile.lef"
gds    = "build/ffe_tile/results/asap7/ffe_tile/base/6_final.gds"
lib    = { slow = "$tile_views/ffe_tile_slow.lib", typical = "$tile_views/ffe_tile_typical.lib", fast = "$tile_views/ffe_tile_fast.lib" }
report = "build/ffe_tile/signoff/report.json"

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
  ["M9", 18.080, 18.080],
  ["M9", 18.080, 12.080],
  ["M9", 12.080, 18.080],
  ["M9", 12.080, 12.080],
  ["M9", 6.080, 18.080],
  ["M9", 6.080, 12.080],
  ["M9", 18.080, 60.080],
  ["M9", 18.080, 54.080],
  ["M9", 18.080, 48.080],
  ["M9", 12.080, 60.080],
  ["M9", 12.080, 54.080],
  ["M9", 12.080, 48.080],
  ["M9", 6.080, 60.080],
  ["M9", 6.080, 54.080],
  ["M9", 6.080, 48.080],
  ["M9", 18.080, 102.080],
  ["M9", 18.080, 96.080],
  ["M9", 18.080, 90.080],
  ["M9", 12.080, 102.080],
  ["M9", 12.080, 96.080],
  ["M9", 12.080, 90.080],
  ["M9", 6.080, 102.080],
  ["M9", 6.080, 96.080],
  ["M9", 6.080, 90.080],
  ["M9", 18.080, 138.080],
  ["M9", 18.080, 132.080],
  ["M9", 12.080, 138.080],
  ["M9", 12.080, 132.080],
  ["M9", 6.080, 138.080],
  ["M9", 6.080, 132.080],
  ["M9", 18.080, 180.080],
  ["M9", 18.080, 174.080],
  ["M9", 18.080, 168.080],
  ["M9", 12.080, 180.080],
  ["M9", 12.080, 174.080],
  ["M9", 12.080, 168.080],
  ["M9", 6.080, 180.080],
  ["M9", 6.080, 174.080],
  ["M9", 6.080, 168.080],
  ["M9", 18.080, 222.080],
  ["M9", 18.080, 216.080],
  ["M9", 18.080, 210.080],
  ["M9", 12.080, 222.080],
  ["M9", 12.080, 216.080],
  ["M9", 12.080, 210.080],
  ["M9", 6.080, 222.080],
  ["M9", 6.080, 216.080],
  ["M9", 6.080, 210.080],
  ["M9", 54.080, 18.080],
  ["M9", 54.080, 12.080],
  ["M9", 48.080, 18.080],
  ["M9", 48.080, 12.080],
  ["M9", 54.080, 60.080],
  ["M9", 54.080, 54.080],
  ["M9", 54.080, 48.080],
  ["M9", 48.080, 60.080],
  ["M9", 48.080, 54.080],
  ["M9", 48.080, 48.080],
  ["M9", 54.080, 102.080],
  ["M9", 54.080, 96.080],
  ["M9", 54.080, 90.080],
  ["M9", 48.080, 102.080],
  ["M9", 48.080, 96.080],
  ["M9", 48.080, 90.080],
  ["M9", 54.080, 138.080],
  ["M9", 54.080, 132.080],
  ["M9", 48.080, 138.080],
  ["M9", 48.080, 132.080],
  ["M9", 54.080, 180.080],
  ["M9", 54.080, 174.080],
  ["M9", 54.080, 168.080],
  ["M9", 48.080, 180.080],
  ["M9", 48.080, 174.080],
  ["M9", 48.080, 168.080],
  ["M9", 54.080, 222.080],
  ["M9", 54.080, 216.080],
  ["M9", 54.080, 210.080],
  ["M9", 48.080, 222.080],
  ["M9", 48.080, 216.080],
  ["M9", 48.080, 210.080],
  ["M9", 96.080, 18.080],
  ["M9", 96.080, 12.080],
  ["M9", 90.080, 18.080],
  ["M9", 90.080, 12.080],
  ["M9", 84.080, 18.080],
  ["M9", 84.080, 12.080],
  ["M9", 96.080, 60.080],
  ["M9", 96.080, 54.080],
  ["M9", 96.080, 48.080],
  ["M9", 90.080, 60.080],
  ["M9", 90.080, 54.080],
  ["M9", 90.080, 48.080],
  ["M9", 84.080, 60.080],
  ["M9", 84.080, 54.080],
  ["M9", 84.080, 48.080],
  ["M9", 96.080, 102.080],
  ["M9", 96.080, 96.080],
  ["M9", 96.080, 90.080],
  ["M9", 90.080, 102.080],
  ["M9", 90.080, 96.080],
  ["M9", 90.080, 90.080],
  ["M9", 84.080, 102.080],
  ["M9", 84.080, 96.080],
  ["M9", 84.080, 90.080],
  ["M9", 96.080, 138.080],
  ["M9", 96.080, 132.080],
  ["M9", 90.080, 138.080],
  ["M9", 90.080, 132.080],
  ["M9", 84.080, 138.080],
  ["M9", 84.080, 132.080],
  ["M9", 96.080, 180.080],
  ["M9", 96.080, 174.080],
  ["M9", 96.080, 168.080],
  ["M9", 90.080, 180.080],
  ["M9", 90.080, 174.080],
  ["M9", 90.080, 168.080],
  ["M9", 84.080, 180.080],
  ["M9", 84.080, 174.080],
  ["M9", 84.080, 168.080],
  ["M9", 96.080, 222.080],
  ["M9", 96.080, 216.080],
  ["M9", 96.080, 210.080],
  ["M9", 90.080, 222.080],
  ["M9", 90.080, 216.080],
  ["M9", 90.080, 210.080],
  ["M9", 84.080, 222.080],
  ["M9", 84.080, 216.080],
  ["M9", 84.080, 210.080],
  ["M9", 138.080, 18.080],
  ["M9", 138.080, 12.080],
  ["M9", 132.080, 18.080],
  ["M9", 132.080, 12.080],
  ["M9", 126.080, 18.080],
  ["M9", 126.080, 12.080],
  ["M9", 138.080, 60.080],
  ["M9", 138.080, 54.080],
  ["M9", 138.080, 48.080],
  ["M9", 132.080, 60.080],
  ["M9", 132.080, 54.080],
  ["M9", 132.080, 48.080],
  ["M9", 126.080, 60.080],
  ["M9", 126.080, 54.080],
  ["M9", 126.080, 48.080],
  ["M9", 138.080, 102.080],
  ["M9", 138.080, 96.080],
  ["M9", 138.080, 90.080],
  ["M9", 132.080, 102.080],
  ["M9", 132.080, 96.080],
  ["M9", 132.080, 90.080],
  ["M9", 126.080, 102.080],
  ["M9", 126.080, 96.080],
  ["M9", 126.080, 90.080],
  ["M9", 138.080, 138.080],
  ["M9", 138.080, 132.080],
  ["M9", 132.080, 138.080],
  ["M9", 132.080, 132.080],
  ["M9", 126.080, 138.080],
  ["M9", 126.080, 132.080],
  ["M9", 138.080, 180.080],
  ["M9", 138.080, 174.080],
  ["M9", 138.080, 168.080],
  ["M9", 132.080, 180.080],
  ["M9", 132.080, 174.080],
  ["M9", 132.080, 168.080],
  ["M9", 126.080, 180.080],
  ["M9", 126.080, 174.080],
  ["M9", 126.080, 168.080],
  ["M9", 138.080, 222.080],
  ["M9", 138.080, 216.080],
  ["M9", 138.080, 210.080],
  ["M9", 132.080, 222.080],
  ["M9", 132.080, 216.080],
  ["M9", 132.080, 210.080],
  ["M9", 126.080, 222.080],
  ["M9", 126.080, 216.080],
  ["M9", 126.080, 210.080],
  ["M9", 174.080, 18.080],
  ["M9", 174.080, 12.080],
  ["M9", 168.080, 18.080],
  ["M9", 168.080, 12.080],
  ["M9", 174.080, 60.080],
  ["M9", 174.080, 54.080],
  ["M9", 174.080, 48.080],
  ["M9", 168.080, 60.080],
  ["M9", 168.080, 54.080],
  ["M9", 168.080, 48.080],
  ["M9", 174.080, 102.080],
  ["M9", 174.080, 96.080],
  ["M9", 174.080, 90.080],
  ["M9", 168.080, 102.080],
  ["M9", 168.080, 96.080],
  ["M9", 168.080, 90.080],
  ["M9", 174.080, 138.080],
  ["M9", 174.080, 132.080],
  ["M9", 168.080, 138.080],
  ["M9", 168.080, 132.080],
  ["M9", 174.080, 180.080],
  ["M9", 174.080, 174.080],
  ["M9", 174.080, 168.080],
  ["M9", 168.080, 180.080],
  ["M9", 168.080, 174.080],
  ["M9", 168.080, 168.080],
  ["M9", 174.080, 222.080],
  ["M9", 174.080, 216.080],
  ["M9", 174.080, 210.080],
  ["M9", 168.080, 222.080],
  ["M9", 168.080, 216.080],
  ["M9", 168.080, 210.080],
  ["M9", 216.080, 18.080],
  ["M9", 216.080, 12.080],
  ["M9", 210.080, 18.080],
  ["M9", 210.080, 12.080],
  ["M9", 204.080, 18.080],
  ["M9", 204.080, 12.080],
  ["M9", 216.080, 60.080],
  ["M9", 216.080, 54.080],
  ["M9", 216.080, 48.080],
  ["M9", 210.080, 60.080],
  ["M9", 210.080, 54.080],
  ["M9", 210.080, 48.080],
  ["M9", 204.080, 60.080],
  ["M9", 204.080, 54.080],
  ["M9", 204.080, 48.080],
  ["M9", 216.080, 102.080],
  ["M9", 216.080, 96.080],
  ["M9", 216.080, 90.080],
  ["M9", 210.080, 102.080],
  ["M9", 210.080, 96.080],
  ["M9", 210.080, 90.080],
  ["M9", 204.080, 102.080],
  ["M9", 204.080, 96.080],
  ["M9", 204.080, 90.080],
  ["M9", 216.080, 138.080],
  ["M9", 216.080, 132.080],
  ["M9", 210.080, 138.080],
  ["M9", 210.080, 132.080],
  ["M9", 204.080, 138.080],
  ["M9", 204.080, 132.080],
  ["M9", 216.080, 180.080],
  ["M9", 216.080, 174.080],
  ["M9", 216.080, 168.080],
  ["M9", 210.080, 180.080],
  ["M9", 210.080, 174.080],
  ["M9", 210.080, 168.080],
  ["M9", 204.080, 180.080],
  ["M9", 204.080, 174.080],
  ["M9", 204.080, 168.080],
  ["M9", 216.080, 222.080],
  ["M9", 216.080, 216.080],
  ["M9", 216.080, 210.080],
  ["M9", 210.080, 222.080],
  ["M9", 210.080, 216.080],
  ["M9", 210.080, 210.080],
  ["M9", 204.080, 222.080],
  ["M9", 204.080, 216.080],
  ["M9", 204.080, 210.080],
  ["M9", 258.080, 18.080],
  ["M9", 258.080, 12.080],
  ["M9", 252.080, 18.080],
  ["M9", 252.080, 12.080],
  ["M9", 246.080, 18.080],
  ["M9", 246.080, 12.080],
  ["M9", 258.080, 60.080],
  ["M9", 258.080, 54.080],
  ["M9", 258.080, 48.080],
  ["M9", 252.080, 60.080],
  ["M9", 252.080, 54.080],
  ["M9", 252.080, 48.080],
  ["M9", 246.080, 60.080],
  ["M9", 246.080, 54.080],
  ["M9", 246.080, 48.080],
  ["M9", 258.080, 102.080],
  ["M9", 258.080, 96.080],
  ["M9", 258.080, 90.080],
  ["M9", 252.080, 102.080],
  ["M9", 252.080, 96.080],
  ["M9", 252.080, 90.080],
  ["M9", 246.080, 102.080],
  ["M9", 246.080, 96.080],
  ["M9", 246.080, 90.080],
  ["M9", 258.080, 138.080],
  ["M9", 258.080, 132.080],
  ["M9", 252.080, 138.080],
  ["M9", 252.080, 132.080],
  ["M9", 246.080, 138.080],
  ["M9", 246.080, 132.080],
  ["M9", 258.080, 180.080],
  ["M9", 258.080, 174.080],
  ["M9", 258.080, 168.080],
  ["M9", 252.080, 180.080],
  ["M9", 252.080, 174.080],
  ["M9", 252.080, 168.080],
  ["M9", 246.080, 180.080],
  ["M9", 246.080, 174.080],
  ["M9", 246.080, 168.080],
  ["M9", 258.080, 222.080],
  ["M9", 258.080, 216.080],
  ["M9", 258.080, 210.080],
  ["M9", 252.080, 222.080],
  ["M9", 252.080, 216.080],
  ["M9", 252.080, 210.080],
  ["M9", 246.080, 222.080],
  ["M9", 246.080, 216.080],
  ["M9", 246.080, 210.080],
  ["M9", 294.080, 18.080],
  ["M9", 294.080, 12.080],
  ["M9", 288.080, 18.080],
  ["M9", 288.080, 12.080],
  ["M9", 294.080, 60.080],
  ["M9", 294.080, 54.080],
  ["M9", 294.080, 48.080],
  ["M9", 288.080, 60.080],
  ["M9", 288.080, 54.080],
  ["M9", 288.080, 48.080],
  ["M9", 294.080, 102.080],
  ["M9", 294.080, 96.080],
  ["M9", 294.080, 90.080],
  ["M9", 288.080, 102.080],
  ["M9", 288.080, 96.080],
  ["M9", 288.080, 90.080],
  ["M9", 294.080, 138.080],
  ["M9", 294.080, 132.080],
  ["M9", 288.080, 138.080],
  ["M9", 288.080, 132.080],
  ["M9", 294.080, 180.080],
  ["M9", 294.080, 174.080],
  ["M9", 294.080, 168.080],
  ["M9", 288.080, 180.080],
  ["M9", 288.080, 174.080],
  ["M9", 288.080, 168.080],
  ["M9", 294.080, 222.080],
  ["M9", 294.080, 216.080],
  ["M9", 294.080, 210.080],
  ["M9", 288.080, 222.080],
  ["M9", 288.080, 216.080],
  ["M9", 288.080, 210.080],
]
sources.VSS = [
  ["M9", 39.080, 39.080],
  ["M9", 39.080, 33.080],
  ["M9", 33.080, 39.080],
  ["M9", 33.080, 33.080],
  ["M9", 27.080, 39.080],
  ["M9", 27.080, 33.080],
  ["M9", 39.080, 81.080],
  ["M9", 39.080, 75.080],
  ["M9", 39.080, 69.080],
  ["M9", 33.080, 81.080],
  ["M9", 33.080, 75.080],
  ["M9", 33.080, 69.080],
  ["M9", 27.080, 81.080],
  ["M9", 27.080, 75.080],
  ["M9", 27.080, 69.080],
  ["M9", 39.080, 123.080],
  ["M9", 39.080, 117.080],
  ["M9", 39.080, 111.080],
  ["M9", 33.080, 123.080],
  ["M9", 33.080, 117.080],
  ["M9", 33.080, 111.080],
  ["M9", 27.080, 123.080],
  ["M9", 27.080, 117.080],
  ["M9", 27.080, 111.080],
  ["M9", 39.080, 159.080],
  ["M9", 39.080, 153.080],
  ["M9", 33.080, 159.080],
  ["M9", 33.080, 153.080],
  ["M9", 27.080, 159.080],
  ["M9", 27.080, 153.080],
  ["M9", 39.080, 201.080],
  ["M9", 39.080, 195.080],
  ["M9", 39.080, 189.080],
  ["M9", 33.080, 201.080],
  ["M9", 33.080, 195.080],
  ["M9", 33.080, 189.080],
  ["M9", 27.080, 201.080],
  ["M9", 27.080, 195.080],
  ["M9", 27.080, 189.080],
  ["M9", 75.080, 39.080],
  ["M9", 75.080, 33.080],
  ["M9", 69.080, 39.080],
  ["M9", 69.080, 33.080],
  ["M9", 75.080, 81.080],
  ["M9", 75.080, 75.080],
  ["M9", 75.080, 69.080],
  ["M9", 69.080, 81.080],
  ["M9", 69.080, 75.080],
  ["M9", 69.080, 69.080],
  ["M9", 75.080, 123.080],
  ["M9", 75.080, 117.080],
  ["M9", 75.080, 111.080],
  ["M9", 69.080, 123.080],
  ["M9", 69.080, 117.080],
  ["M9", 69.080, 111.080],
  ["M9", 75.080, 159.080],
  ["M9", 75.080, 153.080],
  ["M9", 69.080, 159.080],
  ["M9", 69.080, 153.080],
  ["M9", 75.080, 201.080],
  ["M9", 75.080, 195.080],
  ["M9", 75.080, 189.080],
  ["M9", 69.080, 201.080],
  ["M9", 69.080, 195.080],
  ["M9", 69.080, 189.080],
  ["M9", 117.080, 39.080],
  ["M9", 117.080, 33.080],
  ["M9", 111.080, 39.080],
  ["M9", 111.080, 33.080],
  ["M9", 105.080, 39.080],
  ["M9", 105.080, 33.080],
  ["M9", 117.080, 81.080],
  ["M9", 117.080, 75.080],
  ["M9", 117.080, 69.080],
  ["M9", 111.080, 81.080],
  ["M9", 111.080, 75.080],
  ["M9", 111.080, 69.080],
  ["M9", 105.080, 81.080],
  ["M9", 105.080, 75.080],
  ["M9", 105.080, 69.080],
  ["M9", 117.080, 123.080],
  ["M9", 117.080, 117.080],
  ["M9", 117.080, 111.080],
  ["M9", 111.080, 123.080],
  ["M9", 111.080, 117.080],
  ["M9", 111.080, 111.080],
  ["M9", 105.080, 123.080],
  ["M9", 105.080, 117.080],
  ["M9", 105.080, 111.080],
  ["M9", 117.080, 159.080],
  ["M9", 117.080, 153.080],
  ["M9", 111.080, 159.080],
  ["M9", 111.080, 153.080],
  ["M9", 105.080, 159.080],
  ["M9", 105.080, 153.080],
  ["M9", 117.080, 201.080],
  ["M9", 117.080, 195.080],
  ["M9", 117.080, 189.080],
  ["M9", 111.080, 201.080],
  ["M9", 111.080, 195.080],
  ["M9", 111.080, 189.080],
  ["M9", 105.080, 201.080],
  ["M9", 105.080, 195.080],
  ["M9", 105.080, 189.080],
  ["M9", 159.080, 39.080],
  ["M9", 159.080, 33.080],
  ["M9", 153.080, 39.080],
  ["M9", 153.080, 33.080],
  ["M9", 147.080, 39.080],
  ["M9", 147.080, 33.080],
  ["M9", 159.080, 81.080],
  ["M9", 159.080, 75.080],
  ["M9", 159.080, 69.080],
  ["M9", 153.080, 81.080],
  ["M9", 153.080, 75.080],
  ["M9", 153.080, 69.080],
  ["M9", 147.080, 81.080],
  ["M9", 147.080, 75.080],
  ["M9", 147.080, 69.080],
  ["M9", 159.080, 123.080],
  ["M9", 159.080, 117.080],
  ["M9", 159.080, 111.080],
  ["M9", 153.080, 123.080],
  ["M9", 153.080, 117.080],
  ["M9", 153.080, 111.080],
  ["M9", 147.080, 123.080],
  ["M9", 147.080, 117.080],
  ["M9", 147.080, 111.080],
  ["M9", 159.080, 159.080],
  ["M9", 159.080, 153.080],
  ["M9", 153.080, 159.080],
  ["M9", 153.080, 153.080],
  ["M9", 147.080, 159.080],
  ["M9", 147.080, 153.080],
  ["M9", 159.080, 201.080],
  ["M9", 159.080, 195.080],
  ["M9", 159.080, 189.080],
  ["M9", 153.080, 201.080],
  ["M9", 153.080, 195.080],
  ["M9", 153.080, 189.080],
  ["M9", 147.080, 201.080],
  ["M9", 147.080, 195.080],
  ["M9", 147.080, 189.080],
  ["M9", 195.080, 39.080],
  ["M9", 195.080, 33.080],
  ["M9", 189.080, 39.080],
  ["M9", 189.080, 33.080],
  ["M9", 195.080, 81.080],
  ["M9", 195.080, 75.080],
  ["M9", 195.080, 69.080],
  ["M9", 189.080, 81.080],
  ["M9", 189.080, 75.080],
  ["M9", 189.080, 69.080],
  ["M9", 195.080, 123.080],
  ["M9", 195.080, 117.080],
  ["M9", 195.080, 111.080],
  ["M9", 189.080, 123.080],
  ["M9", 189.080, 117.080],
  ["M9", 189.080, 111.080],
  ["M9", 195.080, 159.080],
  ["M9", 195.080, 153.080],
  ["M9", 189.080, 159.080],
  ["M9", 189.080, 153.080],
  ["M9", 195.080, 201.080],
  ["M9", 195.080, 195.080],
  ["M9", 195.080, 189.080],
  ["M9", 189.080, 201.080],
  ["M9", 189.080, 195.080],
  ["M9", 189.080, 189.080],
  ["M9", 237.080, 39.080],
  ["M9", 237.080, 33.080],
  ["M9", 231.080, 39.080],
  ["M9", 231.080, 33.080],
  ["M9", 225.080, 39.080],
  ["M9", 225.080, 33.080],
  ["M9", 237.080, 81.080],
  ["M9", 237.080, 75.080],
  ["M9", 237.080, 69.080],
  ["M9", 231.080, 81.080],
  ["M9", 231.080, 75.080],
  ["M9", 231.080, 69.080],
  ["M9", 225.080, 81.080],
  ["M9", 225.080, 75.080],
  ["M9", 225.080, 69.080],
  ["M9", 237.080, 123.080],
  ["M9", 237.080, 117.080],
  ["M9", 237.080, 111.080],
  ["M9", 231.080, 123.080],
  ["M9", 231.080, 117.080],
  ["M9", 231.080, 111.080],
  ["M9", 225.080, 123.080],
  ["M9", 225.080, 117.080],
  ["M9", 225.080, 111.080],
  ["M9", 237.080, 159.080],
  ["M9", 237.080, 153.080],
  ["M9", 231.080, 159.080],
  ["M9", 231.080, 153.080],
  ["M9", 225.080, 159.080],
  ["M9", 225.080, 153.080],
  ["M9", 237.080, 201.080],
  ["M9", 237.080, 195.080],
  ["M9", 237.080, 189.080],
  ["M9", 231.080, 201.080],
  ["M9", 231.080, 195.080],
  ["M9", 231.080, 189.080],
  ["M9", 225.080, 201.080],
  ["M9", 225.080, 195.080],
  ["M9", 225.080, 189.080],
  ["M9", 279.080, 39.080],
  ["M9", 279.080, 33.080],
  ["M9", 273.080, 39.080],
  ["M9", 273.080, 33.080],
  ["M9", 267.080, 39.080],
  ["M9", 267.080, 33.080],
  ["M9", 279.080, 81.080],
  ["M9", 279.080, 75.080],
  ["M9", 279.080, 69.080],
  ["M9", 273.080, 81.080],
  ["M9", 273.080, 75.080],
  ["M9", 273.080, 69.080],
  ["M9", 267.080, 81.080],
  ["M9", 267.080, 75.080],
  ["M9", 267.080, 69.080],
  ["M9", 279.080, 123.080],
  ["M9", 279.080, 117.080],
  ["M9", 279.080, 111.080],
  ["M9", 273.080, 123.080],
  ["M9", 273.080, 117.080],
  ["M9", 273.080, 111.080],
  ["M9", 267.080, 123.080],
  ["M9", 267.080, 117.080],
  ["M9", 267.080, 111.080],
  ["M9", 279.080, 159.080],
  ["M9", 279.080, 153.080],
  ["M9", 273.080, 159.080],
  ["M9", 273.080, 153.080],
  ["M9", 267.080, 159.080],
  ["M9", 267.080, 153.080],
  ["M9", 279.080, 201.080],
  ["M9", 279.080, 195.080],
  ["M9", 279.080, 189.080],
  ["M9", 273.080, 201.080],
  ["M9", 273.080, 195.080],
  ["M9", 273.080, 189.080],
  ["M9", 267.080, 201.080],
  ["M9", 267.080, 195.080],
  ["M9", 267.080, 189.080],
  ["M9", 315.080, 39.080],
  ["M9", 315.080, 33.080],
  ["M9", 309.080, 39.080],
  ["M9", 309.080, 33.080],
  ["M9", 315.080, 81.080],
  ["M9", 315.080, 75.080],
  ["M9", 315.080, 69.080],
  ["M9", 309.080, 81.080],
  ["M9", 309.080, 75.080],
  ["M9", 309.080, 69.080],
  ["M9", 315.080, 123.080],
  ["M9", 315.080, 117.080],
  ["M9", 315.080, 111.080],
  ["M9", 309.080, 123.080],
  ["M9", 309.080, 117.080],
  ["M9", 309.080, 111.080],
  ["M9", 315.080, 159.080],
  ["M9", 315.080, 153.080],
  ["M9", 309.080, 159.080],
  ["M9", 309.080, 153.080],
  ["M9", 315.080, 201.080],
  ["M9", 315.080, 195.080],
  ["M9", 315.080, 189.080],
  ["M9", 309.080, 201.080],
  ["M9", 309.080, 195.080],
  ["M9", 309.080, 189.080],
]
