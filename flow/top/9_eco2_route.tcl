# ------------------------------------------------------------------
# 9_eco2_route.tcl : route the changed nets with all else held
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set eco_dir [setting ECO_DIR $pnr_dir/top_eco2]
set reports $eco_dir/reports
file mkdir $reports

# A scratch session from the patched DEF. The detailed router moves
# routed neighbours, clock trunks among them, to make way, so every
# net but the changed ones is held here as special wiring, which it
# must route around. Only the changed nets' wiring leaves this session.
read_lef [kit_files lef/*tech*.lef]
foreach vt $cell_vts {
  read_lef [kit_files lef/asap7sc7p5t_28_${vt}_*.lef]
}
foreach macro $macro_masters {
  read_lef [kit_files lef/$macro.lef]
}
read_lef $lane_final/$lane.lef
read_def $eco_dir/9_eco2_patched.def
set block [ord::get_db_block]

set changed {}
set list [open $eco_dir/changed_nets.txt]
while {[gets $list name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "changed net $name not in the patched design"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has its wire"
  }
  dict set changed $name $net
}
close $list

# ------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "top 9_eco2_route: $held nets held as special wiring, [dict size $changed] nets to route"

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

set cells_before [cell_snapshot]
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

# The router's antenna cure and timing repair may add cells, which the
# router's own options for this route (ECO_ROUTER_SETTINGS) bar.
source [setting ECO_ROUTER_SETTINGS ""]
if {![info exists ::eco_route_options]} {
  error "no ECO route options: the router settings must bar new cells"
}
detailed_route {*}$::eco_route_options -output_drc $reports/9_eco2_route.drc.rpt \
  -droute_end_iter 64 -verbose 1

check_result "cells changed by the router" [cells_differ $cells_before [cell_snapshot]] "see the log"
set drc_count [detailed_route -check_only -output_drc $reports/9_eco2_route.drc_check.rpt]
set drc_count [expr {$drc_count eq "" ? 0 : $drc_count}]
check_result "routing violations in the scratch session" $drc_count "see [file tail $reports/9_eco2_route.drc_check.rpt]"
foreach net [dict values $changed] {
  check_result "changed net [$net getName] left unrouted" [expr {[$net getWire] eq "NULL"}] ""
}
end_on_faults

# ------------------------------------------------------------------
# Layers of the changed nets
# ------------------------------------------------------------------

# Every wire segment is also listed, in database units, for the picture
set layers {}
set vias {}
set segments [open $eco_dir/changed_wires.txt w]
foreach net [dict values $changed] {
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      puts $segments "[$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      dict incr vias $name
    } else {
      set layer [[$shape getTechLayer] getName]
      set length [microns [expr {max([$shape getDX], [$shape getDY])}]]
      dict set layers $layer [expr {[dict exists $layers $layer] ? [dict get $layers $layer] + $length : $length}]
    }
  }
}
set report [open $reports/9_eco2.layers.rpt w]
puts $report [format "%-8s %12s" layer "wire um"]
foreach layer [lsort [dict keys $layers]] {
  puts $report [format "%-8s %12.2f" $layer [dict get $layers $layer]]
}
puts $report [format "%-8s %12s" via count]
foreach via [lsort [dict keys $vias]] {
  puts $report [format "%-8s %12d" $via [dict get $vias $via]]
}
close $report
close $segments

write_def $eco_dir/9_eco2_routed.def
puts "top 9_eco2_route: [dict size $changed] nets routed on [join [lsort [dict keys $layers]] {, }], $drc_count routing violations"
