# ffe_top: feeder, adaptation, capture and control around eight tiles

kind = "block"
kit  = "asap7"

# Planned size is about 14,000 cells of the top's own; the bar is twice that
cells = 28000

[limits]
# 3% static drop per rail, shared: 2.4% at the top, 0.6% inside a tile
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0

# Functional clocks: clk_core at 1.125 GHz, clk_cfg divided by two from it
# outside the block; 27 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 1.778
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Clock inputs
[[timing.port]]
name   = ["clk_core", "clk_cfg"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# Samples from the ADC interface, which abuts on the west
[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.0, 0.400]
driver   = "BUFx2_ASAP7_75t_R"

# Decisions to the FEC decoder, which abuts on the east
[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
output_ns = [0.0, 0.355]
load_ff   = 4.0

# AXI4-Lite on clk_cfg
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Scan, test and remaining ports, half the period of their clock
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# Throughput, latency and adaptation rate from the testbench's workload
[[goal]]
figure = "bench_symbols_per_cycle"
min    = 48

[[goal]]
figure = "bench_update_interval_cycles"
max    = 12

[[goal]]
figure = "bench_latency_cycles"
max    = 11

# Outline fixed at RTL freeze: 323.568 x 231.12 um, 1.4:1 east-west. It doesn't grow.
[[goal]]
figure = "die_area_um2"
max    = 74783.1
