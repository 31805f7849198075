# ------------------------------------------------------------------
# 4_abstract.tcl : merge lane abstract and timing views for the top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]

load_stage $level 3_place $sdc_func
end_on_faults
estimate_parasitics -placement

# Every layer up to M5 is closed over the lane but for its pins, so the
# top routes across it on M6 and M7 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $pnr_dir/$level/$design.lef
  write_timing_model -library_name ${design}_slow $pnr_dir/$level/$design.lib
} else {
  write_timing_model -library_name ${design}_$corner $pnr_dir/$level/${design}_$corner.lib
}
puts "timing view of $design at the $corner corner"
