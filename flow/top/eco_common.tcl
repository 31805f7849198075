# ------------------------------------------------------------------
# eco_common.tcl : queries and edits for metal-only changes
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# The functional mode takes the corners' own scenes, and each test mode
# gets a scene for each corner, as in the top's timing ECO stage.
proc define_mode_scenes {} {
  set ::scenes {}
  set_mode func
  foreach corner $::repair_corners {
    dict set ::scenes $corner [list func $corner]
  }
  foreach {mode sdc} $::eco_modes {
    if {$mode eq "func"} {
      continue
    }
    set_mode $mode
    foreach corner $::repair_corners {
      set libs [concat [corner_libs [dict get $::corner_patterns $corner]] [list [dict get $::lane_views $corner]]]
      define_scene ${mode}_$corner -mode $mode -liberty $libs
      dict set ::scenes ${mode}_$corner [list $mode $corner]
    }
  }
  set_mode func
}

# Each mode's constraints are read once the clock nets carry their
# extracted load, and the parasitics are read again after them.
proc read_mode_parasitics {spef} {
  foreach scene [dict keys $::scenes] {
    read_spef -corner $scene $spef
  }
  foreach {mode sdc} $::eco_modes {
    set_mode $mode
    read_checked_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
  foreach scene [dict keys $::scenes] {
    read_spef -corner $scene $spef
  }
}

# Worst setup and hold of the whole block, of each named endpoint and of
# the paths through ::through_pins, in every scene, written as a table
set ::through_pins {}
proc report_endpoints {label endpoints file} {
  set report [open $file w]
  puts $report [format "%-13s %-8s %-6s %-46s %10s %10s" when mode corner endpoint "setup ps" "hold ps"]
  foreach {scene where} $::scenes {
    lassign $where mode corner
    set_mode $mode
    set rows [list [list block [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]]
    foreach endpoint $endpoints {
      set pin [get_pins $endpoint]
      set late  [lindex [find_timing_paths -to $pin -path_delay max -scene $scene] 0]
      set early [lindex [find_timing_paths -to $pin -path_delay min -scene $scene] 0]
      lappend rows [list $endpoint [get_property $late slack] [get_property $early slack]]
    }
    # Paths through each given pin, the new term's gate outputs
    foreach through $::through_pins {
      set pin [get_pins $through]
      set late  [lindex [find_timing_paths -through $pin -path_delay max -scene $scene] 0]
      set early [lindex [find_timing_paths -through $pin -path_delay min -scene $scene] 0]
      lappend rows [list "through $through" [get_property $late slack] [get_property $early slack]]
    }
    foreach row $rows {
      lassign $row name setup hold
      puts $report [format "%-13s %-8s %-6s %-46s %10.1f %10.1f" $label $mode $corner $name $setup $hold]
      dict set ::endpoint_table $label $mode $corner $name [list $setup $hold]
      check_result "$label setup miss at $name, $mode $corner" [expr {$setup < 0}] [format "%.1f ps" $setup]
      check_result "$label hold miss at $name, $mode $corner" [expr {$hold < 0}] [format "%.1f ps" $hold]
    }
  }
  set_mode func
  close $report
  puts "top eco: $label timing in [file tail $file]"
}

# ------------------------------------------------------------------
# Snapshots
# ------------------------------------------------------------------

proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc cells_differ {before after} {
  set count 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      puts "cell removed: $name"
      incr count
    } elseif {[dict get $after $name] ne $state} {
      puts "cell changed: $name [dict get $after $name], was $state"
      incr count
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      puts "cell added: $name $state"
      incr count
    }
  }
  return $count
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc connection_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

# Nets that are new or whose pins changed since the snapshot
proc changed_nets {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# ------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------

proc find_register {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$prefix\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one register $prefix, found [llength $found]"
  }
  return [lindex $found 0]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The nets from net back through buffers, net first
proc nets_back_through_buffers {net} {
  set nets [list $net]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $nets
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
}

# The net of word address bit (ahb_haddr bit + 2) at the data selector of
# its word address register
proc address_bit_at_register {regblock bit} {
  set pattern [format "%s.word_address\[%d\]" $regblock $bit]
  set register ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $pattern [string map [list "\\" ""] [$inst getName]]] == 0} {
      set register $inst
    }
  }
  if {$register eq ""} {
    error "no word address register for bit $bit"
  }
  set selector_out [lindex [nets_back_through_buffers [[$register findITerm D] getNet]] end]
  set selector [[driver_iterm $selector_out] getInst]
  set port [format {ahb_haddr[%d]} [expr {$bit + 2}]]
  foreach iterm [$selector getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [lindex [nets_back_through_buffers [$iterm getNet]] end]
    foreach bterm [$source getBTerms] {
      if {[$bterm getName] eq $port} {
        return [$iterm getNet]
      }
    }
  }
  error "no net from $port at [$selector getName]"
}

# Back from the first flop's data input through buffers to the first net
# that has more than one load, which must also reach the second flop
proc shared_start_net {first second} {
  foreach net [nets_back_through_buffers [[$first findITerm D] getNet]] {
    if {[llength [sink_iterms $net]] > 1} {
      set target [[$second findITerm D] getNet]
      foreach iterm [sink_iterms $net] {
        set inst [$iterm getInst]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" &&
              [lsearch -exact [nets_back_through_buffers $target] [$out getNet]] >= 0} {
            return $net
          }
        }
      }
      error "net [$net getName] does not reach [$second getName]"
    }
  }
  error "no shared net before [$first getName]"
}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

# Groups whose names match the first patterns, nearest first, then those
# of the later patterns, nearest first
proc spare_groups_by_distance {first later near} {
  lassign $near near_x near_y
  set ordered {}
  foreach patterns [list $first $later] {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^spare_(.+)_tielo$} [$inst getName] -> group]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $group]} {
          lassign [$inst getLocation] x y
          lappend groups [list $group [expr {abs([microns $x] - $near_x) + abs([microns $y] - $near_y)}]]
        }
      }
    }
    foreach entry [lsort -real -index 1 $groups] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

set ::spares_taken {}
set ::spare_ties {}

# An unused spare of the role, every input still on its group's tie net
proc take_spare {role groups} {
  set block [ord::get_db_block]
  foreach group $groups {
    set inst [$block findInst spare_${group}_$role]
    if {$inst eq "NULL" || $inst eq "" || [lsearch -exact $::spares_taken $inst] >= 0} {
      continue
    }
    set tie [$block findNet spare_${group}_tie]
    set unused 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
        set unused 0
      }
    }
    if {!$unused} {
      continue
    }
    lappend ::spares_taken $inst
    if {[lsearch -exact $::spare_ties $tie] < 0} {
      lappend ::spare_ties $tie
    }
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    return $inst
  }
  error "no spare $role left in $groups"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL" || $net eq ""} {
    error "net $name exists"
  }
  return $net
}

# Inputs come off the tie net onto the given nets, and the output drives
# a net of its own
proc wire_spare {inst pins nets output} {
  foreach pin $pins net $nets {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $::spare_ties [$iterm getNet]] >= 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] left on the tie net"
    }
  }
  connect_iterm $inst Y $output
}

proc restore_spare_dont_touch {} {
  foreach inst $::spares_taken {
    $inst setDoNotTouch 1
  }
  foreach tie $::spare_ties {
    $tie setDoNotTouch 1
  }
}
