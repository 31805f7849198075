# ------------------------------------------------------------------
# 6_final.tcl : top final database and extracted timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]

set ::clock_tree_built 1
load_top_stage 5_route
set_propagated_clock [all_clocks]

set reports $pnr_dir/$level/reports
file mkdir $reports

# ------------------------------------------------------------------
# Database and DEF
# ------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches. The
# netlist and views for sign-off come from the ECO stage that follows.
check_top_stage
end_on_faults
save_stage $level 6_final

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

# One extraction serves both corners, read for each of them, since a
# single read leaves the fast corner's hold a few picoseconds off.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
extract_routed
write_spef $pnr_dir/$level/6_final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $pnr_dir/$level/6_final.spef
}

report_stage $level 6_final
report_corners $level 6_final
report_lane_clocks $reports/6_final.lane_clocks.rpt
report_clock_skew -digits 1 > $reports/6_final.skew.rpt
report_clock_skew -hold -digits 1 >> $reports/6_final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/6_final.electrical.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -format end > $reports/6_final.hold.rpt
