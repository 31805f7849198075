# ------------------------------------------------------------------
# layout_picture.tcl : PNG picture of a placed DEF
# ------------------------------------------------------------------

foreach name {PICTURE_KIT PICTURE_DEF PICTURE_PNG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "layout_picture: $name is not set"
    exit 1
  }
}
set kit     $::env(PICTURE_KIT)
set picture [file normalize $::env(PICTURE_PNG)]
set width   1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set blocks {}
if {[info exists ::env(PICTURE_BLOCKS)]} {
  set blocks $::env(PICTURE_BLOCKS)
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Technology LEF first, then cells, macros and hardened blocks
set tech_lefs [glob -nocomplain -directory $kit/lef *tech*.lef]
set cell_lefs [lsort [glob -nocomplain -directory $kit/lef *.lef]]
if {[llength $tech_lefs] != 1 || [llength $cell_lefs] < 2} {
  puts stderr "layout_picture: no technology and cell LEFs under $kit/lef"
  exit 1
}
read_lef [lindex $tech_lefs 0]
foreach lef $cell_lefs {
  if {$lef ni $tech_lefs} {
    read_lef $lef
  }
}
foreach lef $blocks {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# Supply nets are hidden, so that cells and macros
# show and the file stays small.
file delete $picture
set options [list -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false}]

# PICTURE_MARK is a glob pattern of instance names (spare_* for the spare
# groups), drawn in the highlight colour over cells without their routing.
# Highlights exist only in the graphical mode, so that picture is saved
# from a script run inside it.
set pattern ""
if {[info exists ::env(PICTURE_MARK)]} {
  set pattern $::env(PICTURE_MARK)
}
if {$pattern eq ""} {
  save_image {*}$options $picture
} else {
  set marked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr marked
    }
  }
  if {$marked == 0} {
    puts stderr "layout_picture: no instance matches $pattern"
    exit 1
  }
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  gui::show "select -type Inst -name [list $pattern] -highlight 1\n[list save_image {*}$options $picture]" false
  puts "marked $marked instances matching $pattern"
}

if {![file exists $picture]} {
  puts stderr "layout_picture: no picture written"
  exit 1
}
puts "picture $::env(PICTURE_PNG), [file size $picture] bytes"
