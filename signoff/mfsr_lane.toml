# ------------------------------------------------------------------
# mfsr_lane.toml : merge lane partition sign-off
# ------------------------------------------------------------------

include = "signoff/mfsr_lane.limits.toml"
design  = "designs/mfsr_lane.json"

# ------------------------------------------------------------------
# Implementation files
# ------------------------------------------------------------------
[files]
synth = "build/synth/mfsr_lane/netlist.v"
def   = "build/pnr/lane/6_final.def"
gds   = "build/pnr/lane/final/mfsr_lane.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mfsr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mfsr_lane.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mfsr_lane.capture.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Every lane port is registered beside its pin and the top drives or
# reads it from a flip-flop across up to 220 um of M6, so the top keeps
# 60% of the period on each side, in every mode. At 869 ps that is
# 521 ps, and the top's longest path into a lane took 452 ps after its
# launch clock in the release 3.0 layout (run record speed_01).
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift", "capture"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the lane takes a synchronous reset from the top and has no reset synchronizer to bypass; the port keeps the lane's scan ports alike to the top's"

# ------------------------------------------------------------------
# Release 4.0 goals
# ------------------------------------------------------------------
# The 1.15 GHz speed grade: the merge clock's period in func is 1 / 1.15
# GHz = 869.6 ps, taken down to 869 ps, with setup met at SS and hold at
# FF (Windsock-MFSR specification, section 10.4).
[[goal]]
figure = "period_ns"
max    = 0.869

# Workload power, kept from release 3.0 at 1.15 GHz: 25% below release
# 2.0's 60.5 mW (run signoff_lane_24), 0.75 x 60.5 = 45.4 mW, rounded down
# to 45.0 mW. The workload runs at the 869 ps period of this
# configuration, and the SRAM part rests on typical-only views and the
# fixed estimate, so the figure is an estimate (Windsock-MFSR
# specification, section 13.1).
[[goal]]
figure = "power_mw"
max    = 45.0
