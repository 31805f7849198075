# ------------------------------------------------------------------
# 5_route.tcl : merge lane global and detailed routing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]

set ::clock_tree_built 1
load_stage $level 4_cts $sdc_func {} $repair_corners
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $routing_layers
set_dont_use $dont_use_cells

set reports $pnr_dir/$level/reports
file mkdir $reports

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/5_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage $level 5_global_route

# Hold and setup as the global routes give them. The scan ports are
# freed for hold, as in the tree stage, which covers shift and capture.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_case_analysis [get_ports $test_ports]
set_false_path -setup -from [get_ports $test_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

read_constraints $sdc_func
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage $level 5_global_repair

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas -ratio_margin 10
check_antennas -report_file $reports/5_route.antenna_global.rpt

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -output_drc $reports/5_route.drc.rpt -droute_end_iter 64 -verbose 1

# The kit has no antenna rules, so this report is for the record only
check_antennas -report_file $reports/5_route.antenna.rpt

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Every row is filled, so that each n-well reaches a tap.
filler_placement $filler_masters
connect_supplies
check_cell_placement

check_routing $reports/5_route.drc_check.rpt

check_stage
end_on_faults
save_stage $level 5_route
