# ------------------------------------------------------------------
# 7_eco.tcl : timing ECO on the routed top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]

set ::clock_tree_built 1
set final_dir $pnr_dir/$level/final
set reports   $pnr_dir/$level/reports
file mkdir $final_dir $reports

load_top_stage 6_final
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# The functional mode takes over the scenes of the corners, and each test
# mode (shift, capture) gets a scene of its own for each corner, so that
# one repair sees every mode.
set scenes {}
set_mode func
foreach corner $repair_corners {
  dict set scenes $corner [list func $corner]
}
foreach {mode sdc} $eco_modes {
  if {$mode eq "func"} {
    continue
  }
  set_mode $mode
  foreach corner $repair_corners {
    set libs [concat [corner_libs [dict get $corner_patterns $corner]] [list [dict get $lane_views $corner]]]
    define_scene ${mode}_$corner -mode $mode -liberty $libs
    dict set scenes ${mode}_$corner [list $mode $corner]
  }
}
set_mode func

# The constraints are read once the clock nets carry their extracted
# load, so that port budgets count from the mean arrival as sign-off
# finds it, and the parasitics are read again after them.
proc time_extracted {spef} {
  extract_routed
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
  set worst_hold ""
  set worst_setup ""
  foreach {scene where} $::scenes {
    lassign $where mode corner
    set setup [sta::worst_slack -max -scene $scene]
    set hold  [sta::worst_slack -min -scene $scene]
    puts [format "top 7_eco: %s, %s %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" \
      $label $mode $corner $setup $hold]
    dict set ::eco_table $label $mode $corner [list $setup $hold]
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
    }
  }
  return [list $worst_setup $worst_hold]
}

# ------------------------------------------------------------------
# Timing before
# ------------------------------------------------------------------

# The database was read from disk, so extraction leaves its wires as
# they are.
set eco_table {}
time_extracted $pnr_dir/$level/7_eco.before.spef
lassign [report_modes before] setup_before hold_before
report_checks -path_delay min -scene fast -group_path_count 10 -digits 1 -format end \
  > $reports/7_eco.hold_before.rpt

# Threshold voltage steps of one input stream pin's hold buffers
proc trim_port_path {path direction} {
  set start [get_property $path startpoint]
  if {![get_property $start is_port] || ![string match s_axis_t* [get_full_name $start]]} {
    return
  }
  set pin [get_property $path endpoint]
  set cells {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$point_pin instance]]
    if {[string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  set ladder [expr {$direction eq "faster" ? {R L SL} : {SL L R}}]
  if {$direction eq "faster"} {
    set cells [lreverse $cells]
  }
  foreach inst $cells {
    foreach step {1 2} {
      if {$direction eq "faster" && [get_property $pin slack_max] >= $::eco_setup_margin ||
          $direction eq "slower" && [get_property $pin slack_min] >= $::eco_port_hold_floor} {
        break
      }
      set master [[$inst getMaster] getName]
      regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt
      set next [lindex $ladder [expr {[lsearch $ladder $vt] + 1}]]
      if {$next eq ""} {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $stem$next]
      if {$direction eq "faster" && [get_property $pin slack_min] < $::eco_port_hold_floor ||
          $direction eq "slower" && [get_property $pin slack_max] < $::eco_port_setup_floor} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
    }
  }

  # A pin still under its setup floor with hold to spare loses the hold
  # buffer nearest its flop. Both nets of the buffer are routed again.
  if {$direction eq "faster" && [get_property $pin slack_max] < $::eco_port_setup_floor &&
      [get_property $pin slack_min] >= $::eco_port_hold_floor + $::eco_port_removal_hold} {
    foreach inst $cells {
      if {[string match hold* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend ::eco_rewired [[$iterm getNet] getName]
          }
        }
        set name [$inst getName]
        remove_buffers $name
        puts [format "top 7_eco: %s, hold buffer %s removed" [get_full_name $pin] $name]
        break
      }
    }
  }
  puts [format "top 7_eco: %s, setup slack %.1f ps, hold slack %.1f ps after its hold buffers went %s" \
    [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min] $direction]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set block        [ord::get_db_block]
set eco_rewired  {}
set buffers      0
set resized      0
set moved        0
set rerouted     0
set repaired     [expr {$hold_before < $eco_hold_margin || $setup_before < $eco_setup_margin}]

if {$repaired} {
  remove_fillers

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Setup first, on the extracted wires of every mode, then hold, which
  # may take back what the setup repair left too short.
  global_route -start_incremental
  if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
  }
  # Options of the router's own for this repair come from its settings.
  # The hold repair keeps the setup margin, since the input stream's
  # capture flops have both their setup and their hold within 25 ps, and
  # a hold fix on their shared input net took setup below zero.
  set hold_options [expr {[info exists ::eco_hold_options] ? $::eco_hold_options : {}}]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$hold_options

  # The hold repair pads a net for all its loads, and leaves an endpoint
  # short where that would take another load's setup under the margin, as
  # on the s_axis_tvalid net into s_axis_tready and capture_valid in
  # release 3.0. Each endpoint still under the hold margin whose own setup
  # has room for one more buffer gets that buffer at its data pin alone.
  set index 0
  foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin   [get_property $path endpoint]
    set setup [get_property $pin slack_max]
    if {[get_property $pin is_port] || $setup < $eco_setup_margin + $eco_pin_buffer_delay} {
      continue
    }
    puts [format "top 7_eco: buffer at %s, hold slack %.1f ps, setup slack %.1f ps" \
      [get_full_name $pin] [get_property $path slack] $setup]
    insert_buffer -load_pins [list $pin] -buffer_cell $eco_pin_buffer \
      -buffer_name eco_hold_pin_$index -net_name eco_hold_pin_$index
    incr index
  }

  # The input stream's pin paths have a window of a few ps. A pin under
  # the setup margin takes its hold buffers one threshold voltage faster,
  # one cell and one step at a time (RVT, LVT, SLVT), from the flop back,
  # while it keeps eco_port_hold_floor of hold. A pin under that floor
  # takes them one step slower, from the port on, while it keeps
  # eco_port_setup_floor of setup. A swap keeps the cell's footprint and
  # pins.
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    trim_port_path $path faster
  }
  foreach path [find_timing_paths -path_delay min -slack_max $eco_port_hold_floor -group_path_count 1000 -endpoint_path_count 1] {
    trim_port_path $path slower
  }

  # A pin still under either floor gets its hold from SLVT buffers, whose
  # SS delay is about 2.1 times their FF delay against 2.5 for RVT, so
  # that the same hold leaves more setup. Its hold buffers all go to SLVT,
  # SLVT buffers are added at its flop while hold is short and setup has
  # room for one, and it is then trimmed slower for hold as above.
  set port_pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $eco_port_hold_floor -group_path_count 1000 -endpoint_path_count 1] {
    dict set port_pins [get_full_name [get_property $path endpoint]] min
  }
  foreach path [find_timing_paths -path_delay max -slack_max $eco_port_setup_floor -group_path_count 1000 -endpoint_path_count 1] {
    dict set port_pins [get_full_name [get_property $path endpoint]] max
  }
  set index 0
  dict for {name kind} $port_pins {
    set pin  [get_pins $name]
    set path [lindex [find_timing_paths -path_delay $kind -to $pin] 0]
    if {![string match s_axis_t* [get_full_name [get_property $path startpoint]]]} {
      continue
    }
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$point_pin instance]]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUFx.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
      }
    }
    set added 0
    while {$added < 4 && [get_property $pin slack_min] < $eco_port_hold_floor &&
           [get_property $pin slack_max] >= $eco_port_setup_floor + $eco_port_buffer_delay} {
      insert_buffer -load_pins [list $pin] -buffer_cell $eco_port_buffer \
        -buffer_name eco_port_hold_$index -net_name eco_port_hold_$index
      incr index
      incr added
    }
    trim_port_path [lindex [find_timing_paths -path_delay min -to $pin] 0] slower
  }

  # Only the new and resized cells are legalized. Every other placed cell
  # is locked for the legalizer and released after it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr buffers
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Each net of a new, resized or moved cell loses its wire and is routed
  # again. The repair has already taken the wires of the nets it changed.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location orient
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
        continue
      }
      if {$master eq [[$inst getMaster] getName]} {
        incr moved
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $eco_rewired {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set rerouted [dict size $touched]
  global_route -end_incremental

  detailed_route -output_drc $reports/7_eco.drc.rpt -droute_end_iter 64 -verbose 1

  filler_placement $filler_masters
  connect_supplies
}
puts [format "top 7_eco: %s, %d buffers added, %d cells resized, %d cells moved, %d nets routed again" \
  [expr {$repaired ? "repaired" : "nothing to repair"}] $buffers $resized $moved $rerouted]

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_cell_placement
set antenna_faults [check_antennas -report_file $reports/7_eco.antenna.rpt]
check_result "antenna violations" $antenna_faults "see [file tail $reports/7_eco.antenna.rpt]"
set drc_count [detailed_route -check_only -output_drc $reports/7_eco.drc_check.rpt]
set drc_count [expr {$drc_count eq "" ? 0 : $drc_count}]
check_result "routing violations" $drc_count "see [file tail $reports/7_eco.drc_check.rpt]"
puts "top 7_eco: $drc_count routing violations, $antenna_faults antenna violations"
check_top_stage
end_on_faults

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
save_stage $level 7_eco
write_verilog -remove_cells [list {*}$filler_masters $tap_master] $final_dir/$design.v

# ------------------------------------------------------------------
# Timing after
# ------------------------------------------------------------------

time_extracted $final_dir/$design.spef
lassign [report_modes after] setup_after hold_after
report_checks -path_delay min -scene fast -group_path_count 10 -digits 1 -format end \
  > $reports/7_eco.hold.rpt
report_checks -path_delay max -scene slow -group_path_count 10 -digits 1 -format end \
  > $reports/7_eco.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/7_eco.electrical.rpt

set report [open $reports/7_eco.rpt w]
puts $report [format "%-6s %-5s %-6s %12s %12s" when mode corner "setup (ps)" "hold (ps)"]
foreach label {before after} {
  dict for {mode corners} [dict get $eco_table $label] {
    dict for {corner slacks} $corners {
      puts $report [format "%-6s %-5s %-6s %12.1f %12.1f" $label $mode $corner {*}$slacks]
    }
  }
}
puts $report "buffers added $buffers, cells resized $resized, cells moved $moved, nets routed again $rerouted"
puts $report "routing violations $drc_count, antenna violations $antenna_faults"
close $report

check_result "hold misses after the ECO" [expr {$hold_after < 0}] [format "%.1f ps" $hold_after]
check_result "setup misses after the ECO" [expr {$setup_after < 0}] [format "%.1f ps" $setup_after]
end_on_faults
