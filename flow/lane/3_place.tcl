# ------------------------------------------------------------------
# 3_place.tcl : merge lane repair and detailed placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]

load_stage $level 2_place_global $sdc_func
set_routing_layers -signal $routing_layers
set_dont_use $dont_use_cells

# Every switching port gets a buffer of its own, which the top's timing
# view then counts on. Ports under case analysis are left out.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

detailed_placement
improve_placement
connect_supplies

estimate_parasitics -placement
report_stage $level 3_place

check_cell_placement
check_stage
end_on_faults
save_stage $level 3_place
