# ------------------------------------------------------------------
# 4_cts.tcl : merge lane clock tree and timing repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]

load_stage $level 3_place $sdc_func {} $repair_corners
set_routing_layers -signal $routing_layers
set_dont_use $dont_use_cells

# The platform's clock wire is far more resistive than M5, which the
# tree is routed on.
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------

# Each SRAM is clocked through a gate of its own, which the tree builder
# would balance as a register sink and so land the macro clock a gate
# delay late. The gates leave the clock net for the build, and are hung
# on the register tree after it.
set block      [ord::get_db_block]
set sram_gates {}
foreach master $macro_masters {
  foreach sram [macros_of $master] {
    set gate [net_driver [[$sram findITerm clk] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "the clock of [$sram getName] is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    dict set sram_gates [$sram getName] [list [$gate getName] [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

estimate_parasitics -placement
# Leaf clusters are kept within 30 um, since a leaf that reached across
# an SRAM pair left one clock pin at 72 ps of slew against the 60 ps limit.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_slew -max_skew $clock_skew \
  -sink_clustering_enable -sink_clustering_max_diameter $clock_leaf_diameter

# Leaf nets below a source net, reached through the tree's buffers and
# inverters, that drive a register clock pin
proc register_leaves {net_name} {
  set leaves {}
  set queue  [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set feeds_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] &&
                ![string match ICG* [$master getName]]} {
        set feeds_register 1
      }
    }
    if {$feeds_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_sink {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $iterm $distance]
    }
  }
  return $best
}

# Release 2.0 hung each SRAM's buffer on the net that feeds the register
# leaf nearest to the SRAM. Each gate and its buffer are fed
# sram_gate_levels tree buffers above that net, so that they stand in
# for those buffers and the SRAM keeps its place against the leaf's
# registers. The climb never passes the fetcher's own gate.
#
# The sample SRAMs' clock pins lie at the far end of their channels, up
# to 60 um from the nearest leaf. The gate is a strong cell that drives
# its pin directly, because the wrapper's ICGx2 gave the 25 fF pin about
# 112 ps of slew at TT. The SRAM's buffer drives the gate's clock from
# part of the way up, because the tree net alone reached 94 ps at the far
# gates' clock pins at SS, and the ICGx2 driving a buffer at the pin up to
# 115 ps at that buffer.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set gate_master   [[ord::get_db] findMaster $sram_gate_master]
set index 0
dict for {name gate_entry} $sram_gates {
  lassign $gate_entry gate_name net_name
  set gate [$block findInst $gate_name]
  set pin  [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  foreach leaf [register_leaves $net_name] {
    set sink [nearest_sink $leaf $px $py]
    if {$best eq "" || [lindex $sink 1] < [lindex $best 1]} {
      set best [list $leaf [lindex $sink 1]]
    }
  }
  if {$best eq ""} {
    error "no register leaf of $net_name for $name"
  }
  set leaf   [lindex $best 0]
  set driver [net_driver $leaf]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "leaf [$leaf getName] of $name is not driven by a buffer"
  }
  set feed_net [[$driver findITerm A] getNet]
  set skipped  $driver
  for {set climbed 0} {$climbed < $sram_gate_levels} {incr climbed} {
    set feed [net_driver $feed_net]
    if {$feed eq "" || ![string match BUF* [[$feed getMaster] getName]]} {
      error "the gate of $name climbs $climbed of $sram_gate_levels levels, up to [$feed_net getName]"
    }
    set skipped  $feed
    set feed_net [[$feed findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  lassign [$skipped getLocation] skipped_x skipped_y
  $buffer setLocation [expr {round($skipped_x + $sram_buffer_share * ($px - $skipped_x))}] \
    [expr {round($skipped_y + $sram_buffer_share * ($py - $skipped_y))}]
  $buffer setPlacementStatus PLACED

  $gate swapMaster $gate_master
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation $px $py
  $gate setPlacementStatus PLACED
  puts [format "SRAM %s gated by %s on %s, %.1f um from its nearest register" \
    $name $gate_name [$feed_net getName] [microns [lindex $best 1]]]
  incr index
}
detailed_placement
connect_supplies

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# Port delays count from the mean register arrival once a tree stands.
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# The scan ports are freed for hold repair, so that the shift paths
# (scan_en and scan_mode at 1) and the capture paths (scan_mode alone at
# 1) are padded together with the functional ones. Their setup is not
# timed here, since both test modes run at 10 ns.
unset_case_analysis [get_ports $test_ports]
set_false_path -setup -from [get_ports $test_ports]
# Freed, the scan nets get their slew repaired too. Under case analysis
# the repair passes them by, and the lane of lane_route_27 left 34 scan
# enable pins at 363 ps of slew against 320 ps at SS.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
report_checks -path_delay min -group_path_count 5 -digits 1 -format end

detailed_placement
check_cell_placement
connect_supplies

# Func constraints again for the report
read_constraints $sdc_func
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $level 4_cts
report_clock_skew -digits 1
report_sram_clocks 4_cts

check_stage
end_on_faults
save_stage $level 4_cts
