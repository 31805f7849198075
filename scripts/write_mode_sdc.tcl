# ------------------------------------------------------------------
# write_mode_sdc.tcl : one mode's constraints resolved on a routed level
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common settings.tcl]
# The compact top reads the top's settings with its own over them (TOP_SETTINGS)
set handoff_level [setting HANDOFF_LEVEL lane]
source [file join $flow_root flow [expr {$handoff_level eq "compact" ? "top" : $handoff_level}] config.tcl]
if {$level ne $handoff_level} {
  error "settings of level $level read for $handoff_level, TOP_SETTINGS not given"
}

set mode     [setting HANDOFF_MODE func]
set database [setting HANDOFF_DB   $pnr_dir/$level/6_final.odb]
set spef     [setting HANDOFF_SPEF $pnr_dir/$level/final/$design.spef]
set out      [setting HANDOFF_OUT  $flow_root/build/handoff/$design]

# Kit, database and parasitics
set ::clock_tree_built 1
read_kit
if {$level in {top compact}} {
  read_liberty [dict get $lane_views $corner]
}
read_db $database
read_spef $spef

# The port delays are set against the mean clock arrival of the built
# tree when the constraints are read, so the parasitics are read first.
read_constraints $flow_root/constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
end_on_faults

file mkdir $out
write_sdc $out/$design.$mode.sdc
puts "constraints of $design in $mode mode at the $corner corner from $database"
