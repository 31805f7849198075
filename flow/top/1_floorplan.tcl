# ------------------------------------------------------------------
# 1_floorplan.tcl : top outline, lanes, grid, taps and pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] config.tcl]

read_kit
foreach view [list $lane_lef $lane_lib] {
  if {![file exists $view]} {
    error "lane view $view not found"
  }
}
read_lef $lane_lef
read_liberty $lane_lib
read_verilog $netlist
link_design $design
read_constraints $sdc_func

swap_scan_flops $scan_enable_port

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set lanes [macros_of $lane]
set names [lsort [lmap inst $lanes {$inst getName}]]
if {$names ne [lsort [dict keys $lane_origins]]} {
  error "expected the lanes [lsort [dict keys $lane_origins]], found $names"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_w [microns [$lane_master getWidth]]
set lane_h [microns [$lane_master getHeight]]

lassign $die_area  die_lx die_ly die_ux die_uy
lassign $core_area core_lx core_ly core_ux core_uy
set die_w   [expr {$die_ux - $die_lx}]
set die_h   [expr {$die_uy - $die_ly}]
set core_w  [expr {$core_ux - $core_lx}]
set lanes_w [expr {$lane_columns * $lane_w + ($lane_columns - 1) * $lane_channel}]
set strip_w [expr {($core_w - $lanes_w) / 2.0}]
initialize_floorplan -site $site_name -die_area $die_area -core_area $core_area

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

# ------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------

# Every lane pin is on the lane's south edge, so an unrotated lane faces
# the channel below it and a mirrored one (MX) the channel above it. The
# origins put every lane pin on the top's tracks, which the router needs
# to reach them, so place_macro must leave them where they are.
set lanes_lx $core_ux
foreach inst $lanes {
  lassign [dict get $lane_origins [$inst getName]] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $lane_orientations [$inst getName]]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  if {$placed_x != [dbu $x] || $placed_y != [dbu $y]} {
    error [format "%s was moved from %.3f %.3f to %.3f %.3f" [$inst getName] $x $y \
      [microns $placed_x] [microns $placed_y]]
  }
  puts [format "%s at %.3f %.3f" [$inst getName] $x $y]
  set lanes_lx [expr {min($lanes_lx, $x)}]
}

# Channels between the columns and between the rows
set channels {}
foreach {axis size} [list 0 $lane_w 1 $lane_h] {
  set edges [lsort -real -unique [lmap origin [dict values $lane_origins] {lindex $origin $axis}]]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    lappend channels [expr {$high - $low - $size}]
  }
}
set wide [lmap channel $channels {expr {$channel > $lane_channel + 1e-6 ? $channel : [continue]}}]
set widest [tcl::mathfunc::max {*}$channels]
check_result "channels between lanes over $lane_channel um" [llength $wide] [format "%.3f um" $widest]

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

# The channel between the columns is under 14 um, so its rows get no
# taps and are dropped, and repeaters go to the channels between rows.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

# ------------------------------------------------------------------
# Lane clock gates
# ------------------------------------------------------------------

# Each lane's clock gate stands in the channel by the lane's clock pin,
# two rows clear of the halo, fixed there before the placer sees it.
foreach inst $lanes {
  set clock_net [[$inst findITerm merge_clk] getNet]
  set gate ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "no clock gate drives [$inst getName]/merge_clk"
  }
  set pin_box [[lindex [[[$inst findITerm merge_clk] getMTerm] getMPins] 0] getGeometry]
  set pin_x [expr {[microns [lindex [$inst getLocation] 0]] + [microns [[lindex $pin_box 0] xMin]]}]
  set lane_y [microns [lindex [$inst getLocation] 1]]
  set gate_x [expr {floor($pin_x / $site_width) * $site_width}]
  if {[$inst getOrient] eq "MX"} {
    set gate_y [expr {$core_ly + ceil(($lane_y + $lane_h + $lane_halo - $core_ly) / $row_height + 1) * $row_height}]
  } else {
    set gate_y [expr {$core_ly + floor(($lane_y - $lane_halo - $core_ly) / $row_height - 2) * $row_height}]
  }
  # Past a tap that stands there
  set gate_w [[$gate getMaster] getWidth]
  foreach tap [[ord::get_db_block] getInsts] {
    set box [$tap getBBox]
    if {[[$tap getMaster] getName] eq $tap_master && [$box yMin] == [dbu $gate_y] &&
        [$box xMax] > [dbu $gate_x] && [$box xMin] < [dbu $gate_x] + $gate_w} {
      set gate_x [microns [$box xMax]]
    }
  }
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [dbu $gate_y] && [$box xMin] <= [dbu $gate_x] && [$box xMax] > [dbu $gate_x]} {
      $gate setOrient [$row getOrient]
    }
  }
  $gate setLocation [dbu $gate_x] [dbu $gate_y]
  $gate setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f for %s" [$gate getName] $gate_x $gate_y [$inst getName]]
}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

connect_supplies
set_voltage_domain -power VDD -ground VSS

# M8 and M9 carry power alone. The lanes' M5 straps are reached through
# the M6 straps that cross them. The M6 to M7 and M8 to M9 vias get a
# wider cut pitch, since pdngen's own breaks the kit's via spacing.
define_pdn_grid -name top_grid -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset 1.5
add_pdn_stripe -grid top_grid -layer M6 -width $strap_width_m6 -pitch $strap_pitch_m6 -offset 2.0
add_pdn_stripe -grid top_grid -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset 2.0
add_pdn_stripe -grid top_grid -layer M8 -width $strap_width_m8 -pitch $strap_pitch_m8 -offset 5.0
add_pdn_stripe -grid top_grid -layer M9 -width $strap_width_m9 -pitch $strap_pitch_m9 -offset 5.0
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name lane_grid -macro -cells [list $lane] \
  -halo [list $lane_halo $lane_halo $lane_halo $lane_halo]
add_pdn_connect -grid lane_grid -layers {M5 M6}

pdngen

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set groups [list \
  west         $west_pins \
  east         $east_pins \
  north_west   $north_west_pins \
  north_middle $north_middle_pins \
  south        $south_pins]
set placed {}
foreach {group patterns} $groups {
  set ports($group) [ports_matching $patterns]
  lappend placed {*}$ports($group)
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

# AHB-Lite and the interrupt over the register block at the north end of
# the west strip, the merge clock at the middle of the north edge.
set pin_pitch   [expr {$pin_spread * 0.048}]
set middle      [expr {$die_w / 2.0}]
set north_west  [expr {$core_lx + [llength $ports(north_west)] * $pin_pitch + 2.0}]
set_io_pin_constraint -pin_names $ports(west)  -region left:*
set_io_pin_constraint -pin_names $ports(east)  -region right:*
set_io_pin_constraint -pin_names $ports(north_west) \
  -region [format "top:%.3f-%.3f" $core_lx $north_west]
set_io_pin_constraint -pin_names $ports(north_middle) \
  -region [format "top:%.3f-%.3f" [expr {$middle - 2.0}] [expr {$middle + 2.0}]]
set_io_pin_constraint -pin_names $ports(south) \
  -region [format "bottom:%.3f-%.3f" $lanes_lx [expr {$lanes_lx + $lanes_w}]]
place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver

# Release 3.0 keeps the pins of release 2.0, which these regions placed.
# A new outline is placed by the regions alone until its places are frozen.
if {$pin_places ne ""} {
  apply_pin_places $pin_places
}

puts [format "$level floorplan: die %.2f x %.2f um, strips %.2f um, widest lane channel %.3f um" \
  $die_w $die_h $strip_w $widest]

check_stage
end_on_faults
save_stage $level 1_floorplan
