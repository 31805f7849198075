# ------------------------------------------------------------------
# drop_outputs.tcl : copy of a netlist without some top outputs
# ------------------------------------------------------------------

# tclsh tools/drop_outputs.tcl IN.v OUT.v TOP PORT ..
# The equivalence checker compares every output, and the scan outputs
# are tied in the RTL until the layout stitches the chains. The ports
# become plain wires, so their tie cells stay connected.
if {[llength $argv] < 4} {
  puts stderr "usage: tclsh drop_outputs.tcl IN.v OUT.v TOP PORT .."
  exit 2
}
set ports [lassign $argv source target top]

set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\)\\s*;" $text whole list]} {
  puts stderr "drop_outputs: module $top not found in $source"
  exit 1
}
set names [lmap name [split [string range $text {*}$list] ","] { string trim $name }]
foreach port $ports {
  set at [lsearch -exact $names $port]
  if {$at < 0} {
    puts stderr "drop_outputs: $top has no port $port"
    exit 1
  }
  set names [lreplace $names $at $at]
  set declaration "(?n)^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
  if {![regsub $declaration $text "\\1wire\\2 $port;" text]} {
    puts stderr "drop_outputs: $port of $top is not declared as an output"
    exit 1
  }
}
regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\)\\s*;" $text whole list
set text [string replace $text {*}$list [join $names ", "]]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
