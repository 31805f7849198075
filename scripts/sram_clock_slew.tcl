# ------------------------------------------------------------------
# sram_clock_slew.tcl : slew on every SRAM clock path of the lane
# ------------------------------------------------------------------

package require json
package require sha256

set mode    $::env(SRAM_SLEW_MODE)
set corner  $::env(SRAM_SLEW_CORNER)
set modesdc $::env(SRAM_SLEW_SDC)
set limit   $::env(SRAM_SLEW_LIMIT)
set run     [file normalize $::env(SRAM_SLEW_SIGNOFF)]
set out     $::env(SRAM_SLEW_OUT)
set root    [file dirname [file dirname [file normalize [info script]]]]

file delete -force $out.txt $out.rpt
set report [open $out.rpt w]
set results [open $out.txt w]
set failed 0

proc fail {text} {
  puts "sram clock slew: FAIL $text"
  puts $::report "FAIL $text"
  puts $::results [format "%-6s %-3s %-7s FAIL  %s" error $::corner $::mode $text]
  close $::report
  close $::results
  exit 1
}

source [file join [file dirname [info script]] sta_helpers.tcl]

if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "unparsed limit '$limit'"
}

# ------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------

set facts [json::json2dict [read_file $run/report.json]]
if {![dict exists $facts name] || [dict get $facts name] ne "mfsr_lane"} {
  fail "$run is not a sign-off run of mfsr_lane"
}

# The run's timing script for this mode and corner names the Liberty and
# SDC files that it read. Only its settings lines are evaluated, in a
# safe interpreter.
set script $run/timing/$mode/$corner/sta.tcl
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
foreach line [split [read_file $script] \n] {
  if {[regexp {^set ::so::(here|root|libs|sdc|vars) } $line]} {
    if {[catch {$reader eval $line} message]} {
      fail "$script: $message"
    }
  }
}
set settings {}
foreach name {here root libs sdc vars} {
  if {![$reader eval [list info exists ::so::$name]]} {
    fail "$script sets no $name"
  }
  dict set settings $name [$reader eval [list set ::so::$name]]
}
interp delete $reader

set role [dict get {SS slow TT typical FF fast} $corner]
set vars [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode]
if {[dict get $settings vars] ne $vars} {
  fail "$script is not the $mode run at $corner: [dict get $settings vars]"
}

# The run may have been made in another checkout or build folder, so its
# own folder and checkout are mapped to these.
set here [dict get $settings here]
set mapping [list [file dirname [file dirname [file dirname $here]]] $run [dict get $settings root] $root]
proc local_path {path} {
  foreach {from to} $::mapping {
    if {[string first $from/ $path] == 0} {
      return $to/[string range $path [string length $from/] end]
    }
  }
  return $path
}

section "Inputs"
puts $report "run      $run"
puts $report "mode     $mode"
puts $report "corner   $corner"
puts $report "limit    $limit ps"

# The mode's SDC files are those of the configuration, unchanged since
# the run read them.
if {![llength $modesdc]} {
  fail "the lane's configuration gives no SDC for the $mode mode"
}
set sdc_files [lmap path $modesdc { file join $root $path }]
set run_files [lmap path [dict get $settings sdc] { local_path $path }]
if {$sdc_files ne $run_files} {
  fail "the run read [dict get $settings sdc] in $mode, the configuration names $modesdc"
}
foreach path $modesdc {
  if {![dict exists $facts inputs $path]} {
    fail "$run/report.json records no hash of $path"
  }
  if {[sha2::sha256 -hex -filename [need [file join $root $path]]] ne [dict get $facts inputs $path]} {
    fail "$path changed after the lane's sign-off run"
  }
  puts $report "sdc      $path"
}

set libs [lmap path [dict get $settings libs] { need [local_path $path] }]
foreach path $libs {
  puts $report "liberty  $path"
}

set netlist [need $run/layout/final.v]
set spef    [need $run/parasitics/$corner.spef]
set tsv     [need $run/timing/$mode/$corner/sta.tsv]
puts $report "netlist  $netlist"
puts $report "spef     $spef"

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

suppress_msg 1212
foreach path $libs {
  read_liberty $path
}
read_verilog $netlist
link_design mfsr_lane

# Port delays stay at the clock edge, because the tree's mean arrival
# changes no slew, so clock_tree_built is left unset for the helper.
dict for {name value} $vars {
  set ::$name $value
  set ::env($name) $value
}
foreach path $sdc_files {
  if {[catch {uplevel #0 [list source $path]} message]} {
    fail "$path: $message"
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# The period as read must be that of the run, which also shows that the
# SDC's times were taken in ps.
set run_clocks {}
set run_slews  {}
foreach line [split [read_file $tsv] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    clock {
      dict set run_clocks [lindex $fields 1] [lindex $fields 2]
    }
    register {
      dict set run_slews [lindex $fields 1] [lrange $fields 6 7]
    }
  }
}
if {![dict exists $run_clocks merge_clk] || ![string is double -strict [dict get $run_clocks merge_clk]]} {
  fail "no merge_clk period in $tsv"
}
set clock [get_clocks -quiet merge_clk]
if {$clock eq "" || abs([get_property $clock period] - 1000.0 * [dict get $run_clocks merge_clk]) > 0.01} {
  fail "merge_clk is not read with the period of the run ([dict get $run_clocks merge_clk] ns)"
}

# ------------------------------------------------------------------
# SRAM clock paths
# ------------------------------------------------------------------

set sram_masters {fakeram_256x64 fakeram7_128x64}
set sram_count   $::env(SRAM_SLEW_COUNT)
if {![string is integer -strict $sram_count] || $sram_count <= 0} {
  fail "unparsed SRAM count '$sram_count'"
}

set srams {}
foreach master $sram_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    lappend srams $cell
  }
}
if {[llength $srams] != $sram_count} {
  fail "[llength $srams] SRAMs of $sram_masters, expected $sram_count"
}

proc master_of {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

proc name_of {pin} {
  get_full_name $pin
}

# The single cell output that drives the net of a pin, and the number of
# input pins on that net
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    fail "[name_of $pin] is on no net"
  }
  if {[llength [get_ports -quiet -of_objects $net]]} {
    fail "[name_of $pin] is driven from a port, net [get_full_name $net]"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    fail "[name_of $pin] has [llength $drivers] drivers on net [get_full_name $net]"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  return [list [lindex $drivers 0] [llength $loads]]
}

# Input pins of a cell that the clock reaches, of which a buffer or a
# gate has exactly one
proc clock_inputs {pin {single 1}} {
  set inputs {}
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[llength [get_property $input clocks]]} {
      lappend inputs $input
    }
  }
  if {![llength $inputs] || ($single && [llength $inputs] != 1)} {
    fail "the clock reaches [llength $inputs] inputs of [get_full_name [get_cells -of_objects $pin]]"
  }
  return $inputs
}

proc is_buffer {pin} {
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# Each SRAM clock pin must be driven by an integrated clock gate of its
# own, and that gate's clock pin by a buffer of its own, which the tree
# feeds.
section "Clock paths"
set paths {}
set nets {}
foreach sram $srams {
  set clock_pin [get_pins -quiet -of_objects $sram -filter "is_clock == 1"]
  if {[llength $clock_pin] != 1} {
    fail "[get_full_name $sram] has [llength $clock_pin] clock pins"
  }
  set sram_name [get_full_name $sram]
  set path [list SRAM $clock_pin]

  lassign [driver_of $clock_pin] output loads
  if {![string match ICG* [master_of $output]]} {
    fail "the clock of $sram_name is not gated: [name_of $clock_pin] is driven by\
      [name_of $output] ([master_of $output])"
  }
  if {$loads != 1} {
    fail "the clock gate [name_of $output] of $sram_name drives $loads pins"
  }
  set gate_input [clock_inputs $output]
  lappend path gate $output gate $gate_input
  lappend nets $clock_pin $output

  lassign [driver_of $gate_input] output loads
  if {![is_buffer $output] || $loads != 1} {
    fail "[name_of $gate_input] is not driven by a clock buffer of its own\
      ([name_of $output], [master_of $output], $loads loads)"
  }
  set feed_input [clock_inputs $output]
  lappend path buffer $output buffer $feed_input
  lappend nets $gate_input $output

  lassign [driver_of $feed_input] output loads
  lappend path tree $output
  foreach tree_input [clock_inputs $output 0] {
    lappend path tree $tree_input
  }
  lappend nets $feed_input $output

  dict set paths $sram_name $path
  puts $report "$sram_name ([get_property $sram ref_name])"
  foreach {part pin} $path {
    puts $report [format "    %-7s %-48s %s" $part [name_of $pin] [master_of $pin]]
  }
}

# A net without parasitics would give the ideal wire's slew and pass
# silently, so every net on the paths must be annotated.
set text [captured report_parasitic_annotation -report_unannotated]
set lines [split [string trim $text] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
  fail "unparsed annotation report: [lindex $lines 0]"
}
set bare {}
set partial -1
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial]} {
    continue
  }
  dict set bare $name 1
}
if {$partial < 0} {
  fail "annotation report without a count of partially annotated drivers"
}
foreach {load driver} $nets {
  if {[dict exists $bare [name_of $driver]]} {
    fail "the net from [name_of $driver] to [name_of $load] has no parasitics in $spef"
  }
}
puts $report "\nevery net on the paths is annotated ($unannotated unannotated and $partial partially annotated drivers in the design)"

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------

# The larger of the rising and falling slew, late, in ps
proc slew_of {pin} {
  if {[lsearch -exact [get_full_name [get_property $pin clocks]] merge_clk] < 0} {
    fail "merge_clk does not reach [name_of $pin]"
  }
  set worst {}
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {![string is double -strict $value] || $value <= 0} {
      fail "unparsed $edge slew '$value' at [name_of $pin]"
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

section "Slew"
puts $report [format "%-48s %-7s %-3s %-7s %8s %8s  %s" pin part cor mode "slew ps" "limit" verdict]
set worst {}
set rows {}
dict for {sram_name path} $paths {
  foreach {part pin} $path {
    set slew [slew_of $pin]
    set verdict pass
    if {$slew > $limit} {
      set verdict FAIL
      set failed 1
    }
    set line [format "%-48s %-7s %-3s %-7s %8.2f %8.2f  %s" [name_of $pin] $part $corner $mode $slew $limit $verdict]
    puts $report $line
    lappend rows $line
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew [name_of $pin]]
    }
  }
}

# The SRAM clock pins are registers to the sign-off, whose timing run
# lists their slew in ns. Each must agree with the value read here.
section "Comparison with sign-off"
puts $report [format "%-48s %8s %8s" "SRAM clock pin" "here" "sign-off"]
dict for {sram_name path} $paths {
  set pin  [lindex $path 1]
  set name [name_of $pin]
  if {![dict exists $run_slews $name]} {
    fail "no register line for $name in $tsv"
  }
  set pair [dict get $run_slews $name]
  if {[llength $pair] != 2 || ![string is double -strict [lindex $pair 0]] || ![string is double -strict [lindex $pair 1]]} {
    fail "unparsed register line for $name in $tsv"
  }
  set theirs [expr {1000.0 * max([lindex $pair 0], [lindex $pair 1])}]
  set ours   [slew_of $pin]
  puts $report [format "%-48s %8.2f %8.2f" $name $ours $theirs]
  if {abs($ours - $theirs) > 0.5} {
    puts $results [format "%-6s %-3s %-7s FAIL  %s" error $corner $mode \
      [format "%s reads %.2f ps here and %.2f ps in the sign-off run" $name $ours $theirs]]
    set failed 1
  }
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

foreach line $rows {
  puts $results $line
}
close $results
puts [format "sram clock slew: %s %s, worst %.2f ps at %s, limit %.2f ps" $mode $corner {*}$worst $limit]
puts $report "\nend of report"
close $report

if {$failed} {
  exit 1
}
