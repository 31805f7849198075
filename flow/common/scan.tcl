# ------------------------------------------------------------------
# scan.tcl : scan flip-flop swap and stitching by location
# ------------------------------------------------------------------

# The kit's scan flops keep QN only, so each DFFHQN drive maps to the SDFH
# of the same drive and threshold. Asynchronous flops stay plain (reset
# synchronizers, bypassed by scan_mode).
set scan_swap_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_swap_target  {SDFHx\1_ASAP7_75t_\2}
set scan_tie_group    48

proc connect_iterm {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]

  set swapped 0
  set tie_net  ""
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $::scan_swap_pattern $master_name]} {
      continue
    }
    set target_name [regsub $::scan_swap_pattern $master_name $::scan_swap_target]
    set target [$db findMaster $target_name]
    if {$target eq "NULL" || $target eq ""} {
      error "no scan twin $target_name for $master_name"
    }

    # The scan twin has more pins, so the flop is made again under its name.
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    $inst rename ${name}_plain
    set scan_flop [odb::dbInst_create $block $target $name]
    odb::dbInst_destroy $inst
    set inst $scan_flop
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        connect_iterm $inst $pin $net
      }
    }
    connect_iterm $inst SE $enable_net

    # Scan inputs are tied low in small groups until the chains are
    # stitched after global placement.
    if {$swapped % $::scan_tie_group == 0} {
      set group  [expr {$swapped / $::scan_tie_group}]
      set tie    [odb::dbInst_create $block [$db findMaster [lindex $::tie_low 0]] scan_tie_$group]
      set tie_net [odb::dbNet_create $block scan_tie_net_$group]
      connect_iterm $tie [lindex $::tie_low 1] $tie_net
    }
    connect_iterm $inst SI $tie_net
    incr swapped
  }
  puts "scan swap: $swapped flops on $scan_enable_port"
  return $swapped
}

proc plain_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFFH} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# A synchronizer's first stage never ends a chain, since the crossing
# check then sees the scan output as a second, unsynchronized load. Every
# synchronizer's first stage is its register meta, whatever the instance
# is called.
set scan_chain_end_avoid {*.meta*}
set scan_band            2.16

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc flop_place {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

proc pin_place {bterm} {
  set box [$bterm getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]]]
}

# Flops of a stripe, given as {inst x} pairs sorted by x, in bands from
# south to north (or north to south), each band running the other way
# from the one before.
proc serpentine {stripe northward} {
  set keyed {}
  foreach entry $stripe {
    set inst [lindex $entry 0]
    lassign [flop_place $inst] x y
    set band [expr {int($y / $::scan_band)}]
    if {!$northward} {
      set band [expr {-$band}]
    }
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $inst $band $key]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]
}

# Flops sorted by x, in the west and the east half of the die where the
# two scan ports stand in different halves, else in one group.
proc split_halves {by_x scan_in scan_out} {
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for a chain"
  }
  set middle [expr {[microns [[[ord::get_db_block] getDieArea] xMax]] / 2.0}]
  set in_west [expr {[lindex [pin_place $scan_in] 0] < $middle}]
  set out_west [expr {[lindex [pin_place $scan_out] 0] < $middle}]
  if {$in_west == $out_west} {
    return [list $by_x]
  }
  set west {}
  set east {}
  foreach entry $by_x {
    if {[lindex $entry 1] < $middle} {
      lappend west $entry
    } else {
      lappend east $entry
    }
  }
  return [list $west $east]
}

proc group_x {group} {
  if {![llength $group]} {
    return 0.0
  }
  set sum 0.0
  foreach entry $group {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / [llength $group]}]
}

proc stitch_scan_chains {domains} {
  set block [ord::get_db_block]
  set ::scan_die_middle [expr {[microns [[$block getDieArea] yMax]] / 2.0}]
  dict for {clock chains} $domains {
    dict set flops $clock {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} {
      error "scan flop [$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend flops $root $inst
  }

  dict for {clock chains} $domains {
    set members [dict get $flops $clock]
    set count [llength $chains]

    # West to east into as many stripes as chains, each stripe a
    # serpentine over bands. Where the scan inputs and outputs stand on
    # opposite halves of the die (the top's), the flops are split at the
    # middle, and each chain takes one stripe of each half, runs up the
    # half on its scan input's side and down the other, so that it starts
    # by its scan input and ends by its scan output. One stripe a chain
    # over the whole width left a chain's end up to 450 um from its scan
    # output, beyond the output's budget at 869 ps.
    set by_x [lsort -real -index 1 [lmap inst $members {list $inst [lindex [flop_place $inst] 0]}]]
    set first [lindex $chains 0]
    set groups [split_halves $by_x [$block findBTerm "scan_in\[$first\]"] [$block findBTerm "scan_out\[$first\]"]]
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [lindex $chains $chain]
      set scan_in  [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan ports for chain $index"
      }
      lassign [pin_place $scan_in] in_x in_y
      lassign [pin_place $scan_out] out_x out_y

      set stripes {}
      foreach group $groups {
        set size [expr {int(ceil(double([llength $group]) / $count))}]
        lappend stripes [lrange $group [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
      }
      if {[llength $stripes] == 2} {
        if {abs([group_x [lindex $groups 1]] - $in_x) < abs([group_x [lindex $groups 0]] - $in_x)} {
          set stripes [lreverse $stripes]
        }
        set order [concat [serpentine [lindex $stripes 0] [expr {$in_y < $::scan_die_middle}]] \
                          [serpentine [lindex $stripes 1] [expr {$out_y >= $::scan_die_middle}]]]
      } else {
        set order [serpentine [lindex $stripes 0] 1]
      }
      for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {![string match $::scan_chain_end_avoid [[lindex $order $last] getName]]} {
          break
        }
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      set previous [$scan_in getNet]
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
      }

      # The scan output was tied low in the netlist, and now follows the
      # last flop of its chain. The tie and any buffers behind it go.
      set old_net [$scan_out getNet]
      $scan_out disconnect
      while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$old_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$loads > 0 || $driver eq "" ||
            ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
          break
        }
        set input_net "NULL"
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $input_net
      }
      $scan_out connect $previous
      puts "scan chain $index on $clock: [llength $order] flops"
    }
  }

  # Ties left by the swap
  foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} {
      set net [[$inst findITerm [lindex $::tie_low 1]] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
