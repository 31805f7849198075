# ------------------------------------------------------------------
# faults.tcl : one fault put into a lane floorplan
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. lane config.tcl]

set fault [setting FAULT ""]
if {$fault ni {sdc_miss unconstrained supply_pin macro_overlap macro_outside route_short}} {
  error "FAULT must name a fault, not '$fault'"
}

# Routing faults go into the routed lane, the others into its floorplan
if {$fault eq "route_short"} {
  set ::clock_tree_built 1
  load_stage $level 5_route $sdc_func
  check_routing [file join $pnr_dir faults route_clean.rpt]
  set stage "routed lane"
} else {
  load_stage $level 1_floorplan $sdc_func
  check_stage
  set stage "floorplan"
}
if {$check_faults > 0} {
  error "the lane $stage fails its checks before any fault is put in"
}
puts "clean $stage passes, putting in $fault"

set block [ord::get_db_block]
set srams [macros_of $frame_sram]

switch $fault {
  sdc_miss {
    set bad_sdc [file join $pnr_dir faults sdc_miss.sdc]
    set channel [open $bad_sdc w]
    puts $channel "set_false_path -from \[get_ports no_such_port\]"
    close $channel
    read_checked_sdc $bad_sdc
  }
  unconstrained {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
      }
    }
    check_constraints
  }
  supply_pin {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    check_supply_pins
  }
  macro_overlap {
    lassign [[lindex $srams 0] getLocation] x y
    [lindex $srams 1] setPlacementStatus PLACED
    [lindex $srams 1] setLocation [expr {$x + [dbu 2.0]}] $y
    [lindex $srams 1] setPlacementStatus FIRM
    check_macros
  }
  route_short {
    foreach inst [$block getInsts] {
      if {[string match NAND2* [[$inst getMaster] getName]]} {
        break
      }
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [dbu [expr {2 * $site_width}]]}] $y
    check_routing [file join $pnr_dir faults route_short.rpt]
  }
  macro_outside {
    set core [$block getCoreArea]
    [lindex $srams end] setPlacementStatus PLACED
    [lindex $srams end] setLocation [expr {[$core xMax] - [dbu 1.0]}] [$core yMin]
    [lindex $srams end] setPlacementStatus FIRM
    check_macros
  }
}

end_on_faults
puts "fault $fault was not found"
