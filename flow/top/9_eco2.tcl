# ------------------------------------------------------------------
# 9_eco2.tcl : read-only write ERROR term wired from spares
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
set eco_dir [setting ECO_DIR $pnr_dir/top_eco2]
set reports $eco_dir/reports
file mkdir $eco_dir $reports

load_top_stage 7_eco
set block [ord::get_db_block]
define_mode_scenes
set spef_2_0 $pnr_dir/$level/final/$design.spef

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

set cells_before [cell_snapshot]
set connections_before [connection_snapshot]

# ------------------------------------------------------------------
# Nets of the release 2.0 netlist that the change taps
# ------------------------------------------------------------------

set regblock "u_regblock"
set first_flop   [find_register $regblock.response_first]
set okay_flop    [find_register $regblock.response_okay]
set write_flop   [find_register $regblock.write_pending]

# The taken write term, ahb_hwrite behind its hold buffers and the taken
# address phase, at the write flag's data input
set taken_write [[$write_flop findITerm D] getNet]

# Each address bit as it arrives at its word address register, behind
# the hold buffers that 2.0 gave it there
set word_bits {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend word_bits [address_bit_at_register $regblock $bit]
}
lassign $word_bits word0 word1 word2 word3 word4

# The ERROR start term, where the response flops' paths part: the first
# net back from response_first's data input through its hold buffers
# that also feeds response_okay's logic
set error_start [shared_start_net $first_flop $okay_flop]

# Release 2.0 timing of the endpoints that the change reaches
set new_endpoints [list [$first_flop getName]/D [$okay_flop getName]/D [$write_flop getName]/D]
read_mode_parasitics $spef_2_0
report_endpoints release_2.0 $new_endpoints $reports/9_eco2.endpoints_2_0.rpt

foreach {name net} [list taken_write $taken_write error_start $error_start \
    word0 $word0 word1 $word1 word2 $word2 word3 $word3 word4 $word4] {
  puts [format "top 9_eco2: %-12s net %s" $name [$net getName]]
}

# ------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------

# Taken from the register block's groups nearest the write flag, and
# from the west strip's nearest groups only where a kind runs out
set near [flop_place $write_flop]
set spare_order [spare_groups_by_distance {regblock*} {west*} $near]

set low_differ  [take_spare xor2 $spare_order]
set status_id   [take_spare nor2 $spare_order]
set write_count [take_spare ao22 $spare_order]
set write_ro    [take_spare ao21 $spare_order]
set error_any   [take_spare or2  $spare_order]

# ------------------------------------------------------------------
# The change
# ------------------------------------------------------------------

# request_read_only on a mapped word is bit 3 or bit 4 of the word
# address, or bit 2 low with bits 1 and 0 equal. The write term joins
# the ERROR start ahead of both response flops' hold buffers, so the new
# paths from the AHB inputs keep all of 2.0's padding.
set error_start_sinks [sink_iterms $error_start]

set net_differ     [new_net $regblock.eco_word_low_differ]
set net_status_id  [new_net $regblock.eco_word_id_status]
set net_count      [new_net $regblock.eco_write_counter]
set net_write_ro   [new_net $regblock.eco_write_read_only]
set net_error_any  [new_net $regblock.eco_error_start]

wire_spare $low_differ  {A B}           [list $word1 $word0]                          $net_differ
wire_spare $status_id   {A B}           [list $word2 $net_differ]                     $net_status_id
wire_spare $write_count {A1 A2 B1 B2}   [list $taken_write $word3 $taken_write $word4] $net_count
wire_spare $write_ro    {A1 A2 B}       [list $taken_write $net_status_id $net_count] $net_write_ro
wire_spare $error_any   {A B}           [list $error_start $net_write_ro]             $net_error_any

foreach iterm $error_start_sinks {
  $iterm disconnect
  $iterm connect $net_error_any
}

# Every net whose pins changed loses its wire, and is routed again
set changed [changed_nets $connections_before]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
restore_spare_dont_touch

set cells_after [cell_snapshot]
check_result "cells changed by the edit" [cells_differ $cells_before $cells_after] "see the log"

set list [open $eco_dir/changed_nets.txt w]
foreach net $changed {
  puts $list [$net getName]
}
close $list
set list [open $eco_dir/spares_used.txt w]
foreach inst $::spares_taken {
  puts $list [$inst getName]
  puts "top 9_eco2: spare [$inst getName] ([[$inst getMaster] getName])"
}
close $list
puts "top 9_eco2: [llength $changed] nets changed, [llength $::spares_taken] spare cells used"

# ------------------------------------------------------------------
# Timing before routing
# ------------------------------------------------------------------

# The 2.0 layout's extracted parasitics stand for every net. The changed
# nets have lost their wire and are timed with pin loads alone, which
# makes their hold the shorter for it.
read_mode_parasitics $spef_2_0
report_endpoints before_route $new_endpoints $reports/9_eco2.endpoints_unrouted.rpt
end_on_faults

# ------------------------------------------------------------------
# Patched database
# ------------------------------------------------------------------

write_db  $eco_dir/9_eco2_patched.odb
write_def $eco_dir/9_eco2_patched.def
puts "saved top 9_eco2_patched"
