# ------------------------------------------------------------------
# 2_place_global.tcl : top timing-driven global placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] config.tcl]

load_stage $level 1_floorplan $sdc_func [list $lane_lib]
set_routing_layers -signal $routing_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density $placement_density -skip_io

# Chains by location, now that the flops have their places
stitch_scan_chains $scan_chains

estimate_parasitics -placement
report_stage $level 2_place_global

save_stage $level 2_place_global
