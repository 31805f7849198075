# ------------------------------------------------------------------
# timing_record.tcl : a signed-off layout timed against other SDC
# ------------------------------------------------------------------

package require json

set run     [file normalize $::env(RECORD_SIGNOFF)]
set corner  $::env(RECORD_CORNER)
set sdcs    $::env(RECORD_SDC)
set out     $::env(RECORD_OUT)
set root    [file dirname [file dirname [file normalize [info script]]]]

file delete -force $out
set report [open $out w]

proc fail {text} {
  puts "timing record: FAIL $text"
  puts $::report "FAIL $text"
  close $::report
  exit 1
}

source [file join [file dirname [info script]] sta_helpers.tcl]

if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
set side [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]

# ------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------

set facts [json::json2dict [read_file $run/report.json]]
set design [dict get $facts top]

# The Liberty list is that of the run's own func session at this corner.
set script $run/timing/func/$corner/sta.tcl
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
foreach line [split [read_file $script] \n] {
  if {[regexp {^set ::so::(here|libs) } $line]} {
    $reader eval $line
  }
}
set here [$reader eval {set ::so::here}]
set libs [$reader eval {set ::so::libs}]
interp delete $reader

# Paths of another build folder are mapped to this run's folder.
set old_run [file dirname [file dirname [file dirname $here]]]
set old_build [file dirname [file dirname $old_run]]
set new_build [file dirname [file dirname $run]]
set libs [lmap path $libs {
  if {[string first $old_build/ $path] == 0} {
    set path $new_build/[string range $path [string length $old_build/] end]
  }
  need $path
}]

section "Inputs"
puts $report "run      $run"
puts $report "design   $design"
puts $report "corner   $corner"
foreach path $sdcs {
  puts $report "sdc      $path"
}

suppress_msg 1212
foreach path $libs {
  read_liberty $path
}
read_verilog [need $run/layout/final.v]
link_design $design

set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
foreach path $sdcs {
  if {[catch {uplevel #0 [list source [file join $root $path]]} message]} {
    fail "$path: $message"
  }
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
read_spef [need $run/parasitics/$corner.spef]

set period [get_property [get_clocks merge_clk] period]
set mean [mean_clock_arrival merge_clk]
puts $report [format "period   %.1f ps" $period]
puts $report [format "mean     %.1f ps (merge_clk register arrival)" $mean]

# ------------------------------------------------------------------
# Path helpers
# ------------------------------------------------------------------

proc unit_of {name} {
  set parts [split [regsub {/[^/]*$} $name {}] .]
  if {[lindex $parts 0] in {u_datapath u_memory} && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  if {[llength $parts] > 1 && [string match u_* [lindex $parts 0]]} {
    return [lindex $parts 0]
  }
  return top
}

proc bus_of {name} {
  regsub {(\[[0-9]+\])?(\$_[A-Z_]+_)?/[A-Za-z0-9]+$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

proc group_of {end start} {
  set start_port [expr {[string first / $start] < 0}]
  if {[$end is_gated_clock] || [string match */ENA [get_full_name [$end pin]]]} {
    return gating
  }
  if {[$end is_output_delay]} {
    return [expr {$start_port ? "in2out" : "reg2out"}]
  }
  return [expr {$start_port ? "in2reg" : "reg2reg"}]
}

# Cells on the data path: one for each output pin after the start.
proc depth_of {path} {
  set count 0
  foreach pin [lrange [data_pins $path] 0 end-1] {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr count
    }
  }
  return $count
}

# The data path starts at the launching clock pin or the input port.
proc start_of {path} {
  return [get_full_name [[$path start_path] pin]]
}

# The path lists its pins from the end back through the launch clock.
proc data_pins {path} {
  set start [[$path start_path] pin]
  set pins {}
  foreach pin [$path pins] {
    lappend pins $pin
    if {$pin eq $start} {
      break
    }
  }
  return $pins
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]

# ------------------------------------------------------------------
# Failing endpoints by unit and path group
# ------------------------------------------------------------------

section "Failing $check endpoints by unit and path group"
set failing {}
set worst_slack 1e9
foreach end $ends {
  set slack [ps [$end slack]]
  if {$slack < $worst_slack} {
    set worst_slack $slack
  }
  if {$slack >= 0} {
    continue
  }
  set path [$end path]
  set name [get_full_name [$end pin]]
  set key [list [unit_of $name] [group_of $end [start_of $path]]]
  if {![dict exists $failing $key]} {
    dict set failing $key [list 0 $slack]
  }
  lassign [dict get $failing $key] count worst
  dict set failing $key [list [incr count] [expr {min($worst, $slack)}]]
}
puts $report [format "%-28s %-8s %9s %10s" unit group endpoints "worst ps"]
set total 0
foreach key [lsort -index 1 -real [lmap {key value} $failing { list $key [lindex $value 1] }]] {
  lassign [dict get $failing [lindex $key 0]] count worst
  incr total $count
  puts $report [format "%-28s %-8s %9d %10.1f" {*}[lindex $key 0] $count $worst]
}
puts $report [format "%-37s %9d %10.1f" total $total $worst_slack]

# ------------------------------------------------------------------
# Worst paths, one for each start and end bus
# ------------------------------------------------------------------

section "Worst $check paths, one for each start and end bus"
# Skew is the launch clock's lead on the capture clock, net of
# reconvergence, as the timer reports it.
puts $report [format "%8s %5s %8s %8s %7s  %s" "slack" depth launch capture skew "start -> end"]
set seen {}
set shown 0
foreach end $ends {
  if {$shown >= 25 || [ps [$end slack]] >= 0.5 * $period} {
    break
  }
  set path [$end path]
  set start [start_of $path]
  set name [get_full_name [$end pin]]
  set key "[bus_of $start] -> [bus_of $name]"
  if {[dict exists $seen $key]} {
    continue
  }
  dict set seen $key 1
  set capture [ps [[$end target_clk_path] arrival]]
  set skew [ps [$end clk_skew]]
  puts $report [format "%8.1f %5d %8.1f %8.1f %7.1f  %s" [ps [$end slack]] [depth_of $path] [expr {$capture + $skew}] $capture $skew $key]
  incr shown
}

# ------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------

section "Clock gate enables ($check)"
set gates 0
foreach pin [get_pins -hierarchical */ENA] {
  set name [get_full_name $pin]
  set gate_end [sta::find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $gate_end]} {
    puts $report [format "%-44s %10s" $name untimed]
    continue
  }
  set gate_end [lindex $gate_end 0]
  set path [$gate_end path]
  puts $report [format "%-44s %8.1f ps  from %s, clock pin %.1f ps" $name [ps [$gate_end slack]] [start_of $path] [ps [[$gate_end target_clk_path] arrival]]]
  incr gates
}
if {!$gates} {
  fail "no clock gate enable was timed"
}

# ------------------------------------------------------------------
# Stream port windows
# ------------------------------------------------------------------

# Path from the pin to the first register, its clock pin against the mean.
set stream_inputs [get_ports -quiet {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tdest* s_axis_tuser* m_axis_tready}]
set stream_outputs [get_ports -quiet {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tdest*}]
if {[llength $stream_inputs]} {
  section "Stream port paths ($check)"
  puts $report [format "%-18s %6s %9s %9s %9s  %s" port ports "worst ps" "path ps" "clock ps" "worst register or port"]
  foreach {label pattern} {
    s_axis_tdata  s_axis_tdata*
    s_axis_tvalid s_axis_tvalid
    s_axis_tlast  s_axis_tlast
    s_axis_tdest  s_axis_tdest*
    s_axis_tuser  s_axis_tuser*
    m_axis_tready m_axis_tready
  } {
    set worst {}
    foreach port [get_ports $pattern] {
      set found [sta::find_timing_paths -path_delay $side -from $port -group_path_count 1 -endpoint_path_count 1]
      if {![llength $found]} {
        fail "[get_full_name $port] is not timed"
      }
      set found [lindex $found 0]
      set path [$found path]
      set delay [ps [expr {[$found data_arrival_time] - [[$path start_path] arrival]}]]
      if {$worst eq "" || [ps [$found slack]] < [lindex $worst 0]} {
        set worst [list [ps [$found slack]] $delay [ps [[$found target_clk_path] arrival]] [get_full_name [$found pin]]]
      }
    }
    puts $report [format "%-18s %6d %9.1f %9.1f %9.1f  %s" $label [llength [get_ports $pattern]] {*}$worst]
  }
  foreach {label pattern} {
    s_axis_tready s_axis_tready
    m_axis_tdata  m_axis_tdata*
    m_axis_tvalid m_axis_tvalid
    m_axis_tlast  m_axis_tlast
    m_axis_tdest  m_axis_tdest*
  } {
    set worst {}
    foreach port [get_ports $pattern] {
      set found [sta::find_timing_paths -path_delay $side -to $port -group_path_count 1 -endpoint_path_count 1]
      if {![llength $found]} {
        continue
      }
      set found [lindex $found 0]
      set path [$found path]
      set launch [[$path start_path] arrival]
      set delay [ps [expr {[$found data_arrival_time] - $launch}]]
      if {$worst eq "" || [ps [$found slack]] < [lindex $worst 0]} {
        set worst [list [ps [$found slack]] $delay [ps $launch] [start_of $path]]
      }
    }
    if {$worst eq ""} {
      fail "no $label port is timed"
    }
    puts $report [format "%-18s %6d %9.1f %9.1f %9.1f  %s" $label [llength [get_ports $pattern]] {*}$worst]
  }
}

close $report
puts "timing record: $design $corner done, worst $check slack [format %.1f $worst_slack] ps, $total failing endpoints"
