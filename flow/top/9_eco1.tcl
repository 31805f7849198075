# ------------------------------------------------------------------
# 9_eco1.tcl : release 1.1 functional ECO on the routed top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]
if {[info procs clock_root] eq ""} {
  source [file join [file dirname [info script]] .. common scan.tcl]
}

set ::clock_tree_built 1
set eco_name  eco1
set eco_dir   [setting ECO_DIR   $pnr_dir/top_eco1]
set cone_file [setting ECO_CONE  $flow_root/build/eco1/cone.tcl]
set final_dir $eco_dir/final
set reports   $eco_dir/reports
file mkdir $final_dir $reports

load_top_stage 7_eco
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $cone_file

set block [ord::get_db_block]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# As in the timing ECO: the functional mode has the corners' scenes and
# the shift mode one scene a corner, so that one repair sees both.
set scenes {}
set_mode func
foreach corner $repair_corners {
  dict set scenes $corner [list func $corner]
}
set_mode shift
foreach corner $repair_corners {
  set libs [concat [corner_libs [dict get $corner_patterns $corner]] [list [dict get $lane_views $corner]]]
  define_scene shift_$corner -mode shift -liberty $libs
  dict set scenes shift_$corner [list shift $corner]
}
set_mode func

proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach scene [dict keys $::scenes] {
    read_spef -corner $scene $spef
  }
  foreach {mode sdc} $::eco_modes {
    set_mode $mode
    read_checked_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
  foreach scene [dict keys $::scenes] {
    read_spef -corner $scene $spef
  }
}

proc report_modes {label} {
  set worst_setup ""
  set worst_hold ""
  foreach {scene where} $::scenes {
    lassign $where mode corner
    set setup [sta::worst_slack -max -scene $scene]
    set hold  [sta::worst_slack -min -scene $scene]
    puts [format "top 9_eco1: %s, %s %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" \
      $label $mode $corner $setup $hold]
    dict set ::eco_table $label $mode $corner [list $setup $hold]
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  return [list $worst_setup $worst_hold]
}

# ------------------------------------------------------------------
# Timing of the start database
# ------------------------------------------------------------------

set eco_table {}
time_extracted $eco_dir/9_eco1.before.spef
report_modes before

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

# ------------------------------------------------------------------
# Dead drivers of the changed outputs
# ------------------------------------------------------------------

# The outputs were driven from ties through port buffers. Each driver is
# cut from its port, and every cell whose outputs then drive nothing is
# removed, back to the first cell that still has other loads.
set removed {}
set dead {}
foreach port $eco_outputs {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "output $port not found"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend dead [$iterm getInst]
      $iterm disconnect
    }
  }
  touch $net
}
while {[llength $dead] > 0} {
  set inst [lindex $dead 0]
  set dead [lrange $dead 1 end]
  set master [[$inst getMaster] getName]
  set live 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [net_loads $net] > 0} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  if {![regexp {^(TIEHI|TIELO|BUF|HB|INV)} $master]} {
    error "cell [$inst getName] ($master) would be left without loads"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      } else {
        lappend inputs $net
      }
    }
  }
  lappend removed [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[net_loads $net] == 0} {
      foreach iterm [$net getITerms] {
        lappend dead [$iterm getInst]
      }
    } else {
      touch $net
    }
  }
}
foreach entry $removed {
  puts "top 9_eco1: removed [lindex $entry 0] ([lindex $entry 1]), left without loads"
}

# ------------------------------------------------------------------
# Nets of the cones
# ------------------------------------------------------------------

# An input port's net is followed through its port buffer, so that the new
# loads join the buffered net as the old ones did.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  while {1} {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $sinks] != 1} {
      break
    }
    set buffer [[lindex $sinks 0] getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      break
    }
    set out [$buffer findITerm Y]
    if {[$out getNet] eq "NULL"} {
      break
    }
    set net [$out getNet]
  }
  return $net
}

set new_registers [lmap entry $eco_registers {lindex $entry 0}]
set net_map {}
foreach port $eco_outputs {
  dict set net_map $port [[$block findBTerm $port] getNet]
}
foreach {net source} $eco_boundary {
  lassign $source kind name pin
  if {$kind eq "port"} {
    dict set net_map $net [port_net $name]
  } elseif {$kind eq "register" && $name in $new_registers} {
    continue
  } elseif {$kind eq "register"} {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      error "register $name not found in the start database"
    }
    dict set net_map $net [[$inst findITerm $pin] getNet]
  } else {
    error "boundary $net of unknown kind $kind"
  }
}

proc eco_net {name} {
  if {[dict exists $::net_map $name]} {
    return [dict get $::net_map $name]
  }
  set db_name "$::eco_name[string trimright $name _]"
  if {[$::block findNet $db_name] ne "NULL"} {
    error "net $db_name exists already"
  }
  set net [odb::dbNet_create $::block $db_name]
  dict set ::net_map $name $net
  return $net
}

# ------------------------------------------------------------------
# Places
# ------------------------------------------------------------------

# The flops go beside the output pins on the north edge, the decode
# between them and the buffered address nets.
proc centroid {points} {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $points]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

set pin_points {}
foreach port $eco_outputs {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lappend pin_points [list [$box xCenter] [$box yCenter]]
}
set register_place [centroid $pin_points]
set core [$block getCoreArea]
set register_place [list [lindex $register_place 0] [expr {min([lindex $register_place 1], [$core yMax] - [dbu 2.0])}]]

set source_points [list $register_place]
dict for {name net} $net_map {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend source_points [inst_center [$iterm getInst]]
    }
  }
}
set logic_place [centroid $source_points]

# ------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------

set created {}
proc create_cell {name master place} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "cell $master not found"
  }
  if {[find_inst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  lassign $place x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::created $inst
  return $inst
}

# Registers keep their names, for the equivalence check, and become the
# scan flop of the same drive, as the swap after the floorplan made them.
foreach entry $eco_registers {
  lassign $entry name master pins
  set scan_master [regsub {^DFFHQN(x\d+)_} $master {SDFH\1_}]
  set inst [create_cell $name $scan_master $register_place]
  foreach {pin net} $pins {
    if {$pin ne "CLK"} {
      [$inst findITerm $pin] connect [eco_net $net]
    }
  }
}
foreach entry $eco_logic {
  lassign $entry name master pins
  set inst [create_cell "$eco_name[string trimright $name _]" $master $logic_place]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
}
foreach net [dict values $net_map] {
  touch $net
}

# ------------------------------------------------------------------
# Clock and scan
# ------------------------------------------------------------------

# The new flops hang on the clock leaf of the nearest fabric flop, and
# join scan chain 55 right behind it, with its scan enable.
set nearest ""
set nearest_distance ""
lassign $register_place rx ry
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $new_registers} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [clock_root $clock] ne "fabric_clk"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $rx) + abs($y - $ry)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  error "no flop on the fabric clock"
}
set leaf        [[$nearest findITerm CLK] getNet]
set scan_enable [[$nearest findITerm SE] getNet]
puts "top 9_eco1: clock leaf [$leaf getName] and chain position after [$nearest getName]"

# The scan path from the chosen flop runs through buffers and inverters
# to the next flop's SI, or to the chain's output port.
set scan_sink ""
set frontier [list [[$nearest findITerm QN] getNet]]
while {[llength $frontier] > 0 && $scan_sink eq ""} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set scan_sink [list bterm $bterm $net]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || $inst in $created} {
      continue
    }
    if {$pin eq "SI"} {
      set scan_sink [list iterm $iterm $net]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}
if {$scan_sink eq ""} {
  error "no scan path found behind [$nearest getName]"
}
lassign $scan_sink sink_kind sink sink_net
set previous $sink_net
foreach name $new_registers {
  set inst [find_inst $name]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$sink disconnect
$sink connect $previous
foreach net [list $leaf $scan_enable $sink_net $previous] {
  touch $net
}
puts "top 9_eco1: [llength $new_registers] flops joined the chain ahead of [expr {$sink_kind eq "bterm" ? [$sink getName] : [[$sink getInst] getName]}]"

# ------------------------------------------------------------------
# Legalization of the new cells only
# ------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $created && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $created {
  puts "top 9_eco1: placed [$inst getName] ([[$inst getMaster] getName]) at [lmap v [$inst getLocation] {format %.3f [expr {$v / 1000.0}]}]"
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
connect_supplies

# ------------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------------

proc route_touched {} {
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/9_eco1.drc.rpt -droute_end_iter 64 -verbose 1
}
route_touched
set rerouted [dict keys $touched]

# ------------------------------------------------------------------
# Repair on extracted wires, both modes
# ------------------------------------------------------------------

time_extracted $eco_dir/9_eco1.inserted.spef
lassign [report_modes inserted] setup_inserted hold_inserted
set repair_buffers {}
if {$hold_inserted < $eco_hold_margin || $setup_inserted < $eco_setup_margin} {
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
  }
  set touched {}
  global_route -start_incremental
  if {$setup_inserted < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence buffer -skip_size_down
  }
  set hold_options [expr {[info exists ::eco_hold_options] ? $::eco_hold_options : {}}]
  repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down {*}$hold_options

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name]} {
      lappend repair_buffers $inst
    } elseif {[dict get $existing $name] ne [[$inst getMaster] getName]} {
      error "repair resized $name, which the ECO may not change"
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $repair_buffers {
    lappend created $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  connect_supplies
  route_touched
  set rerouted [lsort -unique [concat $rerouted [dict keys $touched]]]
}
puts "top 9_eco1: [llength $repair_buffers] repair buffers added"

filler_placement $filler_masters
connect_supplies

# ------------------------------------------------------------------
# Start cells kept in place
# ------------------------------------------------------------------

# Filler cells give way to the new cells and are not counted here.
set moved 0
set resized 0
set fill_changed 0
dict for {name entry} $start {
  set inst [$block findInst $name]
  lassign $entry master location orient
  if {$master in $filler_masters} {
    if {$inst eq "NULL" || $master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      incr fill_changed
    }
    continue
  }
  if {$inst eq "NULL"} {
    continue
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    puts "top 9_eco1: start cell $name moved"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts "top 9_eco1: start cell $name resized from $master to [[$inst getMaster] getName]"
  }
}
check_result "start cells moved" $moved "the ECO may move no start cell"
check_result "start cells resized" $resized "the ECO may resize no start cell"

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_cell_placement
set antenna_faults [check_antennas -report_file $reports/9_eco1.antenna.rpt]
check_result "antenna violations" $antenna_faults "see [file tail $reports/9_eco1.antenna.rpt]"
set drc_count [detailed_route -check_only -output_drc $reports/9_eco1.drc_check.rpt]
set drc_count [expr {$drc_count eq "" ? 0 : $drc_count}]
check_result "routing violations" $drc_count "see [file tail $reports/9_eco1.drc_check.rpt]"
puts "top 9_eco1: $drc_count routing violations, $antenna_faults antenna violations"
check_top_stage
end_on_faults

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

write_db  $eco_dir/9_eco1.odb
write_def $eco_dir/9_eco1.def
write_verilog -remove_cells [list {*}$filler_masters $tap_master] $final_dir/$design.v

# ------------------------------------------------------------------
# Timing after
# ------------------------------------------------------------------

time_extracted $final_dir/$design.spef
lassign [report_modes after] setup_after hold_after
report_checks -path_delay min -scene fast -group_path_count 10 -digits 1 -format end \
  > $reports/9_eco1.hold.rpt
report_checks -path_delay max -scene slow -group_path_count 10 -digits 1 -format end \
  > $reports/9_eco1.setup.rpt
foreach port $eco_outputs {
  report_checks -to [get_ports $port] -scene slow -digits 1 >> $reports/9_eco1.ports.rpt
  report_checks -to [get_ports $port] -path_delay min -scene fast -digits 1 >> $reports/9_eco1.ports.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/9_eco1.electrical.rpt

set report [open $reports/9_eco1.rpt w]
puts $report [format "%-9s %-5s %-6s %12s %12s" when mode corner "setup (ps)" "hold (ps)"]
foreach label {before inserted after} {
  dict for {mode corners} [dict get $eco_table $label] {
    dict for {corner slacks} $corners {
      puts $report [format "%-9s %-5s %-6s %12.1f %12.1f" $label $mode $corner {*}$slacks]
    }
  }
}
puts $report ""
foreach entry $removed {
  puts $report "removed  [lindex $entry 0] [lindex $entry 1]"
}
foreach inst $created {
  puts $report [format "added    %-40s %-24s %s" [$inst getName] [[$inst getMaster] getName] \
    [lmap v [$inst getLocation] {format %.3f [expr {$v / 1000.0}]}]]
}
puts $report "cells added [llength $created], cells removed [llength $removed], start cells moved $moved, resized $resized"
puts $report "filler cells removed or changed $fill_changed"
puts $report "nets routed again [llength $rerouted]: [lsort $rerouted]"
puts $report "routing violations $drc_count, antenna violations $antenna_faults"
close $report
puts "top 9_eco1: [llength $created] cells added, [llength $removed] removed, $moved moved, [llength $rerouted] nets routed again"

check_result "hold misses after the ECO" [expr {$hold_after < 0}] [format "%.1f ps" $hold_after]
check_result "setup misses after the ECO" [expr {$setup_after < 0}] [format "%.1f ps" $setup_after]
end_on_faults
