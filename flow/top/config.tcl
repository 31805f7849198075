# ------------------------------------------------------------------
# config.tcl : top layout settings
# ------------------------------------------------------------------

set level      top
set design     mfsr
set netlist    [setting TOP_NETLIST $flow_root/build/synth/mfsr/netlist.v]
set sdc_func   [setting TOP_SDC     $flow_root/constraints/mfsr.func.sdc]
set lane       mfsr_lane
set lane_lef   [setting LANE_LEF    $pnr_dir/lane/$lane.lef]
set lane_lib   [setting LANE_LIB    $pnr_dir/lane/$lane.lib]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set aspect_ratio        2.0
set die_margin          1.08
set lane_channel        12.0
set south_band          12.0
set lane_halo           1.0
set lane_columns        2
set lane_rows           3

# ------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------

set routing_layers      M2-M7
set pin_layers_hor      M4
set pin_layers_ver      M5
set west_pins           {s_axis_*}
set east_pins           {m_axis_*}
set north_west_pins     {ahb_* irq fabric_clk fabric_rst_n}
set north_middle_pins   {merge_clk merge_rst_n}
set south_pins          {scan_*}
set pin_spread          4
set scan_enable_port    scan_en
set scan_chains         {merge_clk {48 49 50 51 52 53} fabric_clk {54 55}}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

set rail_width          0.018
set strap_width_m5      0.12
set strap_pitch_m5      5.4
set strap_width_m6      0.288
set strap_pitch_m6      10.8
set strap_width_m7      0.544
set strap_pitch_m7      10.8
set strap_width_m8      1.6
set strap_pitch_m8      25.0
set strap_width_m9      1.6
set strap_pitch_m9      25.0

# ------------------------------------------------------------------
# Taps and placement
# ------------------------------------------------------------------

set tap_distance        25
set placement_density   0.60
