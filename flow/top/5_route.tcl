# ------------------------------------------------------------------
# 5_route.tcl : top global and detailed routing and fill
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]

set ::clock_tree_built 1
load_top_stage 4_cts
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use_cells

set reports $pnr_dir/$level/reports
file mkdir $reports

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The lanes' abstracts close M1 to M5 and leave M6 and M7 open, so the
# nets between the strips and the far lanes cross the lanes there.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/5_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage $level 5_global_route
report_corners $level 5_global_route

# Setup and hold as the global routes give them, the scan ports freed
# for hold as in the tree stage. The global routes put the lanes'
# outputs some 50 ps early against the normalizer's registers, and a
# hold repair of the merge domain here padded about 900 lane data paths
# that extraction then found 90 ps clear, which broke their setup. Hold
# here is therefore repaired in the fabric domain and on the paths from
# input ports, and the merge domain's register and lane paths keep the
# repair of the tree stage. Hold is repaired before the setup repair as
# well as after it, because a setup repair that costs hold slack at ends
# which already miss hold is taken back whole.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_case_analysis [get_ports $test_ports]
set_false_path -setup -from [get_ports $test_ports]
set lanes [get_cells -filter "ref_name == $lane" *]
set merge_launch [concat [all_registers -clock merge_clk -output_pins] \
  [get_pins -of_objects $lanes -filter "direction == output"]]
set_false_path -hold -through $merge_launch -to [get_clocks merge_clk]
deepen_port_hold
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

unset_path_exceptions -hold -through $merge_launch -to [get_clocks merge_clk]
read_constraints $sdc_func
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage $level 5_global_repair
report_corners $level 5_global_repair

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The kit's technology LEF states no antenna rule, so the lanes' pins,
# whose abstract has no antenna areas either, need no diodes here.
repair_antennas -ratio_margin 10
check_antennas -report_file $reports/5_route.antenna_global.rpt

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -output_drc $reports/5_route.drc.rpt -droute_end_iter 64 -verbose 1

set antenna_faults [check_antennas -report_file $reports/5_route.antenna.rpt]
check_result "antenna violations" $antenna_faults "see [file tail $reports/5_route.antenna.rpt]"

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Every row is filled, so that each n-well reaches a tap
filler_placement $filler_masters
connect_supplies
check_cell_placement

set drc_count [detailed_route -check_only -output_drc $reports/5_route.drc_check.rpt]
check_result "routing violations" [expr {$drc_count eq "" ? 0 : $drc_count}] \
  "see [file tail $reports/5_route.drc_check.rpt]"

check_top_stage
end_on_faults
save_stage $level 5_route
