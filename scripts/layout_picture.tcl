# ------------------------------------------------------------------
# layout_picture.tcl : PNG picture of a placed DEF
# ------------------------------------------------------------------

# Run in OpenROAD with QT_QPA_PLATFORM=offscreen. PICTURE_LEFS lists the
# technology LEF first, PICTURE_DEF and PICTURE_PNG name the files.

foreach name {PICTURE_LEFS PICTURE_DEF PICTURE_PNG} {
  if {![info exists ::env($name)]} {
    puts stderr "layout_picture: $name is not set"
    exit 1
  }
}

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# Supply nets hidden, so that cells and macros show
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $::env(PICTURE_PNG)]

if {![file exists [file normalize $::env(PICTURE_PNG)]]} {
  puts stderr "layout_picture: no picture written"
  exit 1
}
puts "picture $::env(PICTURE_PNG)"
