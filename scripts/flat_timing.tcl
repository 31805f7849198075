# ------------------------------------------------------------------
# flat_timing.tcl : top timed flat with every lane inside
# ------------------------------------------------------------------

package require json
package require sha256

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set lanes   $::env(FLAT_LANES)
set modesdc $::env(FLAT_SDC)
set signoff [file normalize $::env(FLAT_SIGNOFF)]
set out     $::env(FLAT_OUT)
set root    [file dirname [file dirname [file normalize [info script]]]]

# The top's run is that of its configuration (mfsr or mfsr_compact),
# whose cell is mfsr in either
set top_config [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "mfsr"}]
set top_run  $signoff/$top_config
set lane_run $signoff/mfsr_lane

file delete -force $out.txt $out.rpt
set report [open $out.rpt w]

proc fail {text} {
  puts "flat timing: FAIL $text"
  puts $::report "FAIL $text"
  close $::report
  set channel [open $::out.txt a]
  puts $channel [format "%-7s %-3s  error  FAIL  %s" $::mode $::corner $text]
  close $channel
  exit 1
}

source [file join [file dirname [info script]] sta_helpers.tcl]

# ------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------

# Each run's timing script names the Liberty, SPEF and SDC files that it
# loaded. Only its settings lines are evaluated, in a safe interpreter.
proc run_settings {run} {
  set script [read_file $run/timing/$::mode/$::corner/sta.tcl]
  set reader [interp create -safe]
  $reader eval {namespace eval ::so {}}
  foreach line [split $script \n] {
    if {[regexp {^set ::so::(here|root|libs|spef|sdc|vars) } $line]} {
      if {[catch {$reader eval $line} message]} {
        fail "$run/timing/$::mode/$::corner/sta.tcl: $message"
      }
    }
  }
  set settings {}
  foreach name {here root libs spef sdc vars} {
    if {![$reader eval [list info exists ::so::$name]]} {
      fail "$run/timing/$::mode/$::corner/sta.tcl sets no $name"
    }
    dict set settings $name [$reader eval [list set ::so::$name]]
  }
  interp delete $reader

  if {[dict get $settings vars] ne [list SIGNOFF_CORNER $::corner SIGNOFF_ROLE [dict get {SS slow FF fast} $::corner] SIGNOFF_MODE $::mode]} {
    fail "$run/timing/$::mode/$::corner is not the $::mode run at $::corner: [dict get $settings vars]"
  }
  set here [dict get $settings here]
  if {[file tail $here] ne $::corner || [file tail [file dirname $here]] ne $::mode} {
    fail "$run: unexpected timing folder $here"
  }
  dict set settings run [file dirname [file dirname [file dirname $here]]]
  dict set settings local $run
  return $settings
}

# The runs may have been made in another checkout or under another name
# of the build folder, so their own folder and checkout are mapped to
# these.
proc local_path {settings path} {
  foreach {from to} [list [dict get $settings run] [dict get $settings local] [dict get $settings root] $::root] {
    if {[string first $from/ $path] == 0} {
      return $to/[string range $path [string length $from/] end]
    }
  }
  return $path
}

proc figure {run check} {
  set name ${check}_slack_${::mode}_${::corner}_ns
  set facts [json::json2dict [read_file $run/report.json]]
  if {![dict exists $facts figures $name]} {
    fail "no $name in $run/report.json"
  }
  return [dict get $facts figures $name]
}

# A mode that the configuration leaves out, or whose SDC is gone, would
# otherwise be judged against whatever the runs happen to hold.
if {![llength $modesdc]} {
  fail "the top's configuration gives no SDC for the $mode mode"
}
foreach path $modesdc {
  need [file join $root $path]
}

set top  [run_settings $top_run]
set lane [run_settings $lane_run]

# ------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------

# The top's run read the lane as its timing view. That view is left out,
# and every other file is the one that the sign-off read, its own copies
# of the clock gates' Liberty included.
section "Cell views"
set libs {}
set views 0
foreach path [dict get $top libs] {
  set path [local_path $top $path]
  if {[string first $root/ $path] == 0 && [string first $top_run/ $path] != 0} {
    if {![regexp {cell\s*\(\s*"?mfsr_lane"?\s*\)} [read_file $path]]} {
      fail "$path is a view of no level that the flat run reads as a netlist"
    }
    puts $report "left out  $path"
    incr views
    continue
  }
  lappend libs [need $path]
}
if {$views != 1} {
  fail "$views lane views in the top's Liberty list, expected 1"
}

# Both levels must have been signed off on the same cell views.
set lane_libs [lmap path [dict get $lane libs] { need [local_path $lane $path] }]
if {[lsort [lmap path $libs { file tail $path }]] ne [lsort [lmap path $lane_libs { file tail $path }]]} {
  fail "the top's and the lane's runs read different Liberty files"
}
foreach path $libs {
  set other [lindex $lane_libs [lsearch -exact [lmap file $lane_libs { file tail $file }] [file tail $path]]]
  if {$other ne $path && [read_file $other] ne [read_file $path]} {
    fail "the top's and the lane's runs read different copies of [file tail $path]"
  }
  puts $report "read     $path"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The top's SDC sets its port delays against the register nearest the
# mean clock arrival of the top's own registers. Read flat, the same SDC
# would also average the lanes' registers, which sit behind the lane
# gates, and move every port budget by that difference. The constraints
# are therefore those that the top's run read and wrote back, with the
# reference registers it chose, after checking that they come from the
# committed SDC.
section "Constraints"
set sources [lmap path [dict get $top sdc] { local_path $top $path }]
if {$sources ne [lmap path $modesdc { file join $root $path }]} {
  fail "the top's $mode run read [dict get $top sdc], signoff/$top_config.toml names $modesdc"
}
set inputs [dict get [json::json2dict [read_file $top_run/report.json]] inputs]
foreach path $modesdc {
  if {![dict exists $inputs $path]} {
    fail "$top_run/report.json records no hash of $path"
  }
  if {[sha2::sha256 -hex -filename [need [file join $root $path]]] ne [dict get $inputs $path]} {
    fail "$path changed after the top's sign-off run"
  }
  puts $report "source   $path"
}
set top_sdc  [need $top_run/timing/$mode/$corner/effective.sdc]
set lane_sdc [need $lane_run/timing/$mode/$corner/effective.sdc]
puts $report "read     $top_sdc"

# The lane derates its SRAMs, whose views are typical only, beyond the
# common derate. Those lines are taken from the lane's run as they stand.
set top_lines [split [read_file $top_sdc] \n]
set derates {}
foreach line [split [read_file $lane_sdc] \n] {
  if {![string match set_timing_derate* $line]} {
    continue
  }
  if {[regexp {^set_timing_derate( -cell_delay)? -(early|late) [0-9.]+ \[get_lib_cells \{[^ {}]+\}\]$} $line]} {
    lappend derates $line
    puts $report "lane     $line"
  } elseif {[regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
    if {$line ni $top_lines} {
      fail "the lane's run has '$line', the top's has not"
    }
  } else {
    fail "unparsed derate in $lane_sdc: $line"
  }
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_verilog [need $lane_run/layout/final.v]
read_verilog [need $top_run/layout/final.v]
link_design mfsr

# A lane without its own parasitics would time with ideal wires and pass
# silently, so every instance must be found before its SPEF is read.
set lane_cells [get_cells -quiet -filter "ref_name == mfsr_lane" u_lane*]
if {[llength $lane_cells] != $lanes} {
  fail "[llength $lane_cells] lane instances, expected $lanes"
}

# The runs wrote their constraints in ns and fF.
set_cmd_units -time ns -capacitance fF -resistance kohm
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[catch {read_sdc $top_sdc} message]} {
  fail "$top_sdc: $message"
}
foreach line $derates {
  if {[catch $line message]} {
    fail "$lane_sdc: $message"
  }
}

# Parasitics
set top_spef  [need [local_path $top [dict get $top spef]]]
set lane_spef [need [local_path $lane [dict get $lane spef]]]
read_spef $top_spef
for {set index 0} {$index < $lanes} {incr index} {
  read_spef -path u_lane$index $lane_spef
}
puts $report "read     $top_spef"
puts $report "read     $lane_spef, once for each of $lanes lanes"

# ------------------------------------------------------------------
# Sign-off facts
# ------------------------------------------------------------------

# {side endpoint} -> {slack startpoint} for every endpoint of a run, and
# the clock periods, all in ns
proc facts {run} {
  set path $run/timing/$::mode/$::corner/sta.tsv
  set slacks {}
  set clocks {}
  set number 0
  foreach line [split [read_file $path] \n] {
    incr number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      slack {
        lassign $fields kind side role port slack end start
        if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
          fail "unparsed line $number of $path"
        }
        if {![dict exists $slacks $side $end] || $slack < [lindex [dict get $slacks $side $end] 0]} {
          dict set slacks $side $end [list $slack $start]
        }
      }
      clock {
        if {[llength $fields] < 3 || ![string is double -strict [lindex $fields 2]]} {
          fail "unparsed line $number of $path"
        }
        dict set clocks [lindex $fields 1] [lindex $fields 2]
      }
    }
  }
  if {![dict exists $slacks max] || ![dict exists $slacks min] || ![dict size $clocks]} {
    fail "no slacks or clocks in $path"
  }
  return [list $slacks $clocks]
}

lassign [facts $top_run]  top_slacks  top_clocks
lassign [facts $lane_run] lane_slacks

# The periods as read here must be those of the top's run, which also
# shows that the units were taken as written.
dict for {clock period} $top_clocks {
  set own [get_clocks -quiet $clock]
  if {$own eq "" || abs([get_property $own period] - $period) > 1e-6} {
    fail "clock $clock is not read with the period of the top's run ($period ns)"
  }
}

# ------------------------------------------------------------------
# Constraint and parasitic checks
# ------------------------------------------------------------------

# The reset inputs are bounded by set_max_delay and have no input delay,
# so the input delay check is left out.
section "Constraint checks"
set text [captured check_setup -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks]
puts $report [expr {[string trim $text] eq "" ? "clean" : $text}]
if {[string trim $text] ne ""} {
  fail "check_setup: [lindex [split [string trim $text] \n] 0]"
}

# An unannotated driver passes only when its net has no load, as do the
# unread input ports and the SRAMs' unused read bits.
section "Parasitic annotation"
set text [captured report_parasitic_annotation -report_unannotated]
set lines [split [string trim $text] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
  fail "unparsed annotation report: [lindex $lines 0]"
}
set partial -1
set loaded {}
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial]} {
    continue
  }
  if {$partial >= 0} {
    fail "partially unannotated driver $name"
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unparsed annotation report line: $line"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {$partial != 0} {
  fail "annotation report without a count of partially annotated drivers, or $partial of them"
}
puts $report "$unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  fail "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
}

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

# {side endpoint} -> {slack startpoint} of every flat endpoint
set flat {}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $flat $side $end] || $slack < [lindex [dict get $flat $side $end] 0]} {
      dict set flat $side $end [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  if {![dict exists $flat $side]} {
    fail "no $side path is timed"
  }
}

section "Worst paths"
foreach side {max min} {
  puts $report [captured report_checks -path_delay $side -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 4]
}

# ------------------------------------------------------------------
# Comparison with the levels' sign-off
# ------------------------------------------------------------------

# Each flat endpoint is compared with the run of the level that holds
# it. Where the lane's own run finds its worst path to an endpoint at a
# lane port, that run timed a budget, not the top, so such endpoints are
# left out. The top's run timed each lane pin against the lane's view,
# and the worst of those pins are compared with the worst flat path
# through them. Every endpoint of both runs must be timed flat, so that
# no register is lost behind a gate or a view.
proc lane_of {name} {
  if {[regexp {^u_lane(\d+)/(.*)$} $name -> index inner] && $index < $::lanes} {
    return [list $index $inner]
  }
  return {}
}

set classes {top "lane to top" lane "top to lane"}
set pin_sample 12
set compared {}
set budgeted 0
foreach side {max min} {
  dict for {end entry} [dict get $flat $side] {
    lassign $entry slack start
    set inside [lane_of $end]
    if {![llength $inside]} {
      if {![dict exists $top_slacks $side $end]} {
        fail "flat endpoint $end has no $side slack in the top's run"
      }
      set class [expr {[llength [lane_of $start]] ? "lane to top" : "top"}]
      set own [dict get $top_slacks $side $end]
    } else {
      set inner [lindex $inside 1]
      if {![dict exists $lane_slacks $side $inner]} {
        fail "flat endpoint $end has no $side slack in the lane's run"
      }
      set own [dict get $lane_slacks $side $inner]
      if {[string first / [lindex $own 1]] < 0} {
        incr budgeted
        continue
      }
      set class lane
    }
    dict lappend compared $class,$side [list [expr {$slack - [lindex $own 0]}] $slack [lindex $own 0] $end $start]
  }

  # A search through one pin takes most of a second, so only the pins
  # nearest to failing are searched.
  set pins {}
  dict for {pin entry} [dict get $top_slacks $side] {
    if {[llength [lane_of $pin]]} {
      lappend pins [list [lindex $entry 0] $pin [lindex $entry 1]]
    }
  }
  foreach row [lrange [lsort -real -index 0 $pins] 0 [expr {$pin_sample - 1}]] {
    lassign $row own pin start
    set paths [find_timing_paths -path_delay $side -through [get_pins $pin] -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      fail "no flat $side path through lane pin $pin"
    }
    set slack [get_property [lindex $paths 0] slack]
    dict lappend compared "top to lane,$side" [list [expr {$slack - $own}] $slack $own $pin \
      [get_full_name [get_property [lindex $paths 0] startpoint]]]
  }
}

set lost {}
foreach side {max min} {
  dict for {end entry} [dict get $top_slacks $side] {
    if {![llength [lane_of $end]] && ![dict exists $flat $side $end]} {
      lappend lost $end
    }
  }
  dict for {end entry} [dict get $lane_slacks $side] {
    if {[string first / $end] < 0} {
      continue
    }
    for {set index 0} {$index < $lanes} {incr index} {
      if {![dict exists $flat $side u_lane$index/$end]} {
        lappend lost u_lane$index/$end
      }
    }
  }
}
if {[llength $lost]} {
  fail "[llength $lost] endpoints of the sign-off runs are not timed flat, first [lindex $lost 0]"
}

section "Comparison with sign-off"
puts $report "Flat slack less the sign-off's, in ns, by where the path ends and starts."
puts $report "Top to lane: the $pin_sample worst lane pins of the top's run, timed there against the lane's view."
puts $report [format "%-12s %-4s %8s %9s %9s %7s" class side paths lowest highest "> 5 ps"]
set over {max 0 min 0}
foreach class $classes {
  foreach side {max min} {
    if {![dict exists $compared $class,$side]} {
      puts $report [format "%-12s %-4s %8d" $class $side 0]
      continue
    }
    set rows [lsort -real -index 0 [dict get $compared $class,$side]]
    set large [lmap row $rows { if {abs([lindex $row 0]) <= 0.005} continue; set row }]
    dict incr over $side [llength $large]
    puts $report [format "%-12s %-4s %8d %+9.4f %+9.4f %7d" $class $side [llength $rows] \
      [lindex $rows 0 0] [lindex $rows end 0] [llength $large]]
    foreach row [lrange [lsort -real -decreasing -index 0 [lmap row $large { lset row 0 [expr {abs([lindex $row 0])}]; set row }]] 0 4] {
      lassign $row difference slack own end start
      puts $report [format "    flat %9.4f  sign-off %9.4f  %s <- %s" $slack $own $end $start]
    }
  }
}
puts $report "$budgeted lane endpoints whose worst path in the lane's run starts at a lane port are not compared by endpoint."

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

set results [open $out.txt a]
set negative 0
foreach {check side} {setup max hold min} {
  set worst {}
  dict for {end entry} [dict get $flat $side] {
    if {![llength $worst] || [lindex $entry 0] < [lindex $worst 0]} {
      set worst [list {*}$entry $end]
    }
  }
  lassign $worst slack start end
  set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
  if {$slack < 0} {
    set negative 1
  }
  set line [format "%-7s %-3s  %-5s  %-4s  %9.4f  %9.4f  %9.4f  %5d  %s <- %s" $mode $corner $check $verdict \
    $slack [figure $top_run $check] [figure $lane_run $check] [dict get $over $side] $end $start]
  puts $results $line
  puts "flat timing: $line"
}
close $results
puts $report "\nend of report"
close $report

if {$negative} {
  exit 1
}
