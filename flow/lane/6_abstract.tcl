# ------------------------------------------------------------------
# 6_abstract.tcl : routed merge lane abstract and timing views
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]

# Port budgets follow the built tree. The constraints are read without
# port drivers (SDC_NO_DRIVERS=1), which a view would count into every arc.
set ::clock_tree_built 1
load_stage $level 6_final $sdc_func
set_propagated_clock [all_clocks]
end_on_faults

set final_dir $pnr_dir/$level/final
read_spef [setting VIEW_SPEF $final_dir/$design.spef]

# The lane's supply pins are its M5 straps, and nothing above M5 is
# closed, so the top routes across it on M6 and M7.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
  write_timing_model -library_name ${design}_slow $final_dir/$design.lib
} else {
  write_timing_model -library_name ${design}_$corner $final_dir/${design}_$corner.lib
}
puts "routed timing view of $design at the $corner corner"
