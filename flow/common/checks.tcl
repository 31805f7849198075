# ------------------------------------------------------------------
# checks.tcl : stage checks that stop the flow on a fault
# ------------------------------------------------------------------

set check_faults 0

proc check_result {name count detail} {
  if {$count > 0} {
    puts "check: FAIL $name: $count, such as $detail"
    incr ::check_faults
  } else {
    puts "check: pass $name"
  }
}

# Called ahead of save_stage, so that a faulty stage leaves no database.
proc end_on_faults {} {
  if {$::check_faults > 0} {
    error "$::check_faults stage check(s) failed"
  }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The constraint reader only warns where an object query finds nothing,
# and the exception or delay is then dropped, so its messages are read.
proc read_checked_sdc {sdc} {
  if {![file exists $sdc]} {
    error "constraints $sdc not found"
  }
  with_output_to_variable sdc_log {
    read_sdc $sdc
  }
  puts -nonewline $sdc_log
  set misses [regexp -all -line -inline {^.*(not found|does nothing|matches nothing|no objects).*$} $sdc_log]
  check_result "constraints that match nothing in [file tail $sdc]" [llength $misses] [lindex $misses 0]
}

# Input delays are not asked for, since the asynchronous resets are bound
# by set_max_delay alone.
proc check_constraints {} {
  with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  puts -nonewline $setup_log
  set lines [regexp -all -line -inline {^.*\S.*$} $setup_log]
  check_result "unconstrained endpoints and constraint gaps" [llength $lines] [lindex $lines 0]
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supply_pins {} {
  set open  0
  set first ""
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ni {POWER GROUND}} {
        incr open
        if {$first eq ""} {
          set first "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  check_result "unconnected supply pins" $open $first
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# A macro is legal when it is fixed, unrotated or mirrored only, on the
# manufacturing grid, inside the core and clear of every other macro.
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches out of the core"
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach first $macros {
    foreach second $macros {
      lassign $first  name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} {
        continue
      }
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend faults "$name_a overlaps $name_b"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro found"
  }
  check_result "illegal macro placements" [llength $faults] [lindex $faults 0]
}

proc check_cell_placement {} {
  set failed [catch {check_placement -verbose} message]
  check_result "illegal cell placements" $failed $message
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The router's checker returns nothing, so the markers in its report are
# counted. A missing report fails the check.
proc check_routing {report} {
  file delete $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    check_result "routing violations" 1 "no report written to $report"
    return
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line -inline {^violation type: .*$} $text]
  check_result "routing violations" [llength $markers] [lindex $markers 0]
}

proc check_stage {} {
  check_supply_pins
  check_macros
  check_constraints
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The pins stand where the released layout had them: the file's place_pin
# commands fix each one, a port that the file lacks stops the stage, and
# so does a file entry for a port that the design lacks.
proc apply_pin_places {file} {
  if {![file exists $file]} {
    error "pin place file $file not found"
  }
  source $file
  set ports 0
  set free  {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    if {[$bterm getFirstPinPlacementStatus] ni {FIRM FIXED}} {
      lappend free [$bterm getName]
    }
  }
  check_result "pins without a released place" [llength $free] [lindex $free 0]
  check_result "released pin places for no port" [expr {$pin_place_count - $ports}] [file tail $file]
}
