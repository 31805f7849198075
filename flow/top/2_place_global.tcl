# ------------------------------------------------------------------
# 2_place_global.tcl : top timing-driven global placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] config.tcl]

load_stage $level 1_floorplan $sdc_func [list $lane_lib]
set_routing_layers -signal $routing_layers
set_dont_use $dont_use_cells

# The pins are fixed by the floorplan, so -skip_io is left out: it is
# meant for a pass before the pins are placed, and drops the timing weights.
global_placement -timing_driven -density $placement_density

# Spare groups go in before the chains, which take their flip-flops
insert_spare_groups [top_spare_sites $core_area $lane merge_clk fabric_clk] $scan_enable_port

# Chains by location, now that the flops have their places
stitch_scan_chains $scan_chains

connect_supplies
estimate_parasitics -placement
report_stage $level 2_place_global

check_stage
end_on_faults
save_stage $level 2_place_global
