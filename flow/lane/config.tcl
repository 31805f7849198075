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
set pin_places          [file join $flow_root flow lane pin_places.tcl]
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
# SLVT clock buffers up to BUFx16f, which took the mean register arrival
# at SS from 344 to about 273 ps at the tree stage (LVT up to BUFx12 in
# release 3.0). The tree holds a few hundred buffers, well inside the
# SLVT share.
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer   BUFx16f_ASAP7_75t_SL
# Each SRAM's clock: a buffer on the register tree drives the clock pin
# of the SRAM's gate, which drives the SRAM. The buffer stands this share
# of the way from the tree buffer that it replaces to the SRAM's pin,
# which keeps both its input stub and its output wire short: at half way
# its input reached 80 ps of slew at SS, and at the tree buffer the far
# gates' clock pins 72 ps (estimates, tree stage). Buffer and gate take
# about 80 ps at SS, two of the tree's LVT buffer levels (36 to 40 ps each),
# and stand in for one above the release 2.0 buffer's net. Hung two
# levels up, far gates came 88 ps late on that net's wire.
set sram_clock_buffer   BUFx12_ASAP7_75t_SL
set sram_gate_master    ICGx8DC_ASAP7_75t_R
set sram_buffer_share   0.25
set sram_gate_levels    1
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
# SRAM clock report
# ------------------------------------------------------------------

# Release 2.0 mean register arrival and arrival at each SRAM clock pin at
# the slow corner, in ps, read by report_sram_clocks on the tree stage and
# the final stage of layout run lane_route_24
set sram_clocks_2_0 {
  4_cts {
    mean 321.4
    pins {
      {u_memory.g_sample\[0\].u_sram.u_macro}  356.1
      {u_memory.g_sample\[1\].u_sram.u_macro}  355.6
      {u_memory.g_sample\[2\].u_sram.u_macro}  349.6
      {u_memory.g_sample\[3\].u_sram.u_macro}  350.7
      {u_memory.g_sample\[4\].u_sram.u_macro}  371.2
      {u_memory.g_sample\[5\].u_sram.u_macro}  374.5
      {u_memory.g_sample\[6\].u_sram.u_macro}  382.4
      {u_memory.g_sample\[7\].u_sram.u_macro}  382.9
      {u_memory.u_record_sram.u_macro}         355.6
    }
  }
  6_final {
    mean 306.7
    pins {
      {u_memory.g_sample\[0\].u_sram.u_macro}  338.7
      {u_memory.g_sample\[1\].u_sram.u_macro}  338.4
      {u_memory.g_sample\[2\].u_sram.u_macro}  334.9
      {u_memory.g_sample\[3\].u_sram.u_macro}  334.9
      {u_memory.g_sample\[4\].u_sram.u_macro}  348.7
      {u_memory.g_sample\[5\].u_sram.u_macro}  350.0
      {u_memory.g_sample\[6\].u_sram.u_macro}  354.5
      {u_memory.g_sample\[7\].u_sram.u_macro}  354.6
      {u_memory.u_record_sram.u_macro}         337.7
    }
  }
}

# An SRAM clock that comes later against the registers costs hold
# buffers on each of the macro's 74 inputs, so a pin may lead the mean
# register arrival by at most this much more than in release 2.0. One
# that comes earlier takes only from the inputs' setup, which has some
# 800 ps to spare.
set sram_lead_margin 10.0

# Late clock arrival at a pin, in ps
proc late_arrival {pin corner} {
  set name [string map {[ \\[ ] \\]} $pin]
  with_output_to_variable text {report_arrival -scene $corner -digits 1 [get_pins $name]}
  if {![regexp {\(merge_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin in the $corner corner"
  }
  return $late
}

# Clock arrival at each SRAM clock pin and at its gate at each repair
# corner, and the pin's lead over the mean register arrival, against
# release 2.0 at the slow corner at the same stage. The lane's own tree may be deeper or
# shallower than in 2.0, so the SRAM is judged by its place against the
# registers that launch and take its data.
proc report_sram_clocks {stage} {
  set file $::pnr_dir/$::level/reports/$stage.sram_clocks.rpt
  file mkdir [file dirname $file]
  set report [open $file w]
  set late {}
  foreach corner $::repair_corners {
    set mean [mean_clock_arrival merge_clk $corner]
    set reference_mean n/a
    if {$corner eq "slow" && [dict exists $::sram_clocks_2_0 $stage]} {
      set reference_mean [dict get $::sram_clocks_2_0 $stage mean]
    }
    puts $report [format "%s corner, mean register arrival %.1f ps (release 2.0: %s ps)" $corner $mean $reference_mean]
    puts $report [format "  %-36s %8s %8s %8s %8s %8s" SRAM gate pin "2.0" "to mean" "2.0"]
    foreach master $::macro_masters {
      foreach sram [macros_of $master] {
        set name [$sram getName]
        set gate [net_driver [[$sram findITerm clk] getNet]]
        if {[string match BUF* [[$gate getMaster] getName]]} {
          set gate [net_driver [[$gate findITerm A] getNet]]
        }
        set gate_arrival n/a
        if {[string match ICG* [[$gate getMaster] getName]]} {
          set gate_arrival [late_arrival [$gate getName]/CLK $corner]
        }
        set pin_arrival [late_arrival $name/clk $corner]
        set reference   n/a
        set lead_2_0    n/a
        if {$reference_mean ne "n/a" && [dict exists $::sram_clocks_2_0 $stage pins $name]} {
          set reference [dict get $::sram_clocks_2_0 $stage pins $name]
          set lead_2_0  [format %+.1f [expr {$reference - $reference_mean}]]
          if {$pin_arrival - $mean > $lead_2_0 + $::sram_lead_margin} {
            lappend late [format "%s at %+.1f ps against %s ps" $name [expr {$pin_arrival - $mean}] $lead_2_0]
          }
        }
        puts $report [format "  %-36s %8s %8.1f %8s %+8.1f %8s" $name $gate_arrival $pin_arrival $reference \
          [expr {$pin_arrival - $mean}] $lead_2_0]
      }
    }
  }
  check_result "SRAM clock pins more than $::sram_lead_margin ps later against the registers than in release 2.0" \
    [llength $late] [lindex $late 0]
  puts $report "gate enables, worst slack over the corners in ps"
  puts $report [format "  %-44s %8s %8s" gate setup hold]
  set gates {}
  foreach cell [get_cells -hierarchical *clock_gate.u_icg] {
    lappend gates [get_full_name $cell]
  }
  foreach gate [lsort -dictionary $gates] {
    set enable [get_pins [string map {[ \\[ ] \\]} $gate]/ENA]
    puts $report [format "  %-44s %8.1f %8.1f" $gate [get_property $enable slack_max] [get_property $enable slack_min]]
  }
  close $report
  set channel [open $file]
  puts [read $channel]
  close $channel
}

# ------------------------------------------------------------------
# Overrides
# ------------------------------------------------------------------

# A check that must see a stage stop names a file of changed settings
set overrides [setting FLOW_OVERRIDES ""]
if {$overrides ne ""} {
  source $overrides
}
