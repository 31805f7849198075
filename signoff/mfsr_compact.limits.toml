# ------------------------------------------------------------------
# mfsr_compact.limits.toml : compact top level limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

# Clocks
[[timing.clock]]
name           = ["merge_clk"]
modes          = ["func"]
period_ns      = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.075, 0.075]

[[timing.clock]]
name           = ["merge_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.075, 0.075]

# Scan capture, stuck-at, at the shift clock
[[timing.clock]]
name           = ["merge_clk"]
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.075, 0.075]

# Input stream
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.619]
output_ns = [0.0, 0.619]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Output stream
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# AHB-Lite and interrupt
[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Scan ports
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# Clocks and resets
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput, 4K60 at 1.05 GHz and above
[[goal]]
figure = "bench_pixels_per_kcycle"
min    = 474.0

# Compact outline, 2:1, at most 124,000 um2
[[goal]]
figure = "die_area_um2"
max    = 124000.0
