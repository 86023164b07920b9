# ffe_tile: equalizer tile, hardened partition placed eight times

kind = "block"
kit  = "asap7"

# Planned size is about 24,000 cells; the bar is twice that
cells = 48000

[limits]
# 3% static drop per rail, shared: 0.6% inside the tile, 2.4% at the top
ir_drop_pct = 0.6

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Functional clock: 1.125 GHz, 27 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline fixed at RTL freeze: 64.368 x 82.62 um at 54% utilization. It doesn't grow.
[[goal]]
figure = "die_area_um2"
max    = 5318.1
