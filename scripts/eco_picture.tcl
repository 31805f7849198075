# ------------------------------------------------------------------
# eco_picture.tcl : picture of the ECO's corner with new cells marked
# ------------------------------------------------------------------

foreach name {PICTURE_KIT PICTURE_DEF PICTURE_PNG PICTURE_AREA PICTURE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_picture: $name is not set"
    exit 1
  }
}
set kit     $::env(PICTURE_KIT)
set picture [file normalize $::env(PICTURE_PNG)]
set area    $::env(PICTURE_AREA)
set width   900

read_lef [lindex [glob -directory $kit/lef *tech*.lef] 0]
foreach lef [lsort [glob -directory $kit/lef *.lef]] {
  if {![string match *tech* $lef]} {
    read_lef $lef
  }
}
if {[info exists ::env(PICTURE_BLOCKS)]} {
  foreach lef $::env(PICTURE_BLOCKS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Cells that the ECO report lists as added, as boxes for the marker
lassign $area x0 y0 x1 y1
set scale  [expr {$width / ($x1 - $x0)}]
set height [expr {int(round(($y1 - $y0) * $scale))}]
set block  [ord::get_db_block]
set unit   [$block getDbUnitsPerMicron]
set added  {}
set channel [open $::env(PICTURE_REPORT)]
while {[gets $channel line] >= 0} {
  if {[regexp {^added\s+(\S+)} $line -> name]} {
    lappend added $name
  }
}
close $channel
set boxes [open [file rootname $picture].boxes w]
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts stderr "eco_picture: $name not in the DEF"
    exit 1
  }
  set box [$inst getBBox]
  set left   [expr {int(([$box xMin] / double($unit) - $x0) * $scale) - 2}]
  set right  [expr {int(([$box xMax] / double($unit) - $x0) * $scale) + 2}]
  set top    [expr {int(($y1 - [$box yMax] / double($unit)) * $scale) - 2}]
  set bottom [expr {int(($y1 - [$box yMin] / double($unit)) * $scale) + 2}]
  puts $boxes "rectangle $left,$top $right,$bottom"
}
close $boxes

file delete $picture
save_image -area $area -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
if {![file exists $picture]} {
  puts stderr "eco_picture: no picture written"
  exit 1
}
puts "eco_picture: [llength $added] cells marked, $width x $height pixels"
