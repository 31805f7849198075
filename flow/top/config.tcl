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
set lane_final [setting LANE_FINAL  $pnr_dir/lane/final]
set lane_views [dict create \
  slow $lane_final/$lane.lib \
  fast $lane_final/${lane}_fast.lib]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline and lane origins fixed at RTL freeze (Windsock-MFSR
# specification, section 10.3). u_lane0 to u_lane2 fill the west column
# from the north, u_lane3 to u_lane5 the east one. The east column stands
# on the last M5 track that keeps its channel under 12 um (11.958 um),
# since the next one, where the frozen floorplan had it, gave 12.006 um.
set die_area            {0 0 517.32 258.66}
set core_area           {1.08 1.08 516.24 257.58}
set lane_origins        {
  u_lane0 {46.656 184.140}
  u_lane1 {46.656 98.700}
  u_lane2 {46.656 13.260}
  u_lane3 {264.624 184.140}
  u_lane4 {264.624 98.700}
  u_lane5 {264.624 13.260}
}
set lane_orientations   {
  u_lane0 R0 u_lane1 R0 u_lane2 R0
  u_lane3 R0 u_lane4 R0 u_lane5 R0
}
set lane_channel        12.0
set lane_halo           1.0
set lane_columns        2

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
set pin_places          [file join $flow_root flow top pin_places.tcl]
set scan_enable_port    scan_en
set scan_chains         {merge_clk {48 49 50 51 52 53 54} fabric_clk {55}}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

set rail_width          0.018
set strap_width_m5      0.12
set strap_pitch_m5      5.4
# With the lanes' own 376 mW fed through them, straps at 10.8 um on M6
# and M7 and 25 um on M8 and M9 dropped 5.4% against the top's 2.25%
# share (run top_ir_01), so each layer carries twice to 2.5 times as
# many straps.
set strap_width_m6      0.288
set strap_pitch_m6      5.4
set strap_width_m7      0.544
set strap_pitch_m7      5.4
set strap_width_m8      1.6
set strap_pitch_m8      10.0
set strap_width_m9      1.6
set strap_pitch_m9      10.0

# ------------------------------------------------------------------
# Taps and placement
# ------------------------------------------------------------------

set tap_distance        25
set placement_density   0.60

# Spare groups over each strip, in columns across it and rows up it
set spare_strip_columns 2
set spare_strip_rows    4

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

set repair_corners      {slow fast}
set clock_wire_layer    M5
# SLVT clock buffers up to BUFx16f, on lanes built the same way, which
# took the top's mean register arrival at SS on the extracted layout from
# 535 ps (release 3.0 sign-off) to about 458 ps. Less insertion opens the
# input stream's window and costs the lane boundary less derate.
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer   BUFx16f_ASAP7_75t_SL
set clock_slew          60
set clock_skew          25
set setup_margin        10
# Raised from 5 ps after top_route_13 left scan-in paths 3.5 ps short of
# hold at the fast corner.
set hold_margin         12
# Input ports have a minimum input delay of 0 from the mean clock
# arrival, and the input stream's pin registers, clocked at the mean,
# have a window of a few ps at 869 ps: every ps of hold padding at FF
# takes about 2.35 ps of their SS path, whose room is 202 - 0.10 L_SS
# less the flop's setup. Ports are therefore repaired to a margin of
# their own, at the tree stage and on global routes, which extraction
# then lowered by about 4 ps (run record layout40_01). The margins of
# release 3.0 (10 ps) took the pin paths 30 ps past their setup.
set port_hold_margin    6
set slew_margin         10
set cap_margin          10
set test_ports          {scan_en scan_mode}
set scan_enable_fanout  24

# ------------------------------------------------------------------
# Routing and finish
# ------------------------------------------------------------------

set clock_layers        M4-M7
set layer_adjustments   {M2 0.15 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set filler_masters      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ------------------------------------------------------------------
# Hold ECO on the routed top
# ------------------------------------------------------------------

set sdc_shift           [setting TOP_SDC_SHIFT   $flow_root/constraints/mfsr.shift.sdc]
set sdc_capture         [setting TOP_SDC_CAPTURE $flow_root/constraints/mfsr.capture.sdc]
set eco_modes           [list func $sdc_func shift $sdc_shift capture $sdc_capture]
# The layout tools' timer reads hold on the routed top within 1 ps of
# sign-off's, so the ECO repairs every path that has less than this. The
# input stream's capture flops limited it to 5 ps in release 2.0, where
# 10 ps took their setup to +6.7 ps. On the release 3.0 top 10 ps took
# their worst setup from +24.8 to +17.6 ps and their hold from +5.5 to
# +8.7 ps (runs top_route_38 and top_route_40). Clocking them one tree
# level earlier, nearer the mean arrival from which the ports are timed,
# cost the s_axis_tvalid path to s_axis_tready 13.6 ps of setup and gained
# no hold past the margin (run top_route_39).
set eco_hold_margin     10
# The hold repair keeps this much setup, which sign-off then read up to
# 4 ps lower, and leaves a hold miss rather than a setup miss.
set eco_setup_margin    8
# A hold buffer put at a data pin alone, where the repair leaves it short,
# and the setup that it takes at SS (about 20 ps for this cell)
set eco_pin_buffer      BUFx2_ASAP7_75t_R
set eco_pin_buffer_delay 20
# Hold that an input stream pin keeps when the ECO takes its hold buffers
# to faster cells for setup, and the setup that it keeps when they go to
# slower cells for hold. On top_route_47 sign-off read these pins' hold
# within 0.6 ps of the router's timer and their setup up to 3.7 ps lower
# (run signoff_top_46).
set eco_port_hold_floor 3
set eco_port_setup_floor 4
# Hold beyond the floor that such a pin must have, once its buffers are
# all SLVT and its setup is still under the floor, to lose one of them
# (about the fast corner's delay of an SLVT BUFx2 and its wire)
set eco_port_removal_hold 12
# SLVT buffer that an input stream pin under a floor gets for hold, and
# its delay at SS (about 18 ps, with its wire)
set eco_port_buffer     BUFx2_ASAP7_75t_SL
set eco_port_buffer_delay 20

# ------------------------------------------------------------------
# Stages after placement
# ------------------------------------------------------------------

# Each corner gets the lane's own view of that corner, never the slow
# one for both, since that hides hold at the fast corner. The router's
# settings of its own come from the tool folder (ROUTER_SETTINGS).
proc load_top_stage {stage} {
  read_kit $::repair_corners
  foreach corner $::repair_corners {
    set view [dict get $::lane_views $corner]
    if {![file exists $view]} {
      error "lane timing view $view not found"
    }
    read_liberty -corner $corner $view
  }
  read_db $::pnr_dir/$::level/$stage.odb
  read_constraints $::sdc_func
  set settings [setting ROUTER_SETTINGS ""]
  if {$settings ne ""} {
    source $settings
  }
}

proc report_corners {level stage} {
  foreach corner $::repair_corners {
    puts [format "%s %s: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $level $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}

# For a repair, the minimum input delay of every input port is lowered by
# the difference between the port margin and the hold margin, so that a
# repair to the hold margin gives the port paths the port margin. The
# constraints are written out and their minimum input delays issued again
# from that copy, and read_constraints later restores them.
proc deepen_port_hold {} {
  set extra [expr {$::port_hold_margin - $::hold_margin}]
  set copy  $::pnr_dir/$::level/reports/port_hold.sdc
  file mkdir [file dirname $copy]
  write_sdc $copy
  set channel [open $copy]
  set ports 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_input_delay (\S+) (.* -min .*)$} $line -> delay rest]} {
      eval [list set_input_delay [expr {$delay - $extra}]] $rest
      incr ports
    }
  }
  close $channel
  if {$ports == 0} {
    error "no minimum input delay found in $copy"
  }
  puts "$::level port hold: $ports minimum input delays lowered by $extra ps"
}

# The lanes' pins against the mean arrival at the top's own registers
proc report_lane_clocks {file} {
  set report [open $file w]
  foreach corner $::repair_corners {
    puts $report [format "%-8s mean top register arrival %.1f ps" $corner [mean_clock_arrival merge_clk $corner]]
    foreach lane [macros_of $::lane] {
      set pin [$lane getName]/merge_clk
      with_output_to_variable text {report_arrival -scene $corner -digits 1 [get_pins $pin]}
      regexp {\(merge_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
      puts $report [format "%-8s %-20s arrival %s to %s ps" $corner $pin $early $late]
    }
  }
  close $report
}

# Flops that take the input stream, through any logic, or drive
# s_axis_tready through its port buffers
proc capture_registers {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[string match s_axis_t* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  set net [[$block findBTerm s_axis_tready] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "s_axis_tready has no driving register"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      dict set found [$driver getName] $driver
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[dict size $found] == 0} {
    error "no capture register of the input stream found"
  }
  return [dict values $found]
}

# Mean clock arrival of the capture flops against the mean register
# arrival, at each repair corner, both midway between early and late
proc report_capture_clocks {file} {
  set report [open $file w]
  set registers [capture_registers]
  foreach corner $::repair_corners {
    set sum 0.0
    foreach register $registers {
      set pin [string map {[ \\[ ] \\]} [$register getName]]/CLK
      with_output_to_variable text {report_arrival -scene $corner -digits 1 [get_pins $pin]}
      if {![regexp {\(merge_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at $pin"
      }
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    set capture [expr {$sum / [llength $registers]}]
    set mean    [mean_clock_arrival merge_clk $corner]
    set line [format "%s corner: %d capture flops at %.1f ps, mean register arrival %.1f ps, %+.1f ps" \
      $corner [llength $registers] $capture $mean [expr {$capture - $mean}]]
    puts $report $line
    puts "$::level 4_cts: $line"
  }
  close $report
}

# Levels and largest fanout of a net's buffer tree, checked against its bound
proc report_fanout_tree {port file} {
  set report  [open $file w]
  set queue   [list [list [[ord::get_db_block] findNet $port] 0]]
  set largest 0
  set depth   0
  set buffers 0
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$level + 1}]]
          }
        }
      }
    }
    set largest [expr {max($largest, $loads)}]
    set depth   [expr {max($depth, $level)}]
  }
  puts $report "$port: $buffers buffers, $depth levels, largest fanout $largest"
  close $report
  puts "$::level $port tree: $buffers buffers, $depth levels, largest fanout $largest"
  check_result "$port nets over a fanout of $::scan_enable_fanout" \
    [expr {$largest > $::scan_enable_fanout}] "largest fanout $largest"
}

# Budgets on a built tree name a register's clock pin, and the timer then
# takes inputs without loads (the AHB bits that the register block does
# not use) for endpoints without a check. Gaps are therefore looked for
# under the plain budgets, which cover the same ports and paths.
proc check_top_stage {} {
  set built $::clock_tree_built
  set ::clock_tree_built 0
  read_constraints $::sdc_func
  set_propagated_clock [all_clocks]
  check_stage
  set ::clock_tree_built $built
}

# ------------------------------------------------------------------
# Derivative
# ------------------------------------------------------------------

# The compact top is laid out by these scripts with a file of its own
# settings, read last
set top_settings [setting TOP_SETTINGS ""]
if {$top_settings ne ""} {
  source $top_settings
}
