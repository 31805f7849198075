# ------------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only changes
# ------------------------------------------------------------------

# Group contents, RVT and drive 1 to 2. The kit has no MUX2, so AO22
# with an inverter stands for one.
set spare_roles {
  dff0  SDFHx1_ASAP7_75t_R
  dff1  SDFHx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  buf0  BUFx2_ASAP7_75t_R
  buf1  BUFx2_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  oa22  OA22x2_ASAP7_75t_R
  ao21  AO21x1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
}

# ------------------------------------------------------------------
# One group
# ------------------------------------------------------------------

# The two rows at the site, and the fixed cells (taps, macros, spares
# placed before) within 30 um of it as boxes in database units
proc spare_rows {x y} {
  set block [ord::get_db_block]
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= [dbu $x] && [$box xMax] >= [dbu [expr {$x + 10.0}]]} {
      lappend found [list [$box yMin] $row]
    }
  }
  set found [lsort -integer -index 0 $found]
  set index -1
  foreach entry $found {
    if {[lindex $entry 0] <= [dbu $y]} {
      incr index
    }
  }
  set index [expr {max(0, min($index, [llength $found] - 2))}]
  set rows [list [lindex $found $index 1] [lindex $found [expr {$index + 1}] 1]]

  set reach [dbu 30.0]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - [dbu $x]) < $reach && abs([$box yMin] - [dbu $y]) < $reach ||
        [[$inst getMaster] isBlock]} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $rows $obstacles]
}

# The left edge of the first free run of sites at or after start
proc place_in_row {row start width obstacles} {
  set site   [[$row getSite] getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set top    [expr {$origin_y + [[$row getSite] getHeight]}]
  set left   [expr {$origin_x + int(ceil(double($start - $origin_x) / $site)) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $obstacles {
      lassign $box lx ly ux uy
      if {$ly < $top && $uy > $origin_y && $lx < $left + $width && $ux > $left} {
        set left [expr {$origin_x + int(ceil(double($ux - $origin_x) / $site)) * $site}]
        set moved 1
      }
    }
  }
  if {$left + $width > [[$row getBBox] xMax]} {
    error "no room for a spare cell in row [$row getName] after $start"
  }
  return $left
}


# Every logic input and both flip-flop data inputs hang on the group's
# tie-low cell, and outputs stay open. The gates and the tie net are
# dont_touch, so that repair leaves them alone. The flip-flops are not,
# since the tree builder must hang them on a leaf of their branch, and the
# stitching puts them on their region's chain like any other scan flop.
proc insert_spare_group {name x y clock_net enable_net} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  lassign [spare_rows $x $y] rows obstacles
  set column 0
  set ends {}
  foreach row $rows {
    lappend ends [dbu $x]
  }

  set tie_net [odb::dbNet_create $block ${name}_tie]
  set created {}

  foreach {role master_name} $::spare_roles {
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
      error "spare group $name: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${name}_$role]
    lappend created $inst

    # Two rows, filled side by side from the site on legal sites, past
    # any fixed cell. The group is locked at once, so that legalization
    # moves the other cells away from it, never the spares.
    set index [expr {$column % 2}]
    set row   [lindex $rows $index]
    set left  [place_in_row $row [lindex $ends $index] [$master getWidth] $obstacles]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [lindex [$row getOrigin] 1]
    $inst setPlacementStatus LOCKED
    lappend obstacles [list $left [lindex [$row getOrigin] 1] [expr {$left + [$master getWidth]}] \
      [expr {[lindex [$row getOrigin] 1] + [[$row getSite] getHeight]}]]
    lset ends $index [expr {$left + [$master getWidth]}]
    incr column

    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      set type [$mterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch -- $pin {
        CLK     { connect_iterm $inst CLK $clock_net }
        SE      { connect_iterm $inst SE $enable_net }
        SI      { }
        default { connect_iterm $inst $pin $tie_net }
      }
    }

    if {$role eq "tielo"} {
      connect_iterm $inst L $tie_net
    }
    # A flip-flop's output net carries its chain on to the next one
    if {[string match dff* $role]} {
      connect_iterm $inst QN [odb::dbNet_create $block ${name}_${role}_qn]
    } else {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return $created
}

# A group's flip-flops take the clock net of the nearest flip-flop of
# their domain, so that they share the local unit's gated branch and its
# insertion delay, as a flip-flop added there by a later change must.
proc nearest_clock_net {flops x y clock} {
  set best ""
  set best_distance 1e9
  foreach flop $flops {
    lassign $flop flop_x flop_y net root
    if {$root ne $clock} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flip-flop on $clock near $x $y"
  }
  return $best
}

proc insert_spare_groups {sites enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      lappend flops [list {*}[flop_place $inst] $net [clock_root $net]]
    }
  }

  set count 0
  foreach site $sites {
    lassign $site name x y clock
    set clock_net [nearest_clock_net $flops $x $y $clock]
    insert_spare_group spare_$name $x $y $clock_net $enable_net
    puts [format "spare group %-16s at %7.2f %7.2f on %s (%s)" spare_$name $x $y [$clock_net getName] $clock]
    incr count
  }
  puts "spare groups: $count, [expr {$count * [llength $::spare_roles] / 2}] cells"
}

# ------------------------------------------------------------------
# Sites of the lane
# ------------------------------------------------------------------

# The standard-cell band lies under the SRAM row and west of the record
# SRAM. Sixteen groups stand on a grid of 8 columns by 2 rows over it,
# and one at the mouth of each SRAM channel, beside the window fetcher's
# control logic that gathers there.
proc lane_spare_sites {core clock} {
  lassign $core core_lx core_ly core_ux core_uy

  set frames {}
  foreach inst [macros_of $::frame_sram] {
    lassign [$inst getLocation] x y
    lappend frames [list [microns $x] [microns $y] [microns [[$inst getMaster] getWidth]]]
  }
  set frames [lsort -real -index 0 $frames]
  set row_y  [tcl::mathfunc::min {*}[lmap frame $frames {lindex $frame 1}]]
  set record [lindex [macros_of $::record_sram] 0]
  set band_ux [microns [lindex [$record getLocation] 0]]

  set band_w [expr {$band_ux - $core_lx}]
  set band_h [expr {$row_y - $core_ly}]
  set sites {}
  foreach {row fraction} {0 0.25 1 0.6} {
    for {set column 0} {$column < 8} {incr column} {
      set x [expr {$core_lx + ($column + 0.5) * $band_w / 8}]
      set y [expr {$core_ly + $fraction * $band_h}]
      lappend sites [list band[expr {$row * 8 + $column}] $x $y $clock]
    }
  }

  # Channels are the gaps wider than a pair's own between frame SRAMs
  set mouth 0
  foreach west [lrange $frames 0 end-1] east [lrange $frames 1 end] {
    set gap_lx [expr {[lindex $west 0] + [lindex $west 2]}]
    set gap_ux [lindex $east 0]
    if {$gap_ux - $gap_lx > 10.0} {
      lappend sites [list mouth$mouth [expr {($gap_lx + $gap_ux) / 2}] [expr {$row_y - 4.0}] $clock]
      incr mouth
    }
  }
  if {$mouth != 4} {
    error "expected 4 SRAM channels in the lane, found $mouth"
  }
  return $sites
}

# ------------------------------------------------------------------
# Sites of the top
# ------------------------------------------------------------------

# Eight groups on a grid over each strip beside the lanes, three in the
# register block, where interface changes land, and one beside each
# lane clock gate at the channel corners. A group needs 10 um of row
# east of its site, so a narrow strip takes one column of them.
proc top_spare_sites {core lane_master merge_clock fabric_clock} {
  lassign $core core_lx core_ly core_ux core_uy
  set block [ord::get_db_block]

  set lanes_lx $core_ux
  set lanes_ux $core_lx
  foreach inst [macros_of $lane_master] {
    set box [$inst getBBox]
    set lanes_lx [expr {min($lanes_lx, [microns [$box xMin]])}]
    set lanes_ux [expr {max($lanes_ux, [microns [$box xMax]])}]
  }

  set core_h [expr {$core_uy - $core_ly}]
  set sites {}
  foreach {strip lx ux} [list west $core_lx $lanes_lx east $lanes_ux $core_ux] {
    for {set row 0} {$row < $::spare_strip_rows} {incr row} {
      for {set column 0} {$column < $::spare_strip_columns} {incr column} {
        set x [expr {$lx + ($column + 0.5) / $::spare_strip_columns * ($ux - $lx)}]
        set y [expr {$core_ly + ($row + 0.5) / $::spare_strip_rows * $core_h}]
        lappend sites [list $strip[expr {$row * $::spare_strip_columns + $column}] $x $y $merge_clock]
      }
    }
  }

  # Register block: centroids of its cells in three parts from west to east
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match u_regblock.* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend cells [list [microns $x] [microns $y]]
    }
  }
  set cells [lsort -real -index 0 $cells]
  set part [expr {[llength $cells] / 3}]
  if {$part == 0} {
    error "no register block cells found"
  }
  for {set index 0} {$index < 3} {incr index} {
    set members [lrange $cells [expr {$index * $part}] [expr {($index + 1) * $part - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap cell $members {lindex $cell 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap cell $members {lindex $cell 1}]] / [llength $members]}]
    # A group needs 10 um of row east of its site, and west of the lanes
    # only the strip's own rows lie near it. A site closer to the lanes
    # fell back to the rows of two channels 76 um apart.
    set x [expr {min($x, $lanes_lx - 12.0)}]
    # A site whose rows a group sited before it takes moves north past it
    foreach site $sites {
      lassign $site name site_x site_y
      if {[string match regblock* $name] && abs($x - $site_x) < 10.0 && abs($y - $site_y) < 1.08} {
        set y [expr {$site_y + 1.08}]
      }
    }
    lappend sites [list regblock$index $x $y $fabric_clock]
  }

  # Lane clock gates
  for {set index 0} {$index < 6} {incr index} {
    set gate ""
    foreach inst [$block getInsts] {
      if {[string match u_lane_gate$index.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
      }
    }
    if {$gate eq ""} {
      error "no clock gate cell in u_lane_gate$index"
    }
    lassign [$gate getLocation] x y
    lappend sites [list gate$index [expr {[microns $x] + 4.0}] [microns $y] $merge_clock]
  }
  return $sites
}
