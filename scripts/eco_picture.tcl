# ------------------------------------------------------------------
# eco_picture.tcl : ECO corner with used spares and changed nets
# ------------------------------------------------------------------

foreach name {PICTURE_KIT PICTURE_DEF PICTURE_PNG PICTURE_AREA PICTURE_CELLS PICTURE_WIRES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_picture: $name is not set"
    exit 1
  }
}
set kit     $::env(PICTURE_KIT)
set picture [file normalize $::env(PICTURE_PNG)]
set area    $::env(PICTURE_AREA)
set width   1200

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

proc names_in {file} {
  set names {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $channel
  if {[llength $names] == 0} {
    puts stderr "eco_picture: $file lists nothing"
    exit 1
  }
  return $names
}

# Pixel boxes for the marker: cells as outlines, wires as filled bars
lassign $area x0 y0 x1 y1
set scale  [expr {$width / ($x1 - $x0)}]
set block  [ord::get_db_block]
set unit   [expr {double([$block getDbUnitsPerMicron])}]

proc pixels {xmin ymin xmax ymax grow} {
  return [list \
    [expr {int(($xmin / $::unit - $::x0) * $::scale) - $grow}] \
    [expr {int(($::y1 - $ymax / $::unit) * $::scale) - $grow}] \
    [expr {int(($xmax / $::unit - $::x0) * $::scale) + $grow}] \
    [expr {int(($::y1 - $ymin / $::unit) * $::scale) + $grow}]]
}

set cells [open [file rootname $picture].cells w]
foreach name [names_in $::env(PICTURE_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    puts stderr "eco_picture: cell $name not in the DEF"
    exit 1
  }
  set box [$inst getBBox]
  lassign [pixels [$box xMin] [$box yMin] [$box xMax] [$box yMax] 10] left top right bottom
  puts $cells "rectangle $left,$top $right,$bottom"
}
close $cells

# Wire segments of the changed nets, as the routing stage listed them
set wires [open [file rootname $picture].wires w]
set drawn 0
set channel [open $::env(PICTURE_WIRES)]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 6} {
    puts stderr "eco_picture: unreadable wire line: $line"
    exit 1
  }
  lassign $line net layer xmin ymin xmax ymax
  lassign [pixels $xmin $ymin $xmax $ymax 1] left top right bottom
  puts $wires "rectangle $left,$top $right,$bottom"
  incr drawn
}
close $channel
close $wires
if {$drawn == 0} {
  puts stderr "eco_picture: no wire listed in $::env(PICTURE_WIRES)"
  exit 1
}

file delete $picture
save_image -area $area -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
if {![file exists $picture]} {
  puts stderr "eco_picture: no picture written"
  exit 1
}
puts "eco_picture: [llength [names_in $::env(PICTURE_CELLS)]] cells and $drawn wire segments marked"
