# ------------------------------------------------------------------
# 8_views.tcl : top abstract and timing view of one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]

# One corner a session, from the constraints without port drivers
# (SDC_NO_DRIVERS=1): with several corners loaded every view takes the
# slow clock-to-output, and a driver would be counted into every arc.
set ::clock_tree_built 1
read_kit
if {$corner eq "typical"} {
  read_liberty $lane_final/${lane}_typical.lib
} else {
  read_liberty [dict get $lane_views $corner]
}
read_db $pnr_dir/$level/7_eco.odb
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set final_dir $pnr_dir/$level/final
read_spef $final_dir/$design.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $final_dir/${design}_$corner.lib
puts "routed timing view of $design at the $corner corner"
