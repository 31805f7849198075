# ------------------------------------------------------------------
# settings.tcl : kit, paths and procedures shared by layout stages
# ------------------------------------------------------------------

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

set kit_dir      [setting KIT_DIR      $flow_root/build/kit]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set pnr_dir      [setting PNR_DIR      $flow_root/build/pnr]

set_thread_count [setting PNR_THREADS 8]

source [file join [file dirname [info script]] checks.tcl]

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

# The stages time setup at the slow corner alone. A timing view of a
# block is written in a session of its own for each corner, since views
# written with several corners loaded mix their clock-to-output times.
set corner          [setting PNR_CORNER slow]
set corner_patterns {slow *_SS_* typical *_TT_* fast *_FF_*}
if {![dict exists $corner_patterns $corner]} {
  error "unknown corner $corner"
}
set corner_pattern  [dict get $corner_patterns $corner]
set cell_vts        {R L SL}
set macro_masters   {fakeram_256x64 fakeram7_128x64}
set tap_master      TAPCELL_ASAP7_75t_R
set tie_low         {TIELOx1_ASAP7_75t_R L}
set site_name       asap7sc7p5t
set row_height      0.270
set site_width      0.054

proc kit_files {pattern} {
  set files [lsort [glob -nocomplain -directory $::kit_dir {*}$pattern]]
  if {[llength $files] == 0} {
    error "no kit file matches $pattern under $::kit_dir"
  }
  return $files
}

proc corner_libs {pattern} {
  # Where the kit holds two releases of a library, the later one is read
  set newest {}
  foreach lib [kit_files [list lib/*_RVT$pattern lib/*_LVT$pattern lib/*_SLVT$pattern]] {
    dict set newest [regsub {_nldm_.*$} [file tail $lib] ""] $lib
  }
  set libs [dict values $newest]
  foreach macro $::macro_masters {
    lappend libs [kit_files lib/$macro.lib*]
  }
  return $libs
}

# With no corners named, the session has the one corner of PNR_CORNER.
# Repair after the clock tree names slow and fast, and the SRAMs' typical
# views then stand in both.
proc read_kit {{corners {}}} {
  read_lef [kit_files lef/*tech*.lef]
  foreach vt $::cell_vts {
    read_lef [kit_files lef/asap7sc7p5t_28_${vt}_*.lef]
  }
  foreach macro $::macro_masters {
    read_lef [kit_files lef/$macro.lef]
  }
  if {[llength $corners] == 0} {
    foreach lib [corner_libs $::corner_pattern] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [corner_libs [dict get $::corner_patterns $name]] {
      read_liberty -corner $name $lib
    }
  }
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# Uncertainty and derates, the SRAMs' typical-only derate among them,
# come from the constraints.
proc read_constraints {sdc} {
  read_checked_sdc $sdc
  source $::platform_dir/setRC.tcl
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# The kit's technology LEF gives the cuts no resistance, so the via
# resistances of the platform's RC settings (in ohms) are written into
# the technology before each extraction, as the sign-off's extraction
# does, and the routed stages' timing comes nearer to the sign-off's.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc extract_routed {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

proc load_stage {level stage sdc {block_libs {}} {corners {}}} {
  read_kit $corners
  foreach lib $block_libs {
    read_liberty $lib
  }
  read_db $::pnr_dir/$level/$stage.odb
  read_constraints $sdc
}

proc save_stage {level stage} {
  file mkdir $::pnr_dir/$level
  write_db  $::pnr_dir/$level/$stage.odb
  write_def $::pnr_dir/$level/$stage.def
  puts "saved $level $stage"
}

proc macros_of {master} {
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend found [get_full_name $port]
    }
  }
  return [lsort -unique $found]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Beyond the restricted kit, the platform's own bars: the weak x1p and xp
# drives, scan flops and clock gates, which only the netlist places.
set dont_use_cells {*xp33*_ASAP7* AOI33* OAI33* AOI333* OAI333* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc report_stage {level stage} {
  set reports $::pnr_dir/$level/reports
  file mkdir $reports
  set report [open $reports/$stage.timing.rpt w]
  puts $report "worst slack [format %.1f [sta::worst_slack -max]]"
  puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]]"
  puts $report "worst hold slack [format %.1f [sta::worst_slack -min]]"
  close $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 >> $reports/$stage.timing.rpt
  foreach master $::macro_masters {
    set reads {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      lappend reads {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }
    file delete $reports/$stage.$master.rpt
    if {[llength $reads] == 0} {
      continue
    }
    set paths [find_timing_paths -through $reads -path_delay max -group_path_count 1]
    dict set ::sram_read_slack $master [get_property [lindex $paths 0] slack]
    puts [format "%s %s: %s read path slack %.1f ps" $level $stage $master [get_property [lindex $paths 0] slack]]
    report_checks -path_delay max -through $reads -digits 1 > $reports/$stage.$master.rpt
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * [standard_cell_area] / ($core_area - [macro_area])}]
  puts [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps, utilization %.1f%%" \
    $level $stage [sta::worst_slack -max] [sta::total_negative_slack -max] $utilization]
  set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated" : "ideal"}]
  puts [format "%s %s: worst hold slack %.1f ps (%s clocks), cell area %.1f um2, %d instances" \
    $level $stage [sta::worst_slack -min] $clocks [standard_cell_area] [llength [[ord::get_db_block] getInsts]]]
  report_gate_enables $level $stage
  report_stream_windows $level $stage
}

# Clock gate enables, against the gate's own clock pin
proc report_gate_enables {level stage} {
  foreach pin [get_pins -quiet -hierarchical */ENA] {
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {![llength $ends]} {
      puts [format "%s %s: gate %s enable untimed" $level $stage [get_full_name $pin]]
      continue
    }
    set end [lindex $ends 0]
    puts [format "%s %s: gate %s enable slack %.1f ps, clock pin at %.1f ps" $level $stage \
      [get_full_name $pin] [get_property $end slack] [expr {1e12 * [[$end target_clk_path] arrival]}]]
  }
}

# Input stream window: pin-to-register path against the mean register
# arrival. Its 619 ps input delay and the 5% derate on both sides leave
# an SS path of at most 202 - 0.10 L_SS and an FF path of at least
# 24 + 0.10 L_FF, so the window is read once the tree is built.
proc report_stream_windows {level stage} {
  if {![llength [get_ports -quiet s_axis_tvalid]] || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  foreach {label patterns} {
    "input stream"  {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tdest* s_axis_tuser*}
    "m_axis_tready" {m_axis_tready}
  } {
    foreach side {max min} {
      set worst_slack 1e9
      set longest 0.0
      set shortest 1e9
      foreach port [get_ports $patterns] {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
          continue
        }
        set end [lindex $ends 0]
        set delay [expr {1e12 * ([$end data_arrival_time] - [[[$end path] start_path] arrival])}]
        set worst_slack [expr {min($worst_slack, [get_property $end slack])}]
        set longest [expr {max($longest, $delay)}]
        set shortest [expr {min($shortest, $delay)}]
      }
      puts [format "%s %s: %s %s, worst slack %.1f ps, pin to register %.1f to %.1f ps" \
        $level $stage $label [dict get {max setup min hold} $side] $worst_slack $shortest $longest]
    }
  }
  foreach corner {slow fast} {
    puts [format "%s %s: merge_clk mean register arrival %.1f ps at the %s corner" $level $stage \
      [mean_clock_arrival merge_clk $corner] $corner]
  }
  foreach side {max min} {
    set worst_slack 1e9
    foreach port [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tdest*}] {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
      if {[llength $ends]} {
        set worst_slack [expr {min($worst_slack, [get_property [lindex $ends 0] slack])}]
      }
    }
    puts [format "%s %s: output stream and s_axis_tready %s, worst slack %.1f ps" $level $stage [dict get {max setup min hold} $side] $worst_slack]
  }
}
