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

# Outline fixed at RTL freeze (Windsock-MFSR specification, section
# 10.3). A change of the netlist after freeze moves the starting
# utilization a little, and one that moves it more than 2 points stops
# the floorplan stage.
set die_area            {0 0 206.01 73.44}
set core_area           {1.08 1.08 204.93 72.36}
set target_utilization  52.0
set utilization_bound   2.0
set pair_channel        16.0
set macro_halo          1.0
set pair_gap            [expr {2 * $macro_halo}]
set macro_pin_pitch     0.048
set macro_pin_offset    0.012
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
# At 5.4 um the M2 rails in the SRAM channels dropped 0.92% against the
# lane's 0.75% share (signoff_lane_03), so the straps are twice as dense.
set strap_pitch         2.7
set strap_offset        1.5

# ------------------------------------------------------------------
# Taps and placement
# ------------------------------------------------------------------

set tap_distance        25
set placement_density   0.65

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

set repair_corners      {slow fast}
set clock_wire_layer    M5
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx12_ASAP7_75t_L
set sram_clock_buffer   BUFx8_ASAP7_75t_L
set clock_slew          60
set clock_skew          25
set clock_leaf_diameter 30
set setup_margin        10
set hold_margin         20
set slew_margin         10
set cap_margin          10
set test_ports          {scan_en scan_mode}

# ------------------------------------------------------------------
# Routing and finish
# ------------------------------------------------------------------

set layer_adjustments   {M2 0.15 M3 0.1 M4 0.1 M5 0.1}
set filler_masters      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set picture_width       1200

# ------------------------------------------------------------------
# Overrides
# ------------------------------------------------------------------

# A check that must see a stage stop names a file of changed settings
set overrides [setting FLOW_OVERRIDES ""]
if {$overrides ne ""} {
  source $overrides
}
