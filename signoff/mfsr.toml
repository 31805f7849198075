# ------------------------------------------------------------------
# mfsr.toml : top level sign-off
# ------------------------------------------------------------------

include = "signoff/mfsr.limits.toml"
design  = "designs/mfsr.json"

# ------------------------------------------------------------------
# Implementation files
# ------------------------------------------------------------------
[files]
synth = "build/synth/mfsr/netlist.v"
def   = "build/pnr/top/final.def"
gds   = "build/pnr/top/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mfsr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mfsr.shift.sdc"]

# ------------------------------------------------------------------
# Hardened lane and macros
# ------------------------------------------------------------------
[[macro]]
name = "mfsr_lane"
lef  = "build/pnr/lane/mfsr_lane.lef"
lib  = { slow = "build/pnr/lane/mfsr_lane.lib", typical = "build/pnr/lane/mfsr_lane_typical.lib", fast = "build/pnr/lane/mfsr_lane_fast.lib" }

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
