# ------------------------------------------------------------------
# config.tcl : merge lane layout settings
# ------------------------------------------------------------------

set level    lane
set design   mfsr_lane
set netlist  [setting LANE_NETLIST $flow_root/build/synth/mfsr_lane/netlist.v]
set sdc_func [setting LANE_SDC     $flow_root/constraints/mfsr_lane.func.sdc]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set target_utilization  52.0
set die_margin          1.08
set pair_channel        16.0
set macro_halo          1.0
set pair_gap            [expr {2 * $macro_halo}]
set frame_sram          fakeram_256x64
set record_sram         fakeram7_128x64

# ------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------

set routing_layers      M2-M5
set pin_layer           M5
set west_pins           {merge_clk merge_rst_n in_* cfg_* scan_*}
set east_pins           {out_* sts_*}
set pin_spread          4
set scan_enable_port    scan_en
set scan_chains         {merge_clk {0 1 2 3 4 5 6 7}}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

set rail_width          0.018
set strap_layer         M5
set strap_width         0.12
set strap_spacing       0.072
set strap_pitch         5.4
set strap_offset        1.5

# ------------------------------------------------------------------
# Taps and placement
# ------------------------------------------------------------------

set tap_distance        25
set placement_density   0.65
