# ------------------------------------------------------------------
# count_cells.tcl : approved-list and SLVT count for one level
# ------------------------------------------------------------------

set usage "usage: tclsh count_cells.tcl -level NAME -approved LIST ?-top MODULE? ?-macros PATTERNS? ?-report FILE? NETLIST.v|LAYOUT.def"

set level    ""
set approved_file ""
set top      ""
set report   ""
set macro_patterns {fakeram* mfsr_lane}
set source   ""
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -level    { set argv [lassign $argv level] }
    -approved { set argv [lassign $argv approved_file] }
    -top      { set argv [lassign $argv top] }
    -macros   { set argv [lassign $argv macro_patterns] }
    -report   { set argv [lassign $argv report] }
    default {
      if {$source ne "" || [string match -* $word]} {
        puts stderr $usage
        exit 2
      }
      set source $word
    }
  }
}
if {$level eq "" || $approved_file eq "" || $source eq ""} {
  puts stderr $usage
  exit 2
}

# The specification's bar on SLVT instances, in percent
set slvt_limit 25.0

proc fail {message} {
  puts stderr "count_cells: $message"
  exit 2
}

proc read_file {path} {
  if {![file isfile $path]} {
    fail "$path not found"
  }
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return $data
}

# ------------------------------------------------------------------
# Approved list
# ------------------------------------------------------------------

set approved [dict create]
foreach line [split [read_file $approved_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  dict set approved $line 1
}
if {![dict size $approved]} {
  fail "$approved_file holds no cell"
}

# ------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------

# Returns {module {cell count ..} ..} for every module of a gate-level
# Verilog netlist. Escaped names are replaced first, since they may hold
# any character, semicolons too.
proc verilog_modules {text} {
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {\\\S+} $text "escaped_name" text
  regsub -all {\(\*.*?\*\)} $text "" text

  set modules [dict create]
  set current ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    while {[regexp {^endmodule\s*(.*)$} $statement -> statement]} {
      set current ""
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^(module|macromodule)\s+([A-Za-z_][\w$]*)} $statement -> _ name]} {
      if {$current ne ""} {
        error "module $name starts inside $current"
      }
      set current $name
      dict set modules $current {}
      continue
    }
    if {$current eq ""} {
      if {[regexp {^`} $statement]} {
        continue
      }
      error "text outside a module: [string range $statement 0 60]"
    }
    if {[regexp {^(input|output|inout|wire|tri|reg|supply0|supply1|assign|parameter|localparam|wand|wor)\M} $statement]} {
      continue
    }
    if {![regexp {^([A-Za-z_][\w$]*)\s*(#\s*\(.*\))?\s*([A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(} $statement -> cell _ instance]} {
      error "unreadable statement in $current: [string range $statement 0 60]"
    }
    dict update modules $current counts {
      dict incr counts $cell
    }
  }
  if {$current ne ""} {
    error "module $current has no endmodule"
  }
  return $modules
}

# Returns the declared count and the body of the COMPONENTS section
proc def_components {text} {
  if {![regexp -indices {(?n)^\s*COMPONENTS\s+(\d+)\s*;} $text header declared]} {
    error "no COMPONENTS section"
  }
  set start [lindex $header 1]
  if {![regexp -indices -start $start {(?n)^\s*END\s+COMPONENTS} $text ending]} {
    error "COMPONENTS has no END"
  }
  return [list [string range $text {*}$declared] [string range $text $start [lindex $ending 0]]]
}

# Returns {cell count ..} of the COMPONENTS section of a DEF.
proc def_counts {text} {
  lassign [def_components $text] expected body
  set counts [dict create]
  set found 0
  foreach {whole cell} [regexp -all -inline {(?n)^\s*-\s+\S+\s+(\S+)} $body] {
    dict incr counts $cell
    incr found
  }
  if {$found != $expected} {
    error "COMPONENTS declares $expected instances and lists $found"
  }
  return $counts
}

# Returns {instance cell ..} of every spare cell, named spare_*. Only a
# flat netlist or a DEF holds them, so names inside modules are not
# expanded.
proc spare_cells {text is_def} {
  set spares [dict create]
  if {$is_def} {
    set body [lindex [def_components $text] 1]
    foreach {whole instance cell} [regexp -all -inline {(?n)^\s*-\s+\\?(spare_\S+)\s+(\S+)} $body] {
      dict set spares [string map {\\ ""} $instance] $cell
    }
  } else {
    foreach {whole cell instance} [regexp -all -inline {(?n)^\s*([A-Za-z_][\w$]*)\s+\\?(spare_[^\s(]+)\s*\(} $text] {
      dict set spares $instance $cell
    }
  }
  return $spares
}

# Returns {instance {net ..} ..} of every spare cell named on a net of
# the NETS section of a DEF
proc spare_nets {text} {
  if {![regexp -indices {(?n)^\s*NETS\s+\d+\s*;} $text header]} {
    error "no NETS section"
  }
  set start [lindex $header 1]
  if {![regexp -indices -start $start {(?n)^\s*END\s+NETS} $text ending]} {
    error "NETS has no END"
  }
  set body [string range $text $start [lindex $ending 0]]
  set nets [dict create]
  foreach entry [split $body ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> net]} {
      continue
    }
    set head [lindex [split $entry +] 0]
    foreach {whole instance} [regexp -all -inline {\(\s*\\?(spare_\S+)\s+\S+\s*\)} $head] {
      dict lappend nets [string map {\\ ""} $instance] [string map {\\ ""} $net]
    }
  }
  return $nets
}

# A spare gate or flip-flop is used once none of its pins is left on its
# group's tie net. A tie-high cell is used once it drives a net, and a
# tie-low cell once it drives one other than the tie net.
proc spare_used {instance nets} {
  if {![regexp {^spare_([a-z]+\d+)_(\w+)$} $instance -> group role]} {
    return 0
  }
  set on [expr {[dict exists $nets $instance] ? [dict get $nets $instance] : {}}]
  set tie spare_${group}_tie
  switch -- $role {
    tiehi   { return [expr {[llength $on] > 0}] }
    tielo   { return [expr {[llength [lsearch -all -inline -not -exact $on $tie]] > 0}] }
    default { return [expr {$tie ni $on}] }
  }
}

# Cell counts of the top module, with every level of hierarchy below it
# expanded. Cells that the netlist does not define stay as they are.
proc expand {modules module {seen {}}} {
  if {$module in $seen} {
    error "module $module instantiates itself"
  }
  set total [dict create]
  dict for {cell count} [dict get $modules $module] {
    if {[dict exists $modules $cell]} {
      dict for {inner number} [expand $modules $cell [linsert $seen end $module]] {
        dict incr total $inner [expr {$count * $number}]
      }
    } else {
      dict incr total $cell $count
    }
  }
  return $total
}

set text [read_file $source]
if {[regexp {\.def(\.gz)?$} $source]} {
  if {[catch {def_counts $text} counts]} {
    fail "$source: $counts"
  }
  set spares [spare_cells $text 1]
  if {[catch {spare_nets $text} spare_connections]} {
    fail "$source: $spare_connections"
  }
} elseif {[regexp {\.v(\.gz)?$} $source]} {
  if {[catch {verilog_modules $text} modules]} {
    fail "$source: $modules"
  }
  if {$top eq ""} {
    set top $level
  }
  if {![dict exists $modules $top]} {
    fail "$source: module $top not found"
  }
  set counts [expand $modules $top]
  set spares [spare_cells $text 0]
} else {
  fail "$source: neither a Verilog netlist (.v) nor a DEF (.def)"
}

# ------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------

set total 0
set macros 0
set physical 0
set logic 0
set by_vt [dict create R 0 L 0 SL 0]
set outside [dict create]
dict for {cell count} $counts {
  incr total $count
  set is_macro 0
  foreach pattern $macro_patterns {
    if {[string match $pattern $cell]} {
      set is_macro 1
    }
  }
  if {$is_macro} {
    incr macros $count
    continue
  }
  if {![dict exists $approved $cell]} {
    dict incr outside $cell $count
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical $count
    continue
  }
  incr logic $count
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    dict incr by_vt $vt $count
  }
}
if {$logic == 0} {
  fail "$source: no standard cell found"
}

# Spare cells are counted in every figure above as well
set spare_by_cell [dict create]
set spare_used_by_cell [dict create]
set spare_groups [dict create]
dict for {instance cell} $spares {
  dict incr spare_by_cell $cell
  if {[info exists spare_connections] && [spare_used $instance $spare_connections]} {
    dict incr spare_used_by_cell $cell
    lappend spares_used $instance
  }
  if {[regexp {^spare_([a-z]+\d+)_} $instance -> group]} {
    dict set spare_groups $group 1
  }
}
set spare_count [dict size $spares]

set outside_count [tcl::mathop::+ 0 {*}[dict values $outside]]
set slvt [dict get $by_vt SL]
set slvt_pct [expr {100.0 * $slvt / $logic}]
set pass [expr {$outside_count == 0 && $slvt_pct <= $slvt_limit}]

set lines {}
lappend lines "level             $level"
lappend lines "source            $source"
lappend lines "instances         $total"
lappend lines "macros and blocks $macros"
lappend lines "tap, fill, decap  $physical"
lappend lines "standard cells    $logic"
lappend lines "RVT               [dict get $by_vt R]"
lappend lines "LVT               [dict get $by_vt L]"
lappend lines "SLVT              $slvt"
lappend lines [format "SLVT share        %.2f%% (at most %.0f%%)" $slvt_pct $slvt_limit]
lappend lines "outside the list  $outside_count (must be 0)"
foreach cell [lsort [dict keys $outside]] {
  lappend lines [format "  %-32s %d" $cell [dict get $outside $cell]]
}
lappend lines "spare groups      [dict size $spare_groups]"
lappend lines "spare cells       $spare_count"
lappend lines [format "spare share       %.2f%% of standard cells" [expr {100.0 * $spare_count / $logic}]]
if {[info exists spare_connections]} {
  # Kinds of spare cell, with those in use and those left
  lappend lines "spare cells used  [tcl::mathop::+ 0 {*}[dict values $spare_used_by_cell]]"
  foreach cell [lsort [dict keys $spare_by_cell]] {
    set all  [dict get $spare_by_cell $cell]
    set used [expr {[dict exists $spare_used_by_cell $cell] ? [dict get $spare_used_by_cell $cell] : 0}]
    lappend lines [format "  %-32s %3d  used %3d  left %3d" $cell $all $used [expr {$all - $used}]]
  }
  foreach instance [lsort [expr {[info exists spares_used] ? $spares_used : {}}]] {
    lappend lines "  used $instance"
  }
} else {
  foreach cell [lsort [dict keys $spare_by_cell]] {
    lappend lines [format "  %-32s %d" $cell [dict get $spare_by_cell $cell]]
  }
}
lappend lines "result            [expr {$pass ? "PASS" : "FAIL"}]"

puts [join $lines \n]
if {$report ne ""} {
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
}
exit [expr {$pass ? 0 : 1}]
