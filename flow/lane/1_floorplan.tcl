# ------------------------------------------------------------------
# 1_floorplan.tcl : merge lane outline, macros, grid, taps and pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] config.tcl]

read_kit
read_verilog $netlist
link_design $design
read_constraints $sdc_func

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# Swapped ahead of the utilization, which counts the scan netlist
swap_scan_flops $scan_enable_port

# ------------------------------------------------------------------
# SRAM pairs
# ------------------------------------------------------------------

set frame_srams [macros_of $frame_sram]
set records     [macros_of $record_sram]
if {[llength $frame_srams] != 8 || [llength $records] != 1} {
  error "expected 8 $frame_sram and 1 $record_sram, found [llength $frame_srams] and [llength $records]"
}
set record [lindex $records 0]

# The two SRAMs of a frame feed the same select logic, so pairs are
# found by shared read-data loads, and by name where none are shared.
set loads {}
foreach sram $frame_srams {
  set cells {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $sram} {
          dict set cells [[$load getInst] getName] 1
        }
      }
    }
  }
  dict set loads $sram [dict keys $cells]
}

set pairs {}
set free $frame_srams
while {[llength $free] > 0} {
  set first [lindex $free 0]
  set free  [lrange $free 1 end]
  set best  [lindex $free 0]
  set best_shared -1
  foreach other $free {
    set shared 0
    foreach cell [dict get $loads $other] {
      if {[lsearch -exact [dict get $loads $first] $cell] >= 0} {
        incr shared
      }
    }
    if {$shared > $best_shared} {
      set best $other
      set best_shared $shared
    }
  }
  set free [lsearch -all -inline -not -exact $free $best]
  lappend pairs [list $first $best]
  puts "frame pair [llength $pairs]: [$first getName] [$best getName] ($best_shared shared loads)"
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

proc put_pins_on_tracks {inst} {
  set pitch  [dbu $::macro_pin_pitch]
  set offset [dbu $::macro_pin_offset]
  set pin    ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin $iterm
      break
    }
  }
  set box    [$pin getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift  [expr {($centre - $offset) % $pitch}]
  lassign [$inst getLocation] x y
  if {$y - $shift < [[[ord::get_db_block] getCoreArea] yMin]} {
    set shift [expr {$shift - $pitch}]
  }
  $inst setLocation $x [expr {$y - $shift}]
}

set frame_master [[lindex $frame_srams 0] getMaster]
set frame_w  [microns [$frame_master getWidth]]
set frame_h  [microns [$frame_master getHeight]]
set record_w [microns [[$record getMaster] getWidth]]
set record_h [microns [[$record getMaster] getHeight]]
set tap_cell [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[microns [$tap_cell getWidth]] * [microns [$tap_cell getHeight]]}]

set logic_area  [standard_cell_area]
set macro_total [macro_area]

# SRAM offsets in the row, snapped to the site grid step by step, so that
# the row's width includes the snapping
set offsets {}
set x 0.0
foreach pair $pairs {
  set west_x $x
  set east_x [snap_up [expr {$x + $frame_w + $pair_channel}] $site_width]
  lappend offsets $west_x $east_x
  set x [snap_up [expr {$east_x + $frame_w + $pair_gap}] $site_width]
}
set row_width [expr {$east_x + $frame_w}]
set row_end   $x

# Where the band below the row is too shallow for the record SRAM, it
# joins the row at its east end, behind a channel of its own.
lassign $die_area  die_lx die_ly die_ux die_uy
lassign $core_area core_lx core_ly core_ux core_uy
set core_w [expr {$core_ux - $core_lx}]
set core_h [expr {$core_uy - $core_ly}]
set arrangement south_band
if {$core_h - $frame_h < $record_h + $macro_halo} {
  set arrangement north_row
  set row_width [expr {$row_end - $pair_gap + $pair_channel + $record_w}]
}
if {$row_width > $core_w || $core_h < $frame_h + 4 * $macro_halo} {
  error "the SRAM row does not fit the core of $core_w x $core_h um"
}
initialize_floorplan -site $site_name -die_area $die_area -core_area $core_area

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Pins are on the west edge of an unrotated SRAM, so the west SRAM of a
# pair is mirrored to face its partner across the channel.
foreach inst [concat $frame_srams [list $record]] {
  $inst setPlacementStatus PLACED
}
set row_y [expr {$core_uy - $frame_h}]
foreach pair $pairs {west_x east_x} $offsets {
  set west [lindex $pair 0]
  set east [lindex $pair 1]
  $west setOrient MY
  $west setLocation [dbu [expr {$core_lx + $west_x}]] [dbu $row_y]
  $east setOrient R0
  $east setLocation [dbu [expr {$core_lx + $east_x}]] [dbu $row_y]
}

$record setOrient R0
if {$arrangement eq "south_band"} {
  $record setLocation [dbu [expr {$core_ux - $record_w}]] [dbu $core_ly]
} else {
  set record_x [snap_up [expr {$core_lx + $row_end - $pair_gap + $pair_channel}] $site_width]
  $record setLocation [dbu $record_x] [dbu [expr {$core_uy - $record_h}]]
}
# The SRAM pins lie on M4 at the track pitch, and the router finds no
# way into a pin between tracks, so each SRAM is moved down (up at the
# core's edge) until its pins are on M4 tracks.
foreach inst [concat $frame_srams [list $record]] {
  put_pins_on_tracks $inst
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Taps and starting utilization
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
set utilization [expr {100.0 * ($logic_area + $taps * $tap_area) / ($core_w * $core_h - $macro_total)}]
puts [format "lane 1_floorplan: starting utilization %.2f%% against %.1f%%, %d taps, %s" \
  $utilization $target_utilization $taps $arrangement]
check_result "starting utilization more than $utilization_bound points from $target_utilization%" \
  [expr {abs($utilization - $target_utilization) > $utilization_bound}] [format "%.2f%%" $utilization]

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

connect_supplies
set_voltage_domain -power VDD -ground VSS

# The grid ends on the M5 straps, which are the lane's supply pins, so
# that M6 and M7 stay free over the lane for the top's signals.
define_pdn_grid -name lane_grid -pins $strap_layer
add_pdn_stripe -grid lane_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane_grid -layer $strap_layer -width $strap_width \
  -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane_grid -layers {M1 M2}
add_pdn_connect -grid lane_grid -layers [list M2 $strap_layer]

define_pdn_grid -name sram_grid -macro -cells [list $frame_sram $record_sram] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram_grid -layers [list M4 $strap_layer]

pdngen

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Inputs and test pins at the west end of the south edge, results at the
# east end, short of the record SRAM where it stands in the band.
set west_ports [ports_matching $west_pins]
set east_ports [ports_matching $east_pins]
set all_ports  {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend all_ports [$bterm getName]
  }
}
set placed [concat $west_ports $east_ports]
foreach port $all_ports {
  if {[lsearch -exact $placed $port] < 0} {
    error "port $port belongs to no pin group"
  }
}

set pin_pitch  [expr {$pin_spread * 0.048}]
set west_begin [expr {$core_lx + 2.0}]
set west_end   [expr {$west_begin + [llength $west_ports] * $pin_pitch}]
if {$arrangement eq "south_band"} {
  set east_end [expr {$core_ux - $record_w - 2 * $macro_halo}]
} else {
  set east_end [expr {$core_ux - 2.0}]
}
set east_begin [expr {$east_end - [llength $east_ports] * $pin_pitch}]

set_io_pin_constraint -pin_names $west_ports -region [format "bottom:%.3f-%.3f" $west_begin $west_end]
set_io_pin_constraint -pin_names $east_ports -region [format "bottom:%.3f-%.3f" $east_begin $east_end]
place_pins -hor_layers M4 -ver_layers $pin_layer \
  -exclude left:* -exclude right:* -exclude top:*

# Release 3.0 keeps the pins of release 2.0, which these regions placed
apply_pin_places $pin_places

puts [format "lane floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%, %s" \
  [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $core_w $core_h $utilization $arrangement]

check_stage
end_on_faults
save_stage $level 1_floorplan
