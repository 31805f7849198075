# ------------------------------------------------------------------
# 9_eco2_views.tcl : ECO top abstract and timing view of one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]

# As for the release 2.0 top: one corner a session, from the constraints
# without port drivers (SDC_NO_DRIVERS=1).
set ::clock_tree_built 1
set eco_dir   [setting ECO_DIR $pnr_dir/top_eco2]
set final_dir $eco_dir/final

read_kit
if {$corner eq "typical"} {
  read_liberty $lane_final/${lane}_typical.lib
} else {
  read_liberty [dict get $lane_views $corner]
}
read_db $eco_dir/9_eco2.odb
read_constraints $sdc_func
set_propagated_clock [all_clocks]
read_spef $final_dir/$design.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $final_dir/${design}_$corner.lib
puts "routed timing view of the ECO top at the $corner corner"
