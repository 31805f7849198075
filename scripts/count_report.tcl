# ------------------------------------------------------------------
# count_report.tcl : hand-off cell counts of one routed level
# ------------------------------------------------------------------

set usage "usage: tclsh count_report.tcl LEVEL APPROVED_LIST NETLIST.v REPORT"
if {[llength $argv] != 4} {
  puts stderr $usage
  exit 2
}
lassign $argv level approved_file netlist report

set here        [file dirname [info script]]
set counter     [file join $here count_cells.tcl]
set restriction scripts/kit/restrict_kit.tcl
set slvt_limit  25.0

proc fail {message} {
  puts stderr "count_report: $message"
  exit 2
}

proc read_lines {path} {
  if {[catch {open $path r} channel]} {
    fail $channel
  }
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# ------------------------------------------------------------------
# Verdict of the project's count
# ------------------------------------------------------------------

# The count exits 1 on a figure over its limit and 2 on an input that it
# cannot read, so only 0 and 1 leave figures to report.
set status [catch {exec tclsh $counter -level $level -approved $approved_file $netlist 2>@1} output options]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 1} {
    fail "count_cells.tcl failed: $output"
  }
}
set figures [dict create]
foreach name {instances {macros and blocks} {tap, fill, decap} {standard cells} RVT LVT SLVT {outside the list}
              {spare groups} {spare cells} result} {
  if {![regexp -line "^$name +(\\d+|PASS|FAIL)\\M" $output -> value]} {
    fail "count_cells.tcl printed no line for '$name'"
  }
  dict set figures $name $value
}

# ------------------------------------------------------------------
# Instances by cell
# ------------------------------------------------------------------

set approved [dict create]
foreach line [read_lines $approved_file] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    dict set approved $line 1
  }
}

# The netlist is flat, as the database writes it, with one instance
# statement opening on each line that starts with a cell name.
set by_cell [dict create]
set spare_by_cell [dict create]
set spare_groups [dict create]
set modules 0
foreach line [read_lines $netlist] {
  if {[regexp {^module\s} $line]} {
    incr modules
    continue
  }
  if {[regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell instance]} {
    dict incr by_cell $cell
    if {[regexp {^\\?spare_} $instance]} {
      dict incr spare_by_cell $cell
    }
    if {[regexp {^\\?spare_([a-z]+\d+)_} $instance -> group]} {
      dict set spare_groups $group 1
    }
  }
}
if {$modules != 1} {
  fail "$netlist holds $modules modules, where a flat netlist holds one"
}

# Every standard cell and each threshold voltage must add up to the
# count's own figures, or the two readings of the netlist disagree.
set totals [dict create all 0 standard 0 R 0 L 0 SL 0 spare 0 groups [dict size $spare_groups]]
dict for {cell count} $spare_by_cell {
  dict incr totals spare $count
}
dict for {cell count} $by_cell {
  dict incr totals all $count
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    dict incr totals standard $count
    dict incr totals $vt $count
  }
}
foreach {name key} {instances all {standard cells} standard RVT R LVT L SLVT SL {spare cells} spare {spare groups} groups} {
  if {[dict get $totals $key] != [dict get $figures $name]} {
    fail "$name: [dict get $totals $key] by cell against [dict get $figures $name] counted"
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set standard [dict get $figures {standard cells}]
proc share {count} {
  return [format "%.2f%%" [expr {100.0 * $count / $::standard}]]
}

set lines {}
lappend lines "Cell counts of $level"
lappend lines ""
lappend lines "routed netlist     $netlist"
lappend lines "approved list      $approved_file ([dict size $approved] cells)"
lappend lines "written by         $restriction"
lappend lines "counted by         scripts/count_cells.tcl"
lappend lines ""
lappend lines "Fill and tap cells are left out of the hand-off netlists and kept in the database."
lappend lines ""
lappend lines [format "%-28s %10s  %-12s %s" Figure Instances Share Limit]
lappend lines [format "%-28s %10s  %-12s %s" instances [dict get $figures instances] "" "none"]
lappend lines [format "%-28s %10s  %-12s %s" "SRAM macros and lanes" [dict get $figures {macros and blocks}] "" "none"]
lappend lines [format "%-28s %10s  %-12s %s" "tap, fill and decap cells" [dict get $figures {tap, fill, decap}] "" "none"]
lappend lines [format "%-28s %10s  %-12s %s" "standard cells" $standard "100%" "none"]
lappend lines [format "%-28s %10s  %-12s %s" "outside the approved list" [dict get $figures {outside the list}] "" "0"]
lappend lines [format "%-28s %10s  %-12s %s" RVT [dict get $figures RVT] [share [dict get $figures RVT]] "none"]
lappend lines [format "%-28s %10s  %-12s %s" LVT [dict get $figures LVT] [share [dict get $figures LVT]] "none"]
lappend lines [format "%-28s %10s  %-12s %s" SLVT [dict get $figures SLVT] [share [dict get $figures SLVT]] [format "at most %.0f%%" $slvt_limit]]
lappend lines [format "%-28s %10s  %-12s %s" "spare cells" [dict get $figures {spare cells}] [share [dict get $figures {spare cells}]] "none"]
lappend lines [format "%-28s %10s  %-12s %s" "spare groups" [dict get $figures {spare groups}] "" "none"]
lappend lines [format "%-28s %s" result [dict get $figures result]]
set summary [llength $lines]
lappend lines ""
lappend lines "Spare cells are counted in every figure above as well."
lappend lines ""
lappend lines [format "%-32s %10s" "Spare cell" Instances]
foreach cell [lsort -dictionary [dict keys $spare_by_cell]] {
  lappend lines [format "%-32s %10d" $cell [dict get $spare_by_cell $cell]]
}
lappend lines ""
lappend lines [format "%-32s %-5s %10s  %s" Cell Vt Instances Approved]
foreach cell [lsort -dictionary [dict keys $by_cell]] {
  set vt block
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> suffix]} {
    set vt [dict get {R RVT L LVT SL SLVT} $suffix]
  }
  set listed [expr {[dict exists $approved $cell] ? "yes" : ($vt eq "block" ? "n/a" : "NO")}]
  lappend lines [format "%-32s %-5s %10d  %s" $cell $vt [dict get $by_cell $cell] $listed]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 $summary] \n]
exit [expr {[dict get $figures result] eq "PASS" ? 0 : 1}]
