# ------------------------------------------------------------------
# restrict_kit.tcl : restricted ASAP7 Liberty and LEF copies
# ------------------------------------------------------------------

if {[llength $argv] > 1} {
  puts stderr "usage: tclsh restrict_kit.tcl ?output_folder?"
  exit 2
}
if {![info exists env(FLOW_HOME)]} {
  puts stderr "restrict_kit: FLOW_HOME is not set"
  exit 2
}

set platform   [file join $env(FLOW_HOME) platforms asap7]
set output     [file normalize [expr {[llength $argv] ? [lindex $argv 0] : "build/kit"}]]
set lib_source [file join $platform lib NLDM]
set lef_source [file join $platform lef]

# ------------------------------------------------------------------
# Approved list rule
# ------------------------------------------------------------------

# The xp33 drives go in every group. CKINVDCx5p33 and ICGx5p33DC have
# a p33 drive without the leading x, so they stay.
proc barred {cell} {
  if {[string match *xp33_ASAP7_* $cell]} {
    return 1
  }
  return [regexp {^(AOI|OAI)(33|333)x} $cell]
}

proc physical_only {cell} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $cell]
}

# ------------------------------------------------------------------
# File access
# ------------------------------------------------------------------

proc read_text {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return [encoding convertfrom utf-8 $data]
}

proc write_text {path text} {
  set data [encoding convertto utf-8 $text]
  if {[string match *.gz $path]} {
    set data [zlib gzip $data -level 6]
  }
  set temporary $path.partial
  set channel [open $temporary wb]
  puts -nonewline $channel $data
  close $channel
  file rename -force $temporary $path
}

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

# Returns {text kept removed}. Cell groups are found by brace matching,
# so a file whose braces do not balance is refused.
proc restrict_liberty {path} {
  set text [read_text $path]

  set stack {}
  set depth [dict create]
  set close [dict create]
  foreach pair [regexp -all -indices -inline {[{}]} $text] {
    set at [lindex $pair 0]
    if {[string index $text $at] eq "\{"} {
      dict set depth $at [llength $stack]
      lappend stack $at
    } else {
      if {![llength $stack]} {
        error "$path: unmatched closing brace at offset $at"
      }
      dict set close [lindex $stack end] $at
      set stack [lreplace $stack end end]
    }
  }
  if {[llength $stack]} {
    error "$path: [llength $stack] unclosed braces"
  }

  set header {(?n)^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{}
  set pieces {}
  set from 0
  set kept {}
  set removed {}
  foreach {whole name} [regexp -all -indices -inline $header $text] {
    set cell [string range $text {*}$name]
    set open [lindex $whole 1]
    if {[dict get $depth $open] != 1} {
      error "$path: cell $cell is not a group of the library"
    }
    if {![barred $cell]} {
      lappend kept $cell
      continue
    }
    lappend removed $cell
    set end [dict get $close $open]
    if {[string index $text [expr {$end + 1}]] eq "\n"} {
      incr end
    }
    lappend pieces [string range $text $from [expr {[lindex $whole 0] - 1}]]
    set from [expr {$end + 1}]
  }
  lappend pieces [string range $text $from end]
  if {![llength $kept]} {
    error "$path: no cell group found"
  }
  return [list [join $pieces ""] $kept $removed]
}

# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

proc restrict_lef {path} {
  set text [read_text $path]
  set pieces {}
  set from 0
  set kept {}
  set removed {}
  foreach {whole name} [regexp -all -indices -inline {(?n)^MACRO[ \t]+(\S+)[ \t]*$} $text] {
    set cell [string range $text {*}$name]
    if {![barred $cell]} {
      lappend kept $cell
      continue
    }
    set start [lindex $whole 0]
    if {![regexp -indices -start $start "(?n)^END\[ \t\]+$cell\[ \t\]*\n+" $text ending]} {
      error "$path: MACRO $cell has no END line"
    }
    lappend removed $cell
    lappend pieces [string range $text $from [expr {$start - 1}]]
    set from [expr {[lindex $ending 1] + 1}]
  }
  lappend pieces [string range $text $from end]
  if {![llength $kept]} {
    error "$path: no MACRO found"
  }
  return [list [join $pieces ""] $kept $removed]
}

# ------------------------------------------------------------------
# Restricted copies
# ------------------------------------------------------------------

file mkdir [file join $output lib] [file join $output lef]

set approved [dict create]
set removed_all [dict create]
set liberty_cells [dict create]

foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    foreach corner {SS TT FF} {
      # The kit keeps some older names as links to a newer file, and the
      # flow's settings use the older names, so the links are copied too.
      set files {}
      set links {}
      foreach path [glob -nocomplain -directory $lib_source asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
        if {[file type $path] eq "link"} {
          lappend links $path
        } else {
          lappend files $path
        }
      }
      if {[llength $files] != 1} {
        puts stderr "restrict_kit: expected one $group $vt $corner library, found [llength $files]"
        exit 1
      }
      set source [lindex $files 0]
      lassign [restrict_liberty $source] text kept removed
      write_text [file join $output lib [file tail $source]] $text
      foreach link $links {
        if {[file tail [file readlink $link]] ne [file tail $source]} {
          puts stderr "restrict_kit: $link does not lead to [file tail $source]"
          exit 1
        }
        set copy [file join $output lib [file tail $link]]
        file delete $copy
        file link -symbolic $copy [file tail $source]
      }
      foreach cell $kept {
        dict set approved $cell 1
        dict set liberty_cells $cell 1
      }
      foreach cell $removed {
        dict set removed_all $cell 1
      }
      puts [format "%-48s %4d kept %3d removed" [file tail $source] [llength $kept] [llength $removed]]
    }
  }
}

foreach vt {R L SL} {
  set source [file join $lef_source asap7sc7p5t_28_${vt}_1x_220121a.lef]
  if {![file exists $source]} {
    puts stderr "restrict_kit: $source not found"
    exit 1
  }
  lassign [restrict_lef $source] text kept removed
  write_text [file join $output lef [file tail $source]] $text
  foreach cell $kept {
    if {![dict exists $liberty_cells $cell] && ![physical_only $cell]} {
      puts stderr "restrict_kit: $cell has a layout view but no Liberty view"
      exit 1
    }
    dict set approved $cell 1
  }
  foreach cell $removed {
    dict set removed_all $cell 1
  }
  puts [format "%-48s %4d kept %3d removed" [file tail $source] [llength $kept] [llength $removed]]
}

# ------------------------------------------------------------------
# Unchanged views
# ------------------------------------------------------------------

# Technology and SRAM views are copied as they are, so that every stage
# reads its whole kit from one folder.
file copy -force [file join $lef_source asap7_tech_1x_201209.lef] [file join $output lef]
foreach macro {fakeram_256x64 fakeram7_128x64} {
  file copy -force [file join $lef_source $macro.lef] [file join $output lef]
  file copy -force [file join $lib_source $macro.lib] [file join $output lib]
}

# ------------------------------------------------------------------
# Cell lists
# ------------------------------------------------------------------

foreach cell [dict keys $approved] {
  if {[barred $cell]} {
    puts stderr "restrict_kit: $cell is barred but still in the copies"
    exit 1
  }
}

set channel [open [file join $output approved_cells.txt] w]
puts $channel "# Approved standard cells of the restricted ASAP7 kit (RVT, LVT, SLVT)"
puts $channel "# Written by scripts/kit/restrict_kit.tcl"
foreach cell [lsort [dict keys $approved]] {
  puts $channel $cell
}
close $channel

set channel [open [file join $output removed_cells.txt] w]
puts $channel "# Cells removed from the ASAP7 kit by the approved list"
puts $channel "# Written by scripts/kit/restrict_kit.tcl"
foreach cell [lsort [dict keys $removed_all]] {
  puts $channel $cell
}
close $channel

puts "approved [dict size $approved] cells, removed [dict size $removed_all], in $output"
