# ------------------------------------------------------------------
# 4_cts.tcl : top clock trees, scan enable tree and repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]

load_top_stage 3_place
set_routing_layers -signal $routing_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

set reports $pnr_dir/$level/reports
file mkdir $reports

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Placement repair left some AHB inputs straight on logic. Every port
# gets a buffer of its own, which the later repairs keep.
buffer_ports -inputs -outputs

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# Both clocks get a tree. The lanes' clock pins are sinks behind their
# gates, and the builder balances them with the insertion delay that the
# lanes' routed views give (max_clock_tree_path), so that the lanes'
# registers and the top's are clocked together.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_slew -max_skew $clock_skew

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# Port delays count from the mean register arrival once a tree stands
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The input stream's capture flops against the mean register arrival,
# from which the input ports are timed
report_capture_clocks $reports/4_cts.capture_clocks.rpt

report_clock_skew -digits 1 > $reports/4_cts.skew.rpt
report_clock_skew -hold -digits 1 >> $reports/4_cts.skew.rpt
report_lane_clocks $reports/4_cts.lane_clocks.rpt

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# Scan enable is a constant under case analysis, so the repair would
# leave its 7,000 loads on a few buffers. It is freed, and the fanout
# bound holds in this session alone, to give it a tree of its own.
unset_case_analysis [get_ports $test_ports]
set_max_fanout $scan_enable_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_fanout_tree scan_en $reports/4_cts.scan_en.rpt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

read_constraints $sdc_func
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# The scan ports are freed for hold repair, so that the shift paths
# (scan_en and scan_mode at 1) and the capture paths (scan_mode alone at
# 1) are padded together with the functional ones at both corners. Their
# setup is left out, since both test modes run at 10 ns.
unset_case_analysis [get_ports $test_ports]
set_false_path -setup -from [get_ports $test_ports]
deepen_port_hold
repair_timing -hold -hold_margin $hold_margin
report_checks -path_delay min -group_path_count 5 -digits 1 -format end > $reports/4_cts.hold.rpt

detailed_placement
check_cell_placement
connect_supplies

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

read_constraints $sdc_func
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $level 4_cts
report_corners $level 4_cts

check_top_stage
end_on_faults
save_stage $level 4_cts
