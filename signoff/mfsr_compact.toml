# ------------------------------------------------------------------
# mfsr_compact.toml : compact top level sign-off
# ------------------------------------------------------------------

include = "signoff/mfsr_compact.limits.toml"
design  = "designs/mfsr_compact.json"

# The routed lane's views; CI's early run takes the placed lane's
[vars]
lane_views = "build/pnr/lane/final"

# ------------------------------------------------------------------
# Implementation files
# ------------------------------------------------------------------
[files]
synth = "build/synth/mfsr/netlist.v"
def   = "build/pnr/compact/7_eco.def"
gds   = "build/pnr/compact/final/mfsr.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mfsr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mfsr.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mfsr.capture.sdc"]

# ------------------------------------------------------------------
# Hardened lane and macros
# ------------------------------------------------------------------
[[macro]]
name = "mfsr_lane"
lef  = "$lane_views/mfsr_lane.lef"
gds  = "$lane_views/mfsr_lane.gds"
lib  = { slow = "$lane_views/mfsr_lane.lib", typical = "$lane_views/mfsr_lane_typical.lib", fast = "$lane_views/mfsr_lane_fast.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# ------------------------------------------------------------------
# Supply bumps
# ------------------------------------------------------------------
# Each supply is fed at bumps 50 um apart, each bump modelled as the
# points under its 16 um pad on one M9 strap of its net, 2 um apart,
# with the rows of both nets alternating and centred on the die
# (Windsock-MFSR specification, section 13). Written by
# scripts/bump_sources.py from the compact top's DEF.
[power]
# VDD: 50 bumps, 8 points each
sources.VDD = [
  ["M9", 11.080, 3.755], ["M9", 11.080, 5.755], ["M9", 11.080, 7.755], ["M9", 11.080, 9.755], ["M9", 11.080, 11.755], ["M9", 11.080, 13.755], ["M9", 11.080, 15.755], ["M9", 11.080, 17.755],
  ["M9", 61.080, 3.755], ["M9", 61.080, 5.755], ["M9", 61.080, 7.755], ["M9", 61.080, 9.755], ["M9", 61.080, 11.755], ["M9", 61.080, 13.755], ["M9", 61.080, 15.755], ["M9", 61.080, 17.755],
  ["M9", 111.080, 3.755], ["M9", 111.080, 5.755], ["M9", 111.080, 7.755], ["M9", 111.080, 9.755], ["M9", 111.080, 11.755], ["M9", 111.080, 13.755], ["M9", 111.080, 15.755], ["M9", 111.080, 17.755],
  ["M9", 161.080, 3.755], ["M9", 161.080, 5.755], ["M9", 161.080, 7.755], ["M9", 161.080, 9.755], ["M9", 161.080, 11.755], ["M9", 161.080, 13.755], ["M9", 161.080, 15.755], ["M9", 161.080, 17.755],
  ["M9", 211.080, 3.755], ["M9", 211.080, 5.755], ["M9", 211.080, 7.755], ["M9", 211.080, 9.755], ["M9", 211.080, 11.755], ["M9", 211.080, 13.755], ["M9", 211.080, 15.755], ["M9", 211.080, 17.755],
  ["M9", 261.080, 3.755], ["M9", 261.080, 5.755], ["M9", 261.080, 7.755], ["M9", 261.080, 9.755], ["M9", 261.080, 11.755], ["M9", 261.080, 13.755], ["M9", 261.080, 15.755], ["M9", 261.080, 17.755],
  ["M9", 311.080, 3.755], ["M9", 311.080, 5.755], ["M9", 311.080, 7.755], ["M9", 311.080, 9.755], ["M9", 311.080, 11.755], ["M9", 311.080, 13.755], ["M9", 311.080, 15.755], ["M9", 311.080, 17.755],
  ["M9", 361.080, 3.755], ["M9", 361.080, 5.755], ["M9", 361.080, 7.755], ["M9", 361.080, 9.755], ["M9", 361.080, 11.755], ["M9", 361.080, 13.755], ["M9", 361.080, 15.755], ["M9", 361.080, 17.755],
  ["M9", 411.080, 3.755], ["M9", 411.080, 5.755], ["M9", 411.080, 7.755], ["M9", 411.080, 9.755], ["M9", 411.080, 11.755], ["M9", 411.080, 13.755], ["M9", 411.080, 15.755], ["M9", 411.080, 17.755],
  ["M9", 461.080, 3.755], ["M9", 461.080, 5.755], ["M9", 461.080, 7.755], ["M9", 461.080, 9.755], ["M9", 461.080, 11.755], ["M9", 461.080, 13.755], ["M9", 461.080, 15.755], ["M9", 461.080, 17.755],
  ["M9", 11.080, 53.755], ["M9", 11.080, 55.755], ["M9", 11.080, 57.755], ["M9", 11.080, 59.755], ["M9", 11.080, 61.755], ["M9", 11.080, 63.755], ["M9", 11.080, 65.755], ["M9", 11.080, 67.755],
  ["M9", 61.080, 53.755], ["M9", 61.080, 55.755], ["M9", 61.080, 57.755], ["M9", 61.080, 59.755], ["M9", 61.080, 61.755], ["M9", 61.080, 63.755], ["M9", 61.080, 65.755], ["M9", 61.080, 67.755],
  ["M9", 111.080, 53.755], ["M9", 111.080, 55.755], ["M9", 111.080, 57.755], ["M9", 111.080, 59.755], ["M9", 111.080, 61.755], ["M9", 111.080, 63.755], ["M9", 111.080, 65.755], ["M9", 111.080, 67.755],
  ["M9", 161.080, 53.755], ["M9", 161.080, 55.755], ["M9", 161.080, 57.755], ["M9", 161.080, 59.755], ["M9", 161.080, 61.755], ["M9", 161.080, 63.755], ["M9", 161.080, 65.755], ["M9", 161.080, 67.755],
  ["M9", 211.080, 53.755], ["M9", 211.080, 55.755], ["M9", 211.080, 57.755], ["M9", 211.080, 59.755], ["M9", 211.080, 61.755], ["M9", 211.080, 63.755], ["M9", 211.080, 65.755], ["M9", 211.080, 67.755],
  ["M9", 261.080, 53.755], ["M9", 261.080, 55.755], ["M9", 261.080, 57.755], ["M9", 261.080, 59.755], ["M9", 261.080, 61.755], ["M9", 261.080, 63.755], ["M9", 261.080, 65.755], ["M9", 261.080, 67.755],
  ["M9", 311.080, 53.755], ["M9", 311.080, 55.755], ["M9", 311.080, 57.755], ["M9", 311.080, 59.755], ["M9", 311.080, 61.755], ["M9", 311.080, 63.755], ["M9", 311.080, 65.755], ["M9", 311.080, 67.755],
  ["M9", 361.080, 53.755], ["M9", 361.080, 55.755], ["M9", 361.080, 57.755], ["M9", 361.080, 59.755], ["M9", 361.080, 61.755], ["M9", 361.080, 63.755], ["M9", 361.080, 65.755], ["M9", 361.080, 67.755],
  ["M9", 411.080, 53.755], ["M9", 411.080, 55.755], ["M9", 411.080, 57.755], ["M9", 411.080, 59.755], ["M9", 411.080, 61.755], ["M9", 411.080, 63.755], ["M9", 411.080, 65.755], ["M9", 411.080, 67.755],
  ["M9", 461.080, 53.755], ["M9", 461.080, 55.755], ["M9", 461.080, 57.755], ["M9", 461.080, 59.755], ["M9", 461.080, 61.755], ["M9", 461.080, 63.755], ["M9", 461.080, 65.755], ["M9", 461.080, 67.755],
  ["M9", 11.080, 103.755], ["M9", 11.080, 105.755], ["M9", 11.080, 107.755], ["M9", 11.080, 109.755], ["M9", 11.080, 111.755], ["M9", 11.080, 113.755], ["M9", 11.080, 115.755], ["M9", 11.080, 117.755],
  ["M9", 61.080, 103.755], ["M9", 61.080, 105.755], ["M9", 61.080, 107.755], ["M9", 61.080, 109.755], ["M9", 61.080, 111.755], ["M9", 61.080, 113.755], ["M9", 61.080, 115.755], ["M9", 61.080, 117.755],
  ["M9", 111.080, 103.755], ["M9", 111.080, 105.755], ["M9", 111.080, 107.755], ["M9", 111.080, 109.755], ["M9", 111.080, 111.755], ["M9", 111.080, 113.755], ["M9", 111.080, 115.755], ["M9", 111.080, 117.755],
  ["M9", 161.080, 103.755], ["M9", 161.080, 105.755], ["M9", 161.080, 107.755], ["M9", 161.080, 109.755], ["M9", 161.080, 111.755], ["M9", 161.080, 113.755], ["M9", 161.080, 115.755], ["M9", 161.080, 117.755],
  ["M9", 211.080, 103.755], ["M9", 211.080, 105.755], ["M9", 211.080, 107.755], ["M9", 211.080, 109.755], ["M9", 211.080, 111.755], ["M9", 211.080, 113.755], ["M9", 211.080, 115.755], ["M9", 211.080, 117.755],
  ["M9", 261.080, 103.755], ["M9", 261.080, 105.755], ["M9", 261.080, 107.755], ["M9", 261.080, 109.755], ["M9", 261.080, 111.755], ["M9", 261.080, 113.755], ["M9", 261.080, 115.755], ["M9", 261.080, 117.755],
  ["M9", 311.080, 103.755], ["M9", 311.080, 105.755], ["M9", 311.080, 107.755], ["M9", 311.080, 109.755], ["M9", 311.080, 111.755], ["M9", 311.080, 113.755], ["M9", 311.080, 115.755], ["M9", 311.080, 117.755],
  ["M9", 361.080, 103.755], ["M9", 361.080, 105.755], ["M9", 361.080, 107.755], ["M9", 361.080, 109.755], ["M9", 361.080, 111.755], ["M9", 361.080, 113.755], ["M9", 361.080, 115.755], ["M9", 361.080, 117.755],
  ["M9", 411.080, 103.755], ["M9", 411.080, 105.755], ["M9", 411.080, 107.755], ["M9", 411.080, 109.755], ["M9", 411.080, 111.755], ["M9", 411.080, 113.755], ["M9", 411.080, 115.755], ["M9", 411.080, 117.755],
  ["M9", 461.080, 103.755], ["M9", 461.080, 105.755], ["M9", 461.080, 107.755], ["M9", 461.080, 109.755], ["M9", 461.080, 111.755], ["M9", 461.080, 113.755], ["M9", 461.080, 115.755], ["M9", 461.080, 117.755],
  ["M9", 11.080, 153.755], ["M9", 11.080, 155.755], ["M9", 11.080, 157.755], ["M9", 11.080, 159.755], ["M9", 11.080, 161.755], ["M9", 11.080, 163.755], ["M9", 11.080, 165.755], ["M9", 11.080, 167.755],
  ["M9", 61.080, 153.755], ["M9", 61.080, 155.755], ["M9", 61.080, 157.755], ["M9", 61.080, 159.755], ["M9", 61.080, 161.755], ["M9", 61.080, 163.755], ["M9", 61.080, 165.755], ["M9", 61.080, 167.755],
  ["M9", 111.080, 153.755], ["M9", 111.080, 155.755], ["M9", 111.080, 157.755], ["M9", 111.080, 159.755], ["M9", 111.080, 161.755], ["M9", 111.080, 163.755], ["M9", 111.080, 165.755], ["M9", 111.080, 167.755],
  ["M9", 161.080, 153.755], ["M9", 161.080, 155.755], ["M9", 161.080, 157.755], ["M9", 161.080, 159.755], ["M9", 161.080, 161.755], ["M9", 161.080, 163.755], ["M9", 161.080, 165.755], ["M9", 161.080, 167.755],
  ["M9", 211.080, 153.755], ["M9", 211.080, 155.755], ["M9", 211.080, 157.755], ["M9", 211.080, 159.755], ["M9", 211.080, 161.755], ["M9", 211.080, 163.755], ["M9", 211.080, 165.755], ["M9", 211.080, 167.755],
  ["M9", 261.080, 153.755], ["M9", 261.080, 155.755], ["M9", 261.080, 157.755], ["M9", 261.080, 159.755], ["M9", 261.080, 161.755], ["M9", 261.080, 163.755], ["M9", 261.080, 165.755], ["M9", 261.080, 167.755],
  ["M9", 311.080, 153.755], ["M9", 311.080, 155.755], ["M9", 311.080, 157.755], ["M9", 311.080, 159.755], ["M9", 311.080, 161.755], ["M9", 311.080, 163.755], ["M9", 311.080, 165.755], ["M9", 311.080, 167.755],
  ["M9", 361.080, 153.755], ["M9", 361.080, 155.755], ["M9", 361.080, 157.755], ["M9", 361.080, 159.755], ["M9", 361.080, 161.755], ["M9", 361.080, 163.755], ["M9", 361.080, 165.755], ["M9", 361.080, 167.755],
  ["M9", 411.080, 153.755], ["M9", 411.080, 155.755], ["M9", 411.080, 157.755], ["M9", 411.080, 159.755], ["M9", 411.080, 161.755], ["M9", 411.080, 163.755], ["M9", 411.080, 165.755], ["M9", 411.080, 167.755],
  ["M9", 461.080, 153.755], ["M9", 461.080, 155.755], ["M9", 461.080, 157.755], ["M9", 461.080, 159.755], ["M9", 461.080, 161.755], ["M9", 461.080, 163.755], ["M9", 461.080, 165.755], ["M9", 461.080, 167.755],
  ["M9", 11.080, 203.755], ["M9", 11.080, 205.755], ["M9", 11.080, 207.755], ["M9", 11.080, 209.755], ["M9", 11.080, 211.755], ["M9", 11.080, 213.755], ["M9", 11.080, 215.755], ["M9", 11.080, 217.755],
  ["M9", 61.080, 203.755], ["M9", 61.080, 205.755], ["M9", 61.080, 207.755], ["M9", 61.080, 209.755], ["M9", 61.080, 211.755], ["M9", 61.080, 213.755], ["M9", 61.080, 215.755], ["M9", 61.080, 217.755],
  ["M9", 111.080, 203.755], ["M9", 111.080, 205.755], ["M9", 111.080, 207.755], ["M9", 111.080, 209.755], ["M9", 111.080, 211.755], ["M9", 111.080, 213.755], ["M9", 111.080, 215.755], ["M9", 111.080, 217.755],
  ["M9", 161.080, 203.755], ["M9", 161.080, 205.755], ["M9", 161.080, 207.755], ["M9", 161.080, 209.755], ["M9", 161.080, 211.755], ["M9", 161.080, 213.755], ["M9", 161.080, 215.755], ["M9", 161.080, 217.755],
  ["M9", 211.080, 203.755], ["M9", 211.080, 205.755], ["M9", 211.080, 207.755], ["M9", 211.080, 209.755], ["M9", 211.080, 211.755], ["M9", 211.080, 213.755], ["M9", 211.080, 215.755], ["M9", 211.080, 217.755],
  ["M9", 261.080, 203.755], ["M9", 261.080, 205.755], ["M9", 261.080, 207.755], ["M9", 261.080, 209.755], ["M9", 261.080, 211.755], ["M9", 261.080, 213.755], ["M9", 261.080, 215.755], ["M9", 261.080, 217.755],
  ["M9", 311.080, 203.755], ["M9", 311.080, 205.755], ["M9", 311.080, 207.755], ["M9", 311.080, 209.755], ["M9", 311.080, 211.755], ["M9", 311.080, 213.755], ["M9", 311.080, 215.755], ["M9", 311.080, 217.755],
  ["M9", 361.080, 203.755], ["M9", 361.080, 205.755], ["M9", 361.080, 207.755], ["M9", 361.080, 209.755], ["M9", 361.080, 211.755], ["M9", 361.080, 213.755], ["M9", 361.080, 215.755], ["M9", 361.080, 217.755],
  ["M9", 411.080, 203.755], ["M9", 411.080, 205.755], ["M9", 411.080, 207.755], ["M9", 411.080, 209.755], ["M9", 411.080, 211.755], ["M9", 411.080, 213.755], ["M9", 411.080, 215.755], ["M9", 411.080, 217.755],
  ["M9", 461.080, 203.755], ["M9", 461.080, 205.755], ["M9", 461.080, 207.755], ["M9", 461.080, 209.755], ["M9", 461.080, 211.755], ["M9", 461.080, 213.755], ["M9", 461.080, 215.755], ["M9", 461.080, 217.755],
]
# VSS: 45 bumps, 8 points each
sources.VSS = [
  ["M9", 56.080, 28.755], ["M9", 56.080, 30.755], ["M9", 56.080, 32.755], ["M9", 56.080, 34.755], ["M9", 56.080, 36.755], ["M9", 56.080, 38.755], ["M9", 56.080, 40.755], ["M9", 56.080, 42.755],
  ["M9", 106.080, 28.755], ["M9", 106.080, 30.755], ["M9", 106.080, 32.755], ["M9", 106.080, 34.755], ["M9", 106.080, 36.755], ["M9", 106.080, 38.755], ["M9", 106.080, 40.755], ["M9", 106.080, 42.755],
  ["M9", 156.080, 28.755], ["M9", 156.080, 30.755], ["M9", 156.080, 32.755], ["M9", 156.080, 34.755], ["M9", 156.080, 36.755], ["M9", 156.080, 38.755], ["M9", 156.080, 40.755], ["M9", 156.080, 42.755],
  ["M9", 206.080, 28.755], ["M9", 206.080, 30.755], ["M9", 206.080, 32.755], ["M9", 206.080, 34.755], ["M9", 206.080, 36.755], ["M9", 206.080, 38.755], ["M9", 206.080, 40.755], ["M9", 206.080, 42.755],
  ["M9", 256.080, 28.755], ["M9", 256.080, 30.755], ["M9", 256.080, 32.755], ["M9", 256.080, 34.755], ["M9", 256.080, 36.755], ["M9", 256.080, 38.755], ["M9", 256.080, 40.755], ["M9", 256.080, 42.755],
  ["M9", 306.080, 28.755], ["M9", 306.080, 30.755], ["M9", 306.080, 32.755], ["M9", 306.080, 34.755], ["M9", 306.080, 36.755], ["M9", 306.080, 38.755], ["M9", 306.080, 40.755], ["M9", 306.080, 42.755],
  ["M9", 356.080, 28.755], ["M9", 356.080, 30.755], ["M9", 356.080, 32.755], ["M9", 356.080, 34.755], ["M9", 356.080, 36.755], ["M9", 356.080, 38.755], ["M9", 356.080, 40.755], ["M9", 356.080, 42.755],
  ["M9", 406.080, 28.755], ["M9", 406.080, 30.755], ["M9", 406.080, 32.755], ["M9", 406.080, 34.755], ["M9", 406.080, 36.755], ["M9", 406.080, 38.755], ["M9", 406.080, 40.755], ["M9", 406.080, 42.755],
  ["M9", 456.080, 28.755], ["M9", 456.080, 30.755], ["M9", 456.080, 32.755], ["M9", 456.080, 34.755], ["M9", 456.080, 36.755], ["M9", 456.080, 38.755], ["M9", 456.080, 40.755], ["M9", 456.080, 42.755],
  ["M9", 56.080, 78.755], ["M9", 56.080, 80.755], ["M9", 56.080, 82.755], ["M9", 56.080, 84.755], ["M9", 56.080, 86.755], ["M9", 56.080, 88.755], ["M9", 56.080, 90.755], ["M9", 56.080, 92.755],
  ["M9", 106.080, 78.755], ["M9", 106.080, 80.755], ["M9", 106.080, 82.755], ["M9", 106.080, 84.755], ["M9", 106.080, 86.755], ["M9", 106.080, 88.755], ["M9", 106.080, 90.755], ["M9", 106.080, 92.755],
  ["M9", 156.080, 78.755], ["M9", 156.080, 80.755], ["M9", 156.080, 82.755], ["M9", 156.080, 84.755], ["M9", 156.080, 86.755], ["M9", 156.080, 88.755], ["M9", 156.080, 90.755], ["M9", 156.080, 92.755],
  ["M9", 206.080, 78.755], ["M9", 206.080, 80.755], ["M9", 206.080, 82.755], ["M9", 206.080, 84.755], ["M9", 206.080, 86.755], ["M9", 206.080, 88.755], ["M9", 206.080, 90.755], ["M9", 206.080, 92.755],
  ["M9", 256.080, 78.755], ["M9", 256.080, 80.755], ["M9", 256.080, 82.755], ["M9", 256.080, 84.755], ["M9", 256.080, 86.755], ["M9", 256.080, 88.755], ["M9", 256.080, 90.755], ["M9", 256.080, 92.755],
  ["M9", 306.080, 78.755], ["M9", 306.080, 80.755], ["M9", 306.080, 82.755], ["M9", 306.080, 84.755], ["M9", 306.080, 86.755], ["M9", 306.080, 88.755], ["M9", 306.080, 90.755], ["M9", 306.080, 92.755],
  ["M9", 356.080, 78.755], ["M9", 356.080, 80.755], ["M9", 356.080, 82.755], ["M9", 356.080, 84.755], ["M9", 356.080, 86.755], ["M9", 356.080, 88.755], ["M9", 356.080, 90.755], ["M9", 356.080, 92.755],
  ["M9", 406.080, 78.755], ["M9", 406.080, 80.755], ["M9", 406.080, 82.755], ["M9", 406.080, 84.755], ["M9", 406.080, 86.755], ["M9", 406.080, 88.755], ["M9", 406.080, 90.755], ["M9", 406.080, 92.755],
  ["M9", 456.080, 78.755], ["M9", 456.080, 80.755], ["M9", 456.080, 82.755], ["M9", 456.080, 84.755], ["M9", 456.080, 86.755], ["M9", 456.080, 88.755], ["M9", 456.080, 90.755], ["M9", 456.080, 92.755],
  ["M9", 56.080, 128.755], ["M9", 56.080, 130.755], ["M9", 56.080, 132.755], ["M9", 56.080, 134.755], ["M9", 56.080, 136.755], ["M9", 56.080, 138.755], ["M9", 56.080, 140.755], ["M9", 56.080, 142.755],
  ["M9", 106.080, 128.755], ["M9", 106.080, 130.755], ["M9", 106.080, 132.755], ["M9", 106.080, 134.755], ["M9", 106.080, 136.755], ["M9", 106.080, 138.755], ["M9", 106.080, 140.755], ["M9", 106.080, 142.755],
  ["M9", 156.080, 128.755], ["M9", 156.080, 130.755], ["M9", 156.080, 132.755], ["M9", 156.080, 134.755], ["M9", 156.080, 136.755], ["M9", 156.080, 138.755], ["M9", 156.080, 140.755], ["M9", 156.080, 142.755],
  ["M9", 206.080, 128.755], ["M9", 206.080, 130.755], ["M9", 206.080, 132.755], ["M9", 206.080, 134.755], ["M9", 206.080, 136.755], ["M9", 206.080, 138.755], ["M9", 206.080, 140.755], ["M9", 206.080, 142.755],
  ["M9", 256.080, 128.755], ["M9", 256.080, 130.755], ["M9", 256.080, 132.755], ["M9", 256.080, 134.755], ["M9", 256.080, 136.755], ["M9", 256.080, 138.755], ["M9", 256.080, 140.755], ["M9", 256.080, 142.755],
  ["M9", 306.080, 128.755], ["M9", 306.080, 130.755], ["M9", 306.080, 132.755], ["M9", 306.080, 134.755], ["M9", 306.080, 136.755], ["M9", 306.080, 138.755], ["M9", 306.080, 140.755], ["M9", 306.080, 142.755],
  ["M9", 356.080, 128.755], ["M9", 356.080, 130.755], ["M9", 356.080, 132.755], ["M9", 356.080, 134.755], ["M9", 356.080, 136.755], ["M9", 356.080, 138.755], ["M9", 356.080, 140.755], ["M9", 356.080, 142.755],
  ["M9", 406.080, 128.755], ["M9", 406.080, 130.755], ["M9", 406.080, 132.755], ["M9", 406.080, 134.755], ["M9", 406.080, 136.755], ["M9", 406.080, 138.755], ["M9", 406.080, 140.755], ["M9", 406.080, 142.755],
  ["M9", 456.080, 128.755], ["M9", 456.080, 130.755], ["M9", 456.080, 132.755], ["M9", 456.080, 134.755], ["M9", 456.080, 136.755], ["M9", 456.080, 138.755], ["M9", 456.080, 140.755], ["M9", 456.080, 142.755],
  ["M9", 56.080, 178.755], ["M9", 56.080, 180.755], ["M9", 56.080, 182.755], ["M9", 56.080, 184.755], ["M9", 56.080, 186.755], ["M9", 56.080, 188.755], ["M9", 56.080, 190.755], ["M9", 56.080, 192.755],
  ["M9", 106.080, 178.755], ["M9", 106.080, 180.755], ["M9", 106.080, 182.755], ["M9", 106.080, 184.755], ["M9", 106.080, 186.755], ["M9", 106.080, 188.755], ["M9", 106.080, 190.755], ["M9", 106.080, 192.755],
  ["M9", 156.080, 178.755], ["M9", 156.080, 180.755], ["M9", 156.080, 182.755], ["M9", 156.080, 184.755], ["M9", 156.080, 186.755], ["M9", 156.080, 188.755], ["M9", 156.080, 190.755], ["M9", 156.080, 192.755],
  ["M9", 206.080, 178.755], ["M9", 206.080, 180.755], ["M9", 206.080, 182.755], ["M9", 206.080, 184.755], ["M9", 206.080, 186.755], ["M9", 206.080, 188.755], ["M9", 206.080, 190.755], ["M9", 206.080, 192.755],
  ["M9", 256.080, 178.755], ["M9", 256.080, 180.755], ["M9", 256.080, 182.755], ["M9", 256.080, 184.755], ["M9", 256.080, 186.755], ["M9", 256.080, 188.755], ["M9", 256.080, 190.755], ["M9", 256.080, 192.755],
  ["M9", 306.080, 178.755], ["M9", 306.080, 180.755], ["M9", 306.080, 182.755], ["M9", 306.080, 184.755], ["M9", 306.080, 186.755], ["M9", 306.080, 188.755], ["M9", 306.080, 190.755], ["M9", 306.080, 192.755],
  ["M9", 356.080, 178.755], ["M9", 356.080, 180.755], ["M9", 356.080, 182.755], ["M9", 356.080, 184.755], ["M9", 356.080, 186.755], ["M9", 356.080, 188.755], ["M9", 356.080, 190.755], ["M9", 356.080, 192.755],
  ["M9", 406.080, 178.755], ["M9", 406.080, 180.755], ["M9", 406.080, 182.755], ["M9", 406.080, 184.755], ["M9", 406.080, 186.755], ["M9", 406.080, 188.755], ["M9", 406.080, 190.755], ["M9", 406.080, 192.755],
  ["M9", 456.080, 178.755], ["M9", 456.080, 180.755], ["M9", 456.080, 182.755], ["M9", 456.080, 184.755], ["M9", 456.080, 186.755], ["M9", 456.080, 188.755], ["M9", 456.080, 190.755], ["M9", 456.080, 192.755],
  ["M9", 56.080, 228.755], ["M9", 56.080, 230.755], ["M9", 56.080, 232.755], ["M9", 56.080, 234.755], ["M9", 56.080, 236.755], ["M9", 56.080, 238.755], ["M9", 56.080, 240.755], ["M9", 56.080, 242.755],
  ["M9", 106.080, 228.755], ["M9", 106.080, 230.755], ["M9", 106.080, 232.755], ["M9", 106.080, 234.755], ["M9", 106.080, 236.755], ["M9", 106.080, 238.755], ["M9", 106.080, 240.755], ["M9", 106.080, 242.755],
  ["M9", 156.080, 228.755], ["M9", 156.080, 230.755], ["M9", 156.080, 232.755], ["M9", 156.080, 234.755], ["M9", 156.080, 236.755], ["M9", 156.080, 238.755], ["M9", 156.080, 240.755], ["M9", 156.080, 242.755],
  ["M9", 206.080, 228.755], ["M9", 206.080, 230.755], ["M9", 206.080, 232.755], ["M9", 206.080, 234.755], ["M9", 206.080, 236.755], ["M9", 206.080, 238.755], ["M9", 206.080, 240.755], ["M9", 206.080, 242.755],
  ["M9", 256.080, 228.755], ["M9", 256.080, 230.755], ["M9", 256.080, 232.755], ["M9", 256.080, 234.755], ["M9", 256.080, 236.755], ["M9", 256.080, 238.755], ["M9", 256.080, 240.755], ["M9", 256.080, 242.755],
  ["M9", 306.080, 228.755], ["M9", 306.080, 230.755], ["M9", 306.080, 232.755], ["M9", 306.080, 234.755], ["M9", 306.080, 236.755], ["M9", 306.080, 238.755], ["M9", 306.080, 240.755], ["M9", 306.080, 242.755],
  ["M9", 356.080, 228.755], ["M9", 356.080, 230.755], ["M9", 356.080, 232.755], ["M9", 356.080, 234.755], ["M9", 356.080, 236.755], ["M9", 356.080, 238.755], ["M9", 356.080, 240.755], ["M9", 356.080, 242.755],
  ["M9", 406.080, 228.755], ["M9", 406.080, 230.755], ["M9", 406.080, 232.755], ["M9", 406.080, 234.755], ["M9", 406.080, 236.755], ["M9", 406.080, 238.755], ["M9", 406.080, 240.755], ["M9", 406.080, 242.755],
  ["M9", 456.080, 228.755], ["M9", 456.080, 230.755], ["M9", 456.080, 232.755], ["M9", 456.080, 234.755], ["M9", 456.080, 236.755], ["M9", 456.080, 238.755], ["M9", 456.080, 240.755], ["M9", 456.080, 242.755],
]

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
what   = "constant_output"
names  = ["m_axis_tdata[108]", "m_axis_tdata[109]", "m_axis_tdata[110]", "m_axis_tdata[111]", "m_axis_tdata[112]", "m_axis_tdata[113]", "m_axis_tdata[114]", "m_axis_tdata[115]", "m_axis_tdata[116]", "m_axis_tdata[117]", "m_axis_tdata[118]", "m_axis_tdata[119]", "m_axis_tdata[120]", "m_axis_tdata[121]", "m_axis_tdata[122]", "m_axis_tdata[123]", "m_axis_tdata[124]", "m_axis_tdata[125]", "m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "bits 127:108 of an output beat are zero by the output format"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize*", "ahb_hburst*", "ahb_hprot*", "ahb_hmastlock"]
reason = "every register is a whole word, so the byte address and size, the burst kind, the protection and the lock do not change a transfer"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable field lies above bit 6"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["merge_rst_n"]
to     = ["u_merge_reset_sync.stage"]
reason = "the merge reset pin is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["fabric_rst_n"]
to     = ["u_fabric_reset_sync.stage"]
reason = "the fabric reset pin is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_fabric_reset_sync.stage[1]", "u_merge_reset_sync.stage[1]"]
reason = "each domain sees the other's synchronized reset through a two-flop synchronizer, so that a transfer in flight returns to idle on both sides"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regblock.u_crossing.request", "u_regblock.u_crossing.acknowledge", "u_regblock.u_crossing.merge_applied", "u_regblock.u_merge_status.irq_level"]
reason = "four-phase request and acknowledge of the register transfer, the applied flag, and the interrupt as a level, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_regblock.u_crossing.image_sent"]
reason = "the register image and clear masks are held stable from before the request rises until the acknowledge returns, and the merge side loads them only under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regblock.u_crossing.snapshot_captured"]
to     = ["u_regblock.u_crossing.snapshot_held"]
reason = "the snapshot is held stable from before the acknowledge rises until the request falls, and the fabric side loads it only under the synchronized acknowledge"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------
# The 1.15 GHz speed grade: the merge clock's period in func is 1 / 1.15
# GHz = 869.6 ps, taken down to 869 ps, with setup met at SS and hold at
# FF (Windsock-MFSR specification, section 10.4).
[[goal]]
figure = "period_ns"
max    = 0.869

# Workload power, kept from release 3.0 at 1.15 GHz: six lanes at their
# goal of 45.0 mW and the top's own 15.0 mW (release 2.0's 378.0 mW less
# six lanes of 60.5 mW, run signoff_top_37) give 285.0 mW. The workload
# runs at the 869 ps period of this configuration, and the SRAM part of
# the six lanes rests on typical-only views and the fixed estimate, so
# the figure is an estimate (Windsock-MFSR specification, section 13.1).
[[goal]]
figure = "power_mw"
max    = 285.0

# ------------------------------------------------------------------
# Planted faults of the read-only write term
# ------------------------------------------------------------------
# No drawn mutant falls in the read-only decode, so each of these
# patches the register block in the build's copy and the bench's ERROR
# run must fail on it.
[[fault]]
patch = "tests/cases/faults/regblock_ro_word_left_out.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/regblock_writable_taken_read_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/regblock_read_answered_error.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/regblock_hwrite_ignored.patch"
fails = "bench"
