# ------------------------------------------------------------------
# mfsr_lane.limits.toml : merge lane partition limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M5"

# SRAM power estimates
[power]
macro_mw.fakeram_256x64  = 2.5
macro_mw.fakeram7_128x64 = 1.5

# Merge clock
[[timing.clock]]
name           = ["merge_clk"]
modes          = ["func"]
period_ns      = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["merge_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan capture, stuck-at, at the shift clock
[[timing.clock]]
name           = ["merge_clk"]
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze: 206.01 x 73.44 um die, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 15129.0
max    = 15130.0
