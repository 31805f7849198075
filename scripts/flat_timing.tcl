# ------------------------------------------------------------------
# flat_timing.tcl : top timed flat with every lane inside
# ------------------------------------------------------------------

# One session times one mode at one corner, and appends its line to
# FLAT_RESULTS. A missing input or a negative slack ends it with status 1.
package require json

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set kit        $::env(FLAT_KIT)
set lanes      $::env(FLAT_LANES)
set estimate   $::env(FLAT_ESTIMATE)
set results    $::env(FLAT_RESULTS)
set root       [file dirname [file dirname [file normalize [info script]]]]

proc fail {text} {
  puts "flat timing: FAIL $text"
  set out [open $::results a]
  puts $out [format "%-6s %-3s  FAIL %s" $::mode $::corner $text]
  close $out
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

# Routed netlists and parasitics of the sign-off runs, or the placed
# stand-ins of flat_estimate.tcl, one SPEF for both corners
if {$estimate} {
  set source       $::env(FLAT_ESTIMATED)
  set lane_netlist [need $source/lane.v]
  set top_netlist  [need $source/top.v]
  set lane_spef    [need $source/lane.spef]
  set top_spef     [need $source/top.spef]
} else {
  set source       $::env(FLAT_SIGNOFF)
  set lane_netlist [need $source/mfsr_lane/layout/final.v]
  set top_netlist  [need $source/mfsr/layout/final.v]
  set lane_spef    [need $source/mfsr_lane/parasitics/$corner.spef]
  set top_spef     [need $source/mfsr/parasitics/$corner.spef]
}
set signoff_report $::env(FLAT_SIGNOFF)/mfsr/report.json
set sdc            [need $root/constraints/mfsr.$mode.sdc]

set libs [glob -nocomplain $kit/lib/asap7sc7p5t_*_${corner}_nldm_*.lib* $kit/lib/fakeram*.lib]
if {[llength $libs] < 16} {
  fail "only [llength $libs] Liberty files for corner $corner in $kit/lib"
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design mfsr

# A lane without its own parasitics would time with ideal wires and pass
# silently, so every instance must be found before its SPEF is read.
set lane_cells [get_cells -quiet -filter "ref_name == mfsr_lane" u_lane*]
if {[llength $lane_cells] != $lanes} {
  fail "[llength $lane_cells] lane instances, expected $lanes"
}
read_spef $top_spef
for {set lane 0} {$lane < $lanes} {incr lane} {
  read_spef -path u_lane$lane $lane_spef
}

# The constraints place the port budgets against the mean clock
# arrival, which needs the tree of a routed layout.
set ::clock_tree_built [expr {!$estimate}]
read_sdc $sdc
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no $delay path is timed"
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] / 1000.0}]
  set from [get_full_name [get_property $path startpoint]]
  set to   [get_full_name [get_property $path endpoint]]
  return [list $slack $from $to]
}

# Sign-off figures of the top alone, in ns
proc signoff_slack {check} {
  if {![file exists $::signoff_report]} {
    return "none"
  }
  set handle [open $::signoff_report]
  set report [json::json2dict [read $handle]]
  close $handle
  set key ${check}_slack_${::mode}_${::corner}_ns
  if {![dict exists $report figures $key]} {
    return "none"
  }
  return [format %.4f [dict get $report figures $key]]
}

set out [open $results a]
set negative 0
foreach {check delay} {setup max hold min} {
  lassign [worst $delay] slack from to
  set own [signoff_slack $check]
  if {$own eq "none" && !$estimate} {
    close $out
    fail "no $check slack for $mode $corner in $signoff_report"
  }
  set verdict [expr {$slack < 0 ? "FAIL" : ($estimate ? "estimate" : "pass")}]
  if {$slack < 0} {
    set negative 1
  }
  set line [format "%-6s %-3s  %-5s  %9.4f  %9s  %-8s  %s -> %s" \
    $mode $corner $check $slack $own $verdict $from $to]
  puts $out $line
  puts "flat timing: $line"
}
close $out

if {$negative} {
  exit 1
}
