# ------------------------------------------------------------------
# mfsr.toml : top level sign-off
# ------------------------------------------------------------------

include = "signoff/mfsr.limits.toml"
design  = "designs/mfsr.json"

# The routed lane's views; CI's early run takes the placed lane's
[vars]
lane_views = "build/pnr/lane/final"

# ------------------------------------------------------------------
# Implementation files
# ------------------------------------------------------------------
[files]
synth = "build/synth/mfsr/netlist.v"
def   = "build/pnr/top/6_final.def"
gds   = "build/pnr/top/final/mfsr.gds"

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
# points under its 16 um pad on one M9 strap of its net, 2 um apart
# (Windsock-MFSR specification, section 13). Written by
# scripts/bump_sources.py from the top's DEF.
[power]
# VDD: 55 bumps, 8 points each
sources.VDD = [
  ["M9", 18.580, 18.000], ["M9", 18.580, 20.000], ["M9", 18.580, 22.000], ["M9", 18.580, 24.000], ["M9", 18.580, 26.000], ["M9", 18.580, 28.000], ["M9", 18.580, 30.000], ["M9", 18.580, 32.000],
  ["M9", 68.580, 18.000], ["M9", 68.580, 20.000], ["M9", 68.580, 22.000], ["M9", 68.580, 24.000], ["M9", 68.580, 26.000], ["M9", 68.580, 28.000], ["M9", 68.580, 30.000], ["M9", 68.580, 32.000],
  ["M9", 118.580, 18.000], ["M9", 118.580, 20.000], ["M9", 118.580, 22.000], ["M9", 118.580, 24.000], ["M9", 118.580, 26.000], ["M9", 118.580, 28.000], ["M9", 118.580, 30.000], ["M9", 118.580, 32.000],
  ["M9", 168.580, 18.000], ["M9", 168.580, 20.000], ["M9", 168.580, 22.000], ["M9", 168.580, 24.000], ["M9", 168.580, 26.000], ["M9", 168.580, 28.000], ["M9", 168.580, 30.000], ["M9", 168.580, 32.000],
  ["M9", 218.580, 18.000], ["M9", 218.580, 20.000], ["M9", 218.580, 22.000], ["M9", 218.580, 24.000], ["M9", 218.580, 26.000], ["M9", 218.580, 28.000], ["M9", 218.580, 30.000], ["M9", 218.580, 32.000],
  ["M9", 268.580, 18.000], ["M9", 268.580, 20.000], ["M9", 268.580, 22.000], ["M9", 268.580, 24.000], ["M9", 268.580, 26.000], ["M9", 268.580, 28.000], ["M9", 268.580, 30.000], ["M9", 268.580, 32.000],
  ["M9", 318.580, 18.000], ["M9", 318.580, 20.000], ["M9", 318.580, 22.000], ["M9", 318.580, 24.000], ["M9", 318.580, 26.000], ["M9", 318.580, 28.000], ["M9", 318.580, 30.000], ["M9", 318.580, 32.000],
  ["M9", 368.580, 18.000], ["M9", 368.580, 20.000], ["M9", 368.580, 22.000], ["M9", 368.580, 24.000], ["M9", 368.580, 26.000], ["M9", 368.580, 28.000], ["M9", 368.580, 30.000], ["M9", 368.580, 32.000],
  ["M9", 418.580, 18.000], ["M9", 418.580, 20.000], ["M9", 418.580, 22.000], ["M9", 418.580, 24.000], ["M9", 418.580, 26.000], ["M9", 418.580, 28.000], ["M9", 418.580, 30.000], ["M9", 418.580, 32.000],
  ["M9", 468.580, 18.000], ["M9", 468.580, 20.000], ["M9", 468.580, 22.000], ["M9", 468.580, 24.000], ["M9", 468.580, 26.000], ["M9", 468.580, 28.000], ["M9", 468.580, 30.000], ["M9", 468.580, 32.000],
  ["M9", 518.580, 18.000], ["M9", 518.580, 20.000], ["M9", 518.580, 22.000], ["M9", 518.580, 24.000], ["M9", 518.580, 26.000], ["M9", 518.580, 28.000], ["M9", 518.580, 30.000], ["M9", 518.580, 32.000],
  ["M9", 18.580, 68.000], ["M9", 18.580, 70.000], ["M9", 18.580, 72.000], ["M9", 18.580, 74.000], ["M9", 18.580, 76.000], ["M9", 18.580, 78.000], ["M9", 18.580, 80.000], ["M9", 18.580, 82.000],
  ["M9", 68.580, 68.000], ["M9", 68.580, 70.000], ["M9", 68.580, 72.000], ["M9", 68.580, 74.000], ["M9", 68.580, 76.000], ["M9", 68.580, 78.000], ["M9", 68.580, 80.000], ["M9", 68.580, 82.000],
  ["M9", 118.580, 68.000], ["M9", 118.580, 70.000], ["M9", 118.580, 72.000], ["M9", 118.580, 74.000], ["M9", 118.580, 76.000], ["M9", 118.580, 78.000], ["M9", 118.580, 80.000], ["M9", 118.580, 82.000],
  ["M9", 168.580, 68.000], ["M9", 168.580, 70.000], ["M9", 168.580, 72.000], ["M9", 168.580, 74.000], ["M9", 168.580, 76.000], ["M9", 168.580, 78.000], ["M9", 168.580, 80.000], ["M9", 168.580, 82.000],
  ["M9", 218.580, 68.000], ["M9", 218.580, 70.000], ["M9", 218.580, 72.000], ["M9", 218.580, 74.000], ["M9", 218.580, 76.000], ["M9", 218.580, 78.000], ["M9", 218.580, 80.000], ["M9", 218.580, 82.000],
  ["M9", 268.580, 68.000], ["M9", 268.580, 70.000], ["M9", 268.580, 72.000], ["M9", 268.580, 74.000], ["M9", 268.580, 76.000], ["M9", 268.580, 78.000], ["M9", 268.580, 80.000], ["M9", 268.580, 82.000],
  ["M9", 318.580, 68.000], ["M9", 318.580, 70.000], ["M9", 318.580, 72.000], ["M9", 318.580, 74.000], ["M9", 318.580, 76.000], ["M9", 318.580, 78.000], ["M9", 318.580, 80.000], ["M9", 318.580, 82.000],
  ["M9", 368.580, 68.000], ["M9", 368.580, 70.000], ["M9", 368.580, 72.000], ["M9", 368.580, 74.000], ["M9", 368.580, 76.000], ["M9", 368.580, 78.000], ["M9", 368.580, 80.000], ["M9", 368.580, 82.000],
  ["M9", 418.580, 68.000], ["M9", 418.580, 70.000], ["M9", 418.580, 72.000], ["M9", 418.580, 74.000], ["M9", 418.580, 76.000], ["M9", 418.580, 78.000], ["M9", 418.580, 80.000], ["M9", 418.580, 82.000],
  ["M9", 468.580, 68.000], ["M9", 468.580, 70.000], ["M9", 468.580, 72.000], ["M9", 468.580, 74.000], ["M9", 468.580, 76.000], ["M9", 468.580, 78.000], ["M9", 468.580, 80.000], ["M9", 468.580, 82.000],
  ["M9", 518.580, 68.000], ["M9", 518.580, 70.000], ["M9", 518.580, 72.000], ["M9", 518.580, 74.000], ["M9", 518.580, 76.000], ["M9", 518.580, 78.000], ["M9", 518.580, 80.000], ["M9", 518.580, 82.000],
  ["M9", 18.580, 118.000], ["M9", 18.580, 120.000], ["M9", 18.580, 122.000], ["M9", 18.580, 124.000], ["M9", 18.580, 126.000], ["M9", 18.580, 128.000], ["M9", 18.580, 130.000], ["M9", 18.580, 132.000],
  ["M9", 68.580, 118.000], ["M9", 68.580, 120.000], ["M9", 68.580, 122.000], ["M9", 68.580, 124.000], ["M9", 68.580, 126.000], ["M9", 68.580, 128.000], ["M9", 68.580, 130.000], ["M9", 68.580, 132.000],
  ["M9", 118.580, 118.000], ["M9", 118.580, 120.000], ["M9", 118.580, 122.000], ["M9", 118.580, 124.000], ["M9", 118.580, 126.000], ["M9", 118.580, 128.000], ["M9", 118.580, 130.000], ["M9", 118.580, 132.000],
  ["M9", 168.580, 118.000], ["M9", 168.580, 120.000], ["M9", 168.580, 122.000], ["M9", 168.580, 124.000], ["M9", 168.580, 126.000], ["M9", 168.580, 128.000], ["M9", 168.580, 130.000], ["M9", 168.580, 132.000],
  ["M9", 218.580, 118.000], ["M9", 218.580, 120.000], ["M9", 218.580, 122.000], ["M9", 218.580, 124.000], ["M9", 218.580, 126.000], ["M9", 218.580, 128.000], ["M9", 218.580, 130.000], ["M9", 218.580, 132.000],
  ["M9", 268.580, 118.000], ["M9", 268.580, 120.000], ["M9", 268.580, 122.000], ["M9", 268.580, 124.000], ["M9", 268.580, 126.000], ["M9", 268.580, 128.000], ["M9", 268.580, 130.000], ["M9", 268.580, 132.000],
  ["M9", 318.580, 118.000], ["M9", 318.580, 120.000], ["M9", 318.580, 122.000], ["M9", 318.580, 124.000], ["M9", 318.580, 126.000], ["M9", 318.580, 128.000], ["M9", 318.580, 130.000], ["M9", 318.580, 132.000],
  ["M9", 368.580, 118.000], ["M9", 368.580, 120.000], ["M9", 368.580, 122.000], ["M9", 368.580, 124.000], ["M9", 368.580, 126.000], ["M9", 368.580, 128.000], ["M9", 368.580, 130.000], ["M9", 368.580, 132.000],
  ["M9", 418.580, 118.000], ["M9", 418.580, 120.000], ["M9", 418.580, 122.000], ["M9", 418.580, 124.000], ["M9", 418.580, 126.000], ["M9", 418.580, 128.000], ["M9", 418.580, 130.000], ["M9", 418.580, 132.000],
  ["M9", 468.580, 118.000], ["M9", 468.580, 120.000], ["M9", 468.580, 122.000], ["M9", 468.580, 124.000], ["M9", 468.580, 126.000], ["M9", 468.580, 128.000], ["M9", 468.580, 130.000], ["M9", 468.580, 132.000],
  ["M9", 518.580, 118.000], ["M9", 518.580, 120.000], ["M9", 518.580, 122.000], ["M9", 518.580, 124.000], ["M9", 518.580, 126.000], ["M9", 518.580, 128.000], ["M9", 518.580, 130.000], ["M9", 518.580, 132.000],
  ["M9", 18.580, 168.000], ["M9", 18.580, 170.000], ["M9", 18.580, 172.000], ["M9", 18.580, 174.000], ["M9", 18.580, 176.000], ["M9", 18.580, 178.000], ["M9", 18.580, 180.000], ["M9", 18.580, 182.000],
  ["M9", 68.580, 168.000], ["M9", 68.580, 170.000], ["M9", 68.580, 172.000], ["M9", 68.580, 174.000], ["M9", 68.580, 176.000], ["M9", 68.580, 178.000], ["M9", 68.580, 180.000], ["M9", 68.580, 182.000],
  ["M9", 118.580, 168.000], ["M9", 118.580, 170.000], ["M9", 118.580, 172.000], ["M9", 118.580, 174.000], ["M9", 118.580, 176.000], ["M9", 118.580, 178.000], ["M9", 118.580, 180.000], ["M9", 118.580, 182.000],
  ["M9", 168.580, 168.000], ["M9", 168.580, 170.000], ["M9", 168.580, 172.000], ["M9", 168.580, 174.000], ["M9", 168.580, 176.000], ["M9", 168.580, 178.000], ["M9", 168.580, 180.000], ["M9", 168.580, 182.000],
  ["M9", 218.580, 168.000], ["M9", 218.580, 170.000], ["M9", 218.580, 172.000], ["M9", 218.580, 174.000], ["M9", 218.580, 176.000], ["M9", 218.580, 178.000], ["M9", 218.580, 180.000], ["M9", 218.580, 182.000],
  ["M9", 268.580, 168.000], ["M9", 268.580, 170.000], ["M9", 268.580, 172.000], ["M9", 268.580, 174.000], ["M9", 268.580, 176.000], ["M9", 268.580, 178.000], ["M9", 268.580, 180.000], ["M9", 268.580, 182.000],
  ["M9", 318.580, 168.000], ["M9", 318.580, 170.000], ["M9", 318.580, 172.000], ["M9", 318.580, 174.000], ["M9", 318.580, 176.000], ["M9", 318.580, 178.000], ["M9", 318.580, 180.000], ["M9", 318.580, 182.000],
  ["M9", 368.580, 168.000], ["M9", 368.580, 170.000], ["M9", 368.580, 172.000], ["M9", 368.580, 174.000], ["M9", 368.580, 176.000], ["M9", 368.580, 178.000], ["M9", 368.580, 180.000], ["M9", 368.580, 182.000],
  ["M9", 418.580, 168.000], ["M9", 418.580, 170.000], ["M9", 418.580, 172.000], ["M9", 418.580, 174.000], ["M9", 418.580, 176.000], ["M9", 418.580, 178.000], ["M9", 418.580, 180.000], ["M9", 418.580, 182.000],
  ["M9", 468.580, 168.000], ["M9", 468.580, 170.000], ["M9", 468.580, 172.000], ["M9", 468.580, 174.000], ["M9", 468.580, 176.000], ["M9", 468.580, 178.000], ["M9", 468.580, 180.000], ["M9", 468.580, 182.000],
  ["M9", 518.580, 168.000], ["M9", 518.580, 170.000], ["M9", 518.580, 172.000], ["M9", 518.580, 174.000], ["M9", 518.580, 176.000], ["M9", 518.580, 178.000], ["M9", 518.580, 180.000], ["M9", 518.580, 182.000],
  ["M9", 18.580, 218.000], ["M9", 18.580, 220.000], ["M9", 18.580, 222.000], ["M9", 18.580, 224.000], ["M9", 18.580, 226.000], ["M9", 18.580, 228.000], ["M9", 18.580, 230.000], ["M9", 18.580, 232.000],
  ["M9", 68.580, 218.000], ["M9", 68.580, 220.000], ["M9", 68.580, 222.000], ["M9", 68.580, 224.000], ["M9", 68.580, 226.000], ["M9", 68.580, 228.000], ["M9", 68.580, 230.000], ["M9", 68.580, 232.000],
  ["M9", 118.580, 218.000], ["M9", 118.580, 220.000], ["M9", 118.580, 222.000], ["M9", 118.580, 224.000], ["M9", 118.580, 226.000], ["M9", 118.580, 228.000], ["M9", 118.580, 230.000], ["M9", 118.580, 232.000],
  ["M9", 168.580, 218.000], ["M9", 168.580, 220.000], ["M9", 168.580, 222.000], ["M9", 168.580, 224.000], ["M9", 168.580, 226.000], ["M9", 168.580, 228.000], ["M9", 168.580, 230.000], ["M9", 168.580, 232.000],
  ["M9", 218.580, 218.000], ["M9", 218.580, 220.000], ["M9", 218.580, 222.000], ["M9", 218.580, 224.000], ["M9", 218.580, 226.000], ["M9", 218.580, 228.000], ["M9", 218.580, 230.000], ["M9", 218.580, 232.000],
  ["M9", 268.580, 218.000], ["M9", 268.580, 220.000], ["M9", 268.580, 222.000], ["M9", 268.580, 224.000], ["M9", 268.580, 226.000], ["M9", 268.580, 228.000], ["M9", 268.580, 230.000], ["M9", 268.580, 232.000],
  ["M9", 318.580, 218.000], ["M9", 318.580, 220.000], ["M9", 318.580, 222.000], ["M9", 318.580, 224.000], ["M9", 318.580, 226.000], ["M9", 318.580, 228.000], ["M9", 318.580, 230.000], ["M9", 318.580, 232.000],
  ["M9", 368.580, 218.000], ["M9", 368.580, 220.000], ["M9", 368.580, 222.000], ["M9", 368.580, 224.000], ["M9", 368.580, 226.000], ["M9", 368.580, 228.000], ["M9", 368.580, 230.000], ["M9", 368.580, 232.000],
  ["M9", 418.580, 218.000], ["M9", 418.580, 220.000], ["M9", 418.580, 222.000], ["M9", 418.580, 224.000], ["M9", 418.580, 226.000], ["M9", 418.580, 228.000], ["M9", 418.580, 230.000], ["M9", 418.580, 232.000],
  ["M9", 468.580, 218.000], ["M9", 468.580, 220.000], ["M9", 468.580, 222.000], ["M9", 468.580, 224.000], ["M9", 468.580, 226.000], ["M9", 468.580, 228.000], ["M9", 468.580, 230.000], ["M9", 468.580, 232.000],
  ["M9", 518.580, 218.000], ["M9", 518.580, 220.000], ["M9", 518.580, 222.000], ["M9", 518.580, 224.000], ["M9", 518.580, 226.000], ["M9", 518.580, 228.000], ["M9", 518.580, 230.000], ["M9", 518.580, 232.000],
]
# VSS: 50 bumps, 8 points each
sources.VSS = [
  ["M9", 56.080, 43.000], ["M9", 56.080, 45.000], ["M9", 56.080, 47.000], ["M9", 56.080, 49.000], ["M9", 56.080, 51.000], ["M9", 56.080, 53.000], ["M9", 56.080, 55.000], ["M9", 56.080, 57.000],
  ["M9", 106.080, 43.000], ["M9", 106.080, 45.000], ["M9", 106.080, 47.000], ["M9", 106.080, 49.000], ["M9", 106.080, 51.000], ["M9", 106.080, 53.000], ["M9", 106.080, 55.000], ["M9", 106.080, 57.000],
  ["M9", 156.080, 43.000], ["M9", 156.080, 45.000], ["M9", 156.080, 47.000], ["M9", 156.080, 49.000], ["M9", 156.080, 51.000], ["M9", 156.080, 53.000], ["M9", 156.080, 55.000], ["M9", 156.080, 57.000],
  ["M9", 206.080, 43.000], ["M9", 206.080, 45.000], ["M9", 206.080, 47.000], ["M9", 206.080, 49.000], ["M9", 206.080, 51.000], ["M9", 206.080, 53.000], ["M9", 206.080, 55.000], ["M9", 206.080, 57.000],
  ["M9", 256.080, 43.000], ["M9", 256.080, 45.000], ["M9", 256.080, 47.000], ["M9", 256.080, 49.000], ["M9", 256.080, 51.000], ["M9", 256.080, 53.000], ["M9", 256.080, 55.000], ["M9", 256.080, 57.000],
  ["M9", 306.080, 43.000], ["M9", 306.080, 45.000], ["M9", 306.080, 47.000], ["M9", 306.080, 49.000], ["M9", 306.080, 51.000], ["M9", 306.080, 53.000], ["M9", 306.080, 55.000], ["M9", 306.080, 57.000],
  ["M9", 356.080, 43.000], ["M9", 356.080, 45.000], ["M9", 356.080, 47.000], ["M9", 356.080, 49.000], ["M9", 356.080, 51.000], ["M9", 356.080, 53.000], ["M9", 356.080, 55.000], ["M9", 356.080, 57.000],
  ["M9", 406.080, 43.000], ["M9", 406.080, 45.000], ["M9", 406.080, 47.000], ["M9", 406.080, 49.000], ["M9", 406.080, 51.000], ["M9", 406.080, 53.000], ["M9", 406.080, 55.000], ["M9", 406.080, 57.000],
  ["M9", 456.080, 43.000], ["M9", 456.080, 45.000], ["M9", 456.080, 47.000], ["M9", 456.080, 49.000], ["M9", 456.080, 51.000], ["M9", 456.080, 53.000], ["M9", 456.080, 55.000], ["M9", 456.080, 57.000],
  ["M9", 506.080, 43.000], ["M9", 506.080, 45.000], ["M9", 506.080, 47.000], ["M9", 506.080, 49.000], ["M9", 506.080, 51.000], ["M9", 506.080, 53.000], ["M9", 506.080, 55.000], ["M9", 506.080, 57.000],
  ["M9", 56.080, 93.000], ["M9", 56.080, 95.000], ["M9", 56.080, 97.000], ["M9", 56.080, 99.000], ["M9", 56.080, 101.000], ["M9", 56.080, 103.000], ["M9", 56.080, 105.000], ["M9", 56.080, 107.000],
  ["M9", 106.080, 93.000], ["M9", 106.080, 95.000], ["M9", 106.080, 97.000], ["M9", 106.080, 99.000], ["M9", 106.080, 101.000], ["M9", 106.080, 103.000], ["M9", 106.080, 105.000], ["M9", 106.080, 107.000],
  ["M9", 156.080, 93.000], ["M9", 156.080, 95.000], ["M9", 156.080, 97.000], ["M9", 156.080, 99.000], ["M9", 156.080, 101.000], ["M9", 156.080, 103.000], ["M9", 156.080, 105.000], ["M9", 156.080, 107.000],
  ["M9", 206.080, 93.000], ["M9", 206.080, 95.000], ["M9", 206.080, 97.000], ["M9", 206.080, 99.000], ["M9", 206.080, 101.000], ["M9", 206.080, 103.000], ["M9", 206.080, 105.000], ["M9", 206.080, 107.000],
  ["M9", 256.080, 93.000], ["M9", 256.080, 95.000], ["M9", 256.080, 97.000], ["M9", 256.080, 99.000], ["M9", 256.080, 101.000], ["M9", 256.080, 103.000], ["M9", 256.080, 105.000], ["M9", 256.080, 107.000],
  ["M9", 306.080, 93.000], ["M9", 306.080, 95.000], ["M9", 306.080, 97.000], ["M9", 306.080, 99.000], ["M9", 306.080, 101.000], ["M9", 306.080, 103.000], ["M9", 306.080, 105.000], ["M9", 306.080, 107.000],
  ["M9", 356.080, 93.000], ["M9", 356.080, 95.000], ["M9", 356.080, 97.000], ["M9", 356.080, 99.000], ["M9", 356.080, 101.000], ["M9", 356.080, 103.000], ["M9", 356.080, 105.000], ["M9", 356.080, 107.000],
  ["M9", 406.080, 93.000], ["M9", 406.080, 95.000], ["M9", 406.080, 97.000], ["M9", 406.080, 99.000], ["M9", 406.080, 101.000], ["M9", 406.080, 103.000], ["M9", 406.080, 105.000], ["M9", 406.080, 107.000],
  ["M9", 456.080, 93.000], ["M9", 456.080, 95.000], ["M9", 456.080, 97.000], ["M9", 456.080, 99.000], ["M9", 456.080, 101.000], ["M9", 456.080, 103.000], ["M9", 456.080, 105.000], ["M9", 456.080, 107.000],
  ["M9", 506.080, 93.000], ["M9", 506.080, 95.000], ["M9", 506.080, 97.000], ["M9", 506.080, 99.000], ["M9", 506.080, 101.000], ["M9", 506.080, 103.000], ["M9", 506.080, 105.000], ["M9", 506.080, 107.000],
  ["M9", 56.080, 143.000], ["M9", 56.080, 145.000], ["M9", 56.080, 147.000], ["M9", 56.080, 149.000], ["M9", 56.080, 151.000], ["M9", 56.080, 153.000], ["M9", 56.080, 155.000], ["M9", 56.080, 157.000],
  ["M9", 106.080, 143.000], ["M9", 106.080, 145.000], ["M9", 106.080, 147.000], ["M9", 106.080, 149.000], ["M9", 106.080, 151.000], ["M9", 106.080, 153.000], ["M9", 106.080, 155.000], ["M9", 106.080, 157.000],
  ["M9", 156.080, 143.000], ["M9", 156.080, 145.000], ["M9", 156.080, 147.000], ["M9", 156.080, 149.000], ["M9", 156.080, 151.000], ["M9", 156.080, 153.000], ["M9", 156.080, 155.000], ["M9", 156.080, 157.000],
  ["M9", 206.080, 143.000], ["M9", 206.080, 145.000], ["M9", 206.080, 147.000], ["M9", 206.080, 149.000], ["M9", 206.080, 151.000], ["M9", 206.080, 153.000], ["M9", 206.080, 155.000], ["M9", 206.080, 157.000],
  ["M9", 256.080, 143.000], ["M9", 256.080, 145.000], ["M9", 256.080, 147.000], ["M9", 256.080, 149.000], ["M9", 256.080, 151.000], ["M9", 256.080, 153.000], ["M9", 256.080, 155.000], ["M9", 256.080, 157.000],
  ["M9", 306.080, 143.000], ["M9", 306.080, 145.000], ["M9", 306.080, 147.000], ["M9", 306.080, 149.000], ["M9", 306.080, 151.000], ["M9", 306.080, 153.000], ["M9", 306.080, 155.000], ["M9", 306.080, 157.000],
  ["M9", 356.080, 143.000], ["M9", 356.080, 145.000], ["M9", 356.080, 147.000], ["M9", 356.080, 149.000], ["M9", 356.080, 151.000], ["M9", 356.080, 153.000], ["M9", 356.080, 155.000], ["M9", 356.080, 157.000],
  ["M9", 406.080, 143.000], ["M9", 406.080, 145.000], ["M9", 406.080, 147.000], ["M9", 406.080, 149.000], ["M9", 406.080, 151.000], ["M9", 406.080, 153.000], ["M9", 406.080, 155.000], ["M9", 406.080, 157.000],
  ["M9", 456.080, 143.000], ["M9", 456.080, 145.000], ["M9", 456.080, 147.000], ["M9", 456.080, 149.000], ["M9", 456.080, 151.000], ["M9", 456.080, 153.000], ["M9", 456.080, 155.000], ["M9", 456.080, 157.000],
  ["M9", 506.080, 143.000], ["M9", 506.080, 145.000], ["M9", 506.080, 147.000], ["M9", 506.080, 149.000], ["M9", 506.080, 151.000], ["M9", 506.080, 153.000], ["M9", 506.080, 155.000], ["M9", 506.080, 157.000],
  ["M9", 56.080, 193.000], ["M9", 56.080, 195.000], ["M9", 56.080, 197.000], ["M9", 56.080, 199.000], ["M9", 56.080, 201.000], ["M9", 56.080, 203.000], ["M9", 56.080, 205.000], ["M9", 56.080, 207.000],
  ["M9", 106.080, 193.000], ["M9", 106.080, 195.000], ["M9", 106.080, 197.000], ["M9", 106.080, 199.000], ["M9", 106.080, 201.000], ["M9", 106.080, 203.000], ["M9", 106.080, 205.000], ["M9", 106.080, 207.000],
  ["M9", 156.080, 193.000], ["M9", 156.080, 195.000], ["M9", 156.080, 197.000], ["M9", 156.080, 199.000], ["M9", 156.080, 201.000], ["M9", 156.080, 203.000], ["M9", 156.080, 205.000], ["M9", 156.080, 207.000],
  ["M9", 206.080, 193.000], ["M9", 206.080, 195.000], ["M9", 206.080, 197.000], ["M9", 206.080, 199.000], ["M9", 206.080, 201.000], ["M9", 206.080, 203.000], ["M9", 206.080, 205.000], ["M9", 206.080, 207.000],
  ["M9", 256.080, 193.000], ["M9", 256.080, 195.000], ["M9", 256.080, 197.000], ["M9", 256.080, 199.000], ["M9", 256.080, 201.000], ["M9", 256.080, 203.000], ["M9", 256.080, 205.000], ["M9", 256.080, 207.000],
  ["M9", 306.080, 193.000], ["M9", 306.080, 195.000], ["M9", 306.080, 197.000], ["M9", 306.080, 199.000], ["M9", 306.080, 201.000], ["M9", 306.080, 203.000], ["M9", 306.080, 205.000], ["M9", 306.080, 207.000],
  ["M9", 356.080, 193.000], ["M9", 356.080, 195.000], ["M9", 356.080, 197.000], ["M9", 356.080, 199.000], ["M9", 356.080, 201.000], ["M9", 356.080, 203.000], ["M9", 356.080, 205.000], ["M9", 356.080, 207.000],
  ["M9", 406.080, 193.000], ["M9", 406.080, 195.000], ["M9", 406.080, 197.000], ["M9", 406.080, 199.000], ["M9", 406.080, 201.000], ["M9", 406.080, 203.000], ["M9", 406.080, 205.000], ["M9", 406.080, 207.000],
  ["M9", 456.080, 193.000], ["M9", 456.080, 195.000], ["M9", 456.080, 197.000], ["M9", 456.080, 199.000], ["M9", 456.080, 201.000], ["M9", 456.080, 203.000], ["M9", 456.080, 205.000], ["M9", 456.080, 207.000],
  ["M9", 506.080, 193.000], ["M9", 506.080, 195.000], ["M9", 506.080, 197.000], ["M9", 506.080, 199.000], ["M9", 506.080, 201.000], ["M9", 506.080, 203.000], ["M9", 506.080, 205.000], ["M9", 506.080, 207.000],
  ["M9", 56.080, 243.000], ["M9", 56.080, 245.000], ["M9", 56.080, 247.000], ["M9", 56.080, 249.000], ["M9", 56.080, 251.000], ["M9", 56.080, 253.000], ["M9", 56.080, 255.000], ["M9", 56.080, 257.000],
  ["M9", 106.080, 243.000], ["M9", 106.080, 245.000], ["M9", 106.080, 247.000], ["M9", 106.080, 249.000], ["M9", 106.080, 251.000], ["M9", 106.080, 253.000], ["M9", 106.080, 255.000], ["M9", 106.080, 257.000],
  ["M9", 156.080, 243.000], ["M9", 156.080, 245.000], ["M9", 156.080, 247.000], ["M9", 156.080, 249.000], ["M9", 156.080, 251.000], ["M9", 156.080, 253.000], ["M9", 156.080, 255.000], ["M9", 156.080, 257.000],
  ["M9", 206.080, 243.000], ["M9", 206.080, 245.000], ["M9", 206.080, 247.000], ["M9", 206.080, 249.000], ["M9", 206.080, 251.000], ["M9", 206.080, 253.000], ["M9", 206.080, 255.000], ["M9", 206.080, 257.000],
  ["M9", 256.080, 243.000], ["M9", 256.080, 245.000], ["M9", 256.080, 247.000], ["M9", 256.080, 249.000], ["M9", 256.080, 251.000], ["M9", 256.080, 253.000], ["M9", 256.080, 255.000], ["M9", 256.080, 257.000],
  ["M9", 306.080, 243.000], ["M9", 306.080, 245.000], ["M9", 306.080, 247.000], ["M9", 306.080, 249.000], ["M9", 306.080, 251.000], ["M9", 306.080, 253.000], ["M9", 306.080, 255.000], ["M9", 306.080, 257.000],
  ["M9", 356.080, 243.000], ["M9", 356.080, 245.000], ["M9", 356.080, 247.000], ["M9", 356.080, 249.000], ["M9", 356.080, 251.000], ["M9", 356.080, 253.000], ["M9", 356.080, 255.000], ["M9", 356.080, 257.000],
  ["M9", 406.080, 243.000], ["M9", 406.080, 245.000], ["M9", 406.080, 247.000], ["M9", 406.080, 249.000], ["M9", 406.080, 251.000], ["M9", 406.080, 253.000], ["M9", 406.080, 255.000], ["M9", 406.080, 257.000],
  ["M9", 456.080, 243.000], ["M9", 456.080, 245.000], ["M9", 456.080, 247.000], ["M9", 456.080, 249.000], ["M9", 456.080, 251.000], ["M9", 456.080, 253.000], ["M9", 456.080, 255.000], ["M9", 456.080, 257.000],
  ["M9", 506.080, 243.000], ["M9", 506.080, 245.000], ["M9", 506.080, 247.000], ["M9", 506.080, 249.000], ["M9", 506.080, 251.000], ["M9", 506.080, 253.000], ["M9", 506.080, 255.000], ["M9", 506.080, 257.000],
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
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block has no wait states and answers every transfer OKAY"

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
