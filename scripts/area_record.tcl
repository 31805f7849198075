# ------------------------------------------------------------------
# area_record.tcl : regions, routing use, pins and spares of a top
# ------------------------------------------------------------------

proc fail {text} {
  puts "area record: FAIL $text"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set database [required AREA_DB]
set out      [required AREA_OUT]
set route    [expr {[info exists ::env(AREA_ROUTE)] ? $::env(AREA_ROUTE) : "global"}]
set site_log [expr {[info exists ::env(AREA_SPARE_LOG)] ? $::env(AREA_SPARE_LOG) : ""}]

if {![file exists $database]} {
  fail "database $database not found"
}
if {$route ni {global none}} {
  fail "unknown AREA_ROUTE '$route', expected global or none"
}
if {$site_log ne "" && ![file exists $site_log]} {
  fail "spare site log $site_log not found"
}

source [file join [file dirname [info script]] .. flow common settings.tcl]
source [file join [file dirname [info script]] .. flow top config.tcl]

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

# The constraints are read so that the router finds the clock nets and
# gives them their own layers, as the route stage does.
if {[catch {
  read_kit
  set view [dict get $lane_views slow]
  if {![file exists $view]} {
    error "lane timing view $view not found"
  }
  read_liberty $view
  read_db $database
} message]} {
  fail $message
}
set lanes [macros_of $lane]
if {[llength $lanes] == 0} {
  fail "no instance of $lane in $database"
}
if {[catch {read_constraints $sdc_func} message]} {
  fail $message
}
if {$::check_faults > 0} {
  fail "the constraints did not load cleanly"
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_box  [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_lx core_ly core_ux core_uy

# ------------------------------------------------------------------
# Lane rows and columns
# ------------------------------------------------------------------

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Lanes that share a lower left x form a column, and those that share a
# lower y a row. Rows are numbered from the north, as the floorplan does.
set column_of {}
set row_of {}
foreach inst $lanes {
  lassign [box_of $inst] lx ly ux uy
  dict lappend column_of [format %.3f $lx] $inst
  dict lappend row_of [format %.3f $ly] $inst
}
set columns {}
foreach key [lsort -real [dict keys $column_of]] {
  set lx 1e9
  set ux -1e9
  foreach inst [dict get $column_of $key] {
    lassign [box_of $inst] x0 y0 x1 y1
    set lx [expr {min($lx, $x0)}]
    set ux [expr {max($ux, $x1)}]
  }
  lappend columns [list $lx $ux]
}
set rows {}
foreach key [lsort -real -decreasing [dict keys $row_of]] {
  set ly 1e9
  set uy -1e9
  set orients {}
  foreach inst [dict get $row_of $key] {
    lassign [box_of $inst] x0 y0 x1 y1
    set ly [expr {min($ly, $y0)}]
    set uy [expr {max($uy, $y1)}]
    lappend orients [$inst getOrient]
  }
  lappend rows [list $ly $uy [lsort -unique $orients] [lsort [lmap inst [dict get $row_of $key] {$inst getName}]]]
}
set lanes_lx [lindex $columns 0 0]
set lanes_ux [lindex $columns end 1]

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

# Each region is a list of rectangles in um. The strips and the channels
# between columns run the core height, the row channels and margins span
# the lane columns only, so that the regions and lanes tile the core.
set regions {}
proc add_region {name rectangles} {
  set kept {}
  foreach rectangle $rectangles {
    lassign $rectangle lx ly ux uy
    if {$ux - $lx > 1e-6 && $uy - $ly > 1e-6} {
      lappend kept $rectangle
    }
  }
  dict set ::regions $name $kept
}

proc across_columns {ly uy} {
  return [lmap column $::columns {list [lindex $column 0] $ly [lindex $column 1] $uy}]
}

add_region "west strip" [list [list $core_lx $core_ly $lanes_lx $core_uy]]
for {set index 1} {$index < [llength $columns]} {incr index} {
  set west [lindex $columns [expr {$index - 1}] 1]
  set east [lindex $columns $index 0]
  add_region "middle channel [expr {$index - 1}]/$index" [list [list $west $core_ly $east $core_uy]]
}
add_region "east strip" [list [list $lanes_ux $core_ly $core_ux $core_uy]]
add_region "north margin" [across_columns [lindex $rows 0 1] $core_uy]
for {set index 1} {$index < [llength $rows]} {incr index} {
  set north [lindex $rows [expr {$index - 1}] 0]
  set south [lindex $rows $index 1]
  add_region "row channel [expr {$index - 1}]/$index" [across_columns $south $north]
}
add_region "south margin" [across_columns $core_ly [lindex $rows end 0]]
set lane_rectangles {}
foreach inst $lanes {
  lappend lane_rectangles [box_of $inst]
}
add_region "lanes" $lane_rectangles

proc region_area {name} {
  set area 0.0
  foreach rectangle [dict get $::regions $name] {
    lassign $rectangle lx ly ux uy
    set area [expr {$area + ($ux - $lx) * ($uy - $ly)}]
  }
  return $area
}

proc region_height {name} {
  set rectangles [dict get $::regions $name]
  if {[llength $rectangles] == 0} {
    return 0.0
  }
  lassign [lindex $rectangles 0] lx ly ux uy
  return [expr {$uy - $ly}]
}

proc region_width {name} {
  set width 0.0
  foreach rectangle [dict get $::regions $name] {
    lassign $rectangle lx ly ux uy
    set width [expr {$width + $ux - $lx}]
  }
  return $width
}

proc overlap {rectangle lx ly ux uy} {
  lassign $rectangle rlx rly rux ruy
  set dx [expr {min($rux, $ux) - max($rlx, $lx)}]
  set dy [expr {min($ruy, $uy) - max($rly, $ly)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

proc region_at {x y} {
  dict for {name rectangles} $::regions {
    foreach rectangle $rectangles {
      lassign $rectangle lx ly ux uy
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        return $name
      }
    }
  }
  return "outside core"
}

# ------------------------------------------------------------------
# Cells and rows
# ------------------------------------------------------------------

set cell_area {}
set tap_area {}
set cell_count {}
set row_area {}
dict for {name rectangles} $regions {
  dict set cell_area $name 0.0
  dict set tap_area $name 0.0
  dict set cell_count $name 0
  dict set row_area $name 0.0
}
dict set cell_area "outside core" 0.0
dict set tap_area "outside core" 0.0
dict set cell_count "outside core" 0

set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  lassign [box_of $inst] lx ly ux uy
  set name [region_at [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
  dict set cell_area $name [expr {[dict get $cell_area $name] + ($ux - $lx) * ($uy - $ly)}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set tap_area $name [expr {[dict get $tap_area $name] + ($ux - $lx) * ($uy - $ly)}]
  }
  dict incr cell_count $name
}
if {[dict get $cell_count "outside core"] > 0} {
  fail "[dict get $cell_count "outside core"] cells lie outside the core"
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  dict for {name rectangles} $regions {
    foreach rectangle $rectangles {
      dict set row_area $name [expr {[dict get $row_area $name] + [overlap $rectangle {*}$row_box]}]
    }
  }
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Demand comes from the router's own segments, counted as gcell edges
# crossed on each layer and given to the gcell at the west or south end
# of the edge. The router's gcell grid gives capacity and usage, where
# usage holds blockages and derating as well as wires, so the free
# tracks plus the demand make the derated capacity of a region.
set layer_names {}
set layer_figures {}
set router_totals {}
if {$route eq "global"} {
  set_routing_layers -signal $routing_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # Congestion is allowed, so that a crowded outline is measured rather
  # than refused. The overflow that it leaves is reported by region.
  if {[catch {
    with_output_to_variable route_log {
      global_route -congestion_iterations 100 -allow_congestion -verbose
    }
  } message]} {
    fail "global route: $message"
  }
  puts -nonewline $route_log
  set routing [file rootname $out].segments
  write_global_route_segments $routing

  # Router's own totals, for a check of the segment count
  set in_report 0
  foreach line [split $route_log \n] {
    if {[string match "*Final congestion report*" $line]} {
      set in_report 1
      continue
    }
    if {$in_report && [regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> over_h over_v over_total]} {
      set router_overflow $over_total
    }
    if {!$in_report || ![regexp {^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource router_demand usage over_h over_v over_layer]} {
      continue
    }
    dict set router_totals $layer [list $resource $router_demand $over_layer]
  }
  if {[dict size $router_totals] == 0} {
    fail "no per-layer line found in the router's final congestion report"
  }
  if {![info exists router_overflow]} {
    fail "no total line found in the router's final congestion report"
  }

  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    fail "the router left no gcell grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  lappend grid_x [$die xMax]
  lappend grid_y [$die yMax]

  lassign [split $routing_layers -] low high
  set low  [[$tech findLayer $low] getRoutingLevel]
  set high [[$tech findLayer $high] getRoutingLevel]
  for {set level $low} {$level <= $high} {incr level} {
    set layer [$tech findRoutingLayer $level]
    lappend layer_names [$layer getName]
    dict set directions [$layer getName] [string index [$layer getDirection] 0]
  }

  set channel [open $routing]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*$|^[()]$} $line]} {
      continue
    }
    if {[regexp {^(\d+) (\d+) (\w+) (\d+) (\d+) (\w+)$} $line -> x0 y0 layer0 x1 y1 layer1]} {
      if {$layer0 ne $layer1 || ($x0 == $x1 && $y0 == $y1)} {
        continue
      }
      set i0 [lsearch -sorted -integer -bisect $grid_x [expr {min($x0, $x1)}]]
      set i1 [lsearch -sorted -integer -bisect $grid_x [expr {max($x0, $x1)}]]
      set j0 [lsearch -sorted -integer -bisect $grid_y [expr {min($y0, $y1)}]]
      set j1 [lsearch -sorted -integer -bisect $grid_y [expr {max($y0, $y1)}]]
      if {$y0 == $y1} {
        for {set i $i0} {$i < $i1} {incr i} {
          incr wire_demand($layer0,$i,$j0)
        }
      } else {
        for {set j $j0} {$j < $j1} {incr j} {
          incr wire_demand($layer0,$i0,$j)
        }
      }
      continue
    }
    if {[regexp {^\S+$} $line]} {
      continue
    }
    close $channel
    fail "unparsed line in $routing: $line"
  }
  close $channel

  foreach name $layer_names {
    set total 0
    foreach key [array names wire_demand $name,*] {
      incr total $wire_demand($key)
    }
    if {![dict exists $router_totals $name]} {
      fail "the router's report has no line for $name"
    }
    dict set segment_totals $name $total
  }

  # Gcells are weighed by the share of their area in each rectangle
  dict for {name rectangles} $regions {
    foreach layer_name $layer_names {
      set layer [$tech findLayer $layer_name]
      set used 0.0
      set free 0.0
      set over 0.0
      foreach rectangle $rectangles {
        lassign $rectangle lx ly ux uy
        set i0 [lsearch -sorted -integer -bisect $grid_x [dbu $lx]]
        set i1 [lsearch -sorted -integer -bisect $grid_x [expr {[dbu $ux] - 1}]]
        set j0 [lsearch -sorted -integer -bisect $grid_y [dbu $ly]]
        set j1 [lsearch -sorted -integer -bisect $grid_y [expr {[dbu $uy] - 1}]]
        for {set i $i0} {$i <= $i1} {incr i} {
          set gx0 [microns [lindex $grid_x $i]]
          set gx1 [microns [lindex $grid_x [expr {$i + 1}]]]
          for {set j $j0} {$j <= $j1} {incr j} {
            set gy0 [microns [lindex $grid_y $j]]
            set gy1 [microns [lindex $grid_y [expr {$j + 1}]]]
            set share [expr {[overlap $rectangle $gx0 $gy0 $gx1 $gy1] / (($gx1 - $gx0) * ($gy1 - $gy0))}]
            if {$share <= 0} {
              continue
            }
            set capacity [$grid getCapacity $layer $i $j]
            set usage    [$grid getUsage $layer $i $j]
            set wires [expr {[info exists wire_demand($layer_name,$i,$j)] ? $wire_demand($layer_name,$i,$j) : 0}]
            set used [expr {$used + $share * $wires}]
            set free [expr {$free + $share * max(0.0, $capacity - $usage)}]
            set over [expr {$over + $share * max(0.0, $usage - $capacity)}]
          }
        }
      }
      dict set layer_figures $name $layer_name [list $used [expr {$used + $free}] $over]
    }
  }
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set port_groups {
  s_axis       {s_axis_*}
  m_axis       {m_axis_*}
  ahb,irq      {ahb_* irq}
  merge        {merge_clk merge_rst_n}
  fabric       {fabric_clk fabric_rst_n}
  scan         {scan_*}
}
set edges {west east north south}
set pin_counts {}
set pin_spans {}
set other_ports {}
lassign $die_box die_lx die_ly die_ux die_uy
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set group other
  foreach {label patterns} $port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $label
      }
    }
    if {$group ne "other"} {
      break
    }
  }
  if {$group eq "other"} {
    lappend other_ports $name
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin shape"
  }
  set box [[lindex $pins 0] getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] lx ly ux uy
  if {$lx <= $die_lx} {
    set edge west
    set along $ly
  } elseif {$ux >= $die_ux} {
    set edge east
    set along $ly
  } elseif {$uy >= $die_uy} {
    set edge north
    set along $lx
  } elseif {$ly <= $die_ly} {
    set edge south
    set along $lx
  } else {
    fail "port $name at ($lx, $ly) is on no die edge"
  }
  dict incr pin_counts "$edge,$group"
  if {[dict exists $pin_spans "$edge,$group"]} {
    lassign [dict get $pin_spans "$edge,$group"] first last
    dict set pin_spans "$edge,$group" [list [expr {min($first, $along)}] [expr {max($last, $along)}]]
  } else {
    dict set pin_spans "$edge,$group" [list $along $along]
  }
}

# ------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------

# Sites come from the lines "spare group NAME at X Y" of the placement
# log where one is given, or else from the group's first cell.
set sites {}
if {$site_log ne ""} {
  set channel [open $site_log]
  while {[gets $channel line] >= 0} {
    if {[regexp {^spare group (spare_\S+)\s+at\s+([-\d.]+)\s+([-\d.]+)} $line -> name x y]} {
      dict set sites $name [list $x $y]
    }
  }
  close $channel
  if {[dict size $sites] == 0} {
    fail "no spare group site found in $site_log"
  }
}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.+)_([^_]+)$} [$inst getName] -> group role]} {
    dict lappend groups $group $inst
  }
}
set spare_lines {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set lx 1e9
  set ly 1e9
  set ux -1e9
  set uy -1e9
  foreach inst [dict get $groups $group] {
    lassign [box_of $inst] x0 y0 x1 y1
    set lx [expr {min($lx, $x0)}]
    set ly [expr {min($ly, $y0)}]
    set ux [expr {max($ux, $x1)}]
    set uy [expr {max($uy, $y1)}]
  }
  if {$site_log ne ""} {
    if {![dict exists $sites $group]} {
      fail "spare group $group has no site in $site_log"
    }
    lassign [dict get $sites $group] site_x site_y
  } else {
    lassign [box_of [lindex [dict get $groups $group] 0]] site_x site_y
  }
  set home [region_at [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
  set corners [lsort -unique [list [region_at $lx $ly] [region_at [expr {$ux - 1e-3}] [expr {$uy - 1e-3}]]]]
  set spread [expr {[llength $corners] > 1 ? "split: [join $corners {, }]" : "whole"}]
  lappend spare_lines [format "%-16s %4d %8.2f %8.2f   %8.2f %8.2f %8.2f %8.2f  %-18s %s" \
    [string range $group 6 end] [llength [dict get $groups $group]] $site_x $site_y $lx $ly $ux $uy $home $spread]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

file mkdir [file dirname $out]
set report [open $out w]
puts $report "Database   $database"
puts $report [format "Die        %.3f x %.3f um, %.0f um2" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] \
  [expr {($die_ux - $die_lx) * ($die_uy - $die_ly)}]]
puts $report [format "Core       %.3f %.3f %.3f %.3f um" {*}$core_box]
puts $report "Unplaced   $unplaced cells, left out of the regions"
puts $report ""

puts $report "Lanes"
puts $report [format "%-10s %-6s %9s %9s %9s %9s  %s" lane orient lx ly ux uy "pins face"]
foreach inst $lanes {
  set orient [$inst getOrient]
  set faces {R0 south MX north R180 north MY south}
  if {![dict exists $faces $orient]} {
    fail "lane [$inst getName] stands in orientation $orient, whose pin edge is not known"
  }
  set face [dict get $faces $orient]
  puts $report [format "%-10s %-6s %9.3f %9.3f %9.3f %9.3f  %s" [$inst getName] $orient {*}[box_of $inst] $face]
}
puts $report ""
puts $report "Rows, from the north"
foreach row $rows {
  lassign $row ly uy orients names
  puts $report [format "row %d   %9.3f to %9.3f   %-6s %s" [lsearch -exact $rows $row] $ly $uy [join $orients ,] [join $names " "]]
}
puts $report ""

puts $report "Regions (cells by their centre, taps included, density = cell area / row area)"
puts $report [format "%-18s %8s %8s %10s %10s %6s %10s %8s %8s" region width height area "row area" cells "cell area" taps density]
dict for {name rectangles} $regions {
  set rows_in [dict get $row_area $name]
  set density [expr {$rows_in > 0 ? [format "%7.1f%%" [expr {100.0 * [dict get $cell_area $name] / $rows_in}]] : "no rows"}]
  puts $report [format "%-18s %8.3f %8.3f %10.1f %10.1f %6d %10.1f %8.1f %8s" $name [region_width $name] [region_height $name] \
    [region_area $name] $rows_in [dict get $cell_count $name] [dict get $cell_area $name] [dict get $tap_area $name] $density]
}
puts $report ""

if {$route eq "global"} {
  puts $report "Global route by layer (the router's own totals, and its segments counted as gcell edges)"
  puts $report [format "%-6s %3s %10s %10s %10s %8s %8s" layer dir "router dem" "segments" resource usage overflow]
  foreach name $layer_names {
    lassign [dict get $router_totals $name] resource demand over_layer
    puts $report [format "%-6s %3s %10d %10d %10d %7.2f%% %8d" $name [dict get $directions $name] $demand \
      [dict get $segment_totals $name] $resource [expr {100.0 * $demand / max(1, $resource)}] $over_layer]
  }
  puts $report "Router's total overflow: $router_overflow tracks"
  puts $report ""
  puts $report "Global route by region (demand from the segments, capacity = demand + free tracks of the"
  puts $report "router's gcell grid, use = demand / capacity, overflow in tracks from the same grid)"
  set header [format "%-18s" region]
  foreach name $layer_names {
    append header [format " %15s" "$name [dict get $directions $name]"]
  }
  append header [format " %15s %15s %8s" "H" "V" overflow]
  puts $report $header
  dict for {region rectangles} $regions {
    set line [format "%-18s" $region]
    set sums {H {0.0 0.0} V {0.0 0.0}}
    set overflow 0.0
    foreach name $layer_names {
      lassign [dict get $layer_figures $region $name] used capacity over
      set use [expr {$capacity > 0 ? [format "%5.1f%%" [expr {100.0 * $used / $capacity}]] : "  n/a"}]
      append line [format " %8.0f %6s" $used $use]
      set direction [dict get $directions $name]
      lassign [dict get $sums $direction] sum_used sum_capacity
      dict set sums $direction [list [expr {$sum_used + $used}] [expr {$sum_capacity + $capacity}]]
      set overflow [expr {$overflow + $over}]
    }
    foreach direction {H V} {
      lassign [dict get $sums $direction] sum_used sum_capacity
      set use [expr {$sum_capacity > 0 ? [format "%5.1f%%" [expr {100.0 * $sum_used / $sum_capacity}]] : "  n/a"}]
      append line [format " %8.0f %6s" $sum_used $use]
    }
    append line [format " %8.1f" $overflow]
    puts $report $line
  }
  puts $report ""
} else {
  puts $report "Global route: not run (AREA_ROUTE=none), so no routing use is given"
  puts $report ""
}

puts $report "Pins by edge and port group (position along the edge in um)"
puts $report [format "%-6s %-8s %6s %9s %9s" edge group pins from to]
foreach edge $edges {
  foreach group [concat [dict keys $port_groups] other] {
    if {[dict exists $pin_counts "$edge,$group"]} {
      lassign [dict get $pin_spans "$edge,$group"] first last
      puts $report [format "%-6s %-8s %6d %9.3f %9.3f" $edge $group [dict get $pin_counts "$edge,$group"] $first $last]
    }
  }
}
if {[llength $other_ports] > 0} {
  puts $report "Ports in no group: [join [lsort $other_ports] { }]"
}
puts $report ""

puts $report "Spare groups ([dict size $groups]; site from [expr {$site_log ne "" ? [file tail $site_log] : "the first cell"}])"
puts $report [format "%-16s %4s %8s %8s   %8s %8s %8s %8s  %-18s %s" group cells "site x" "site y" lx ly ux uy region spread]
foreach line $spare_lines {
  puts $report $line
}
close $report

puts "area record: wrote $out, [dict size $regions] regions, [llength $lanes] lanes, [dict size $groups] spare groups"
