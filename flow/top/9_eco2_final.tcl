# ------------------------------------------------------------------
# 9_eco2_final.tcl : checks, database and timing of the spliced top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
set eco_dir   [setting ECO_DIR $pnr_dir/top_eco2]
set reports   $eco_dir/reports
set final_dir $eco_dir/final
file mkdir $reports $final_dir

read_kit $repair_corners
foreach corner $repair_corners {
  read_liberty -corner $corner [dict get $lane_views $corner]
}
read_lef $lane_final/$lane.lef
read_def $eco_dir/9_eco2.def
read_constraints $sdc_func
define_mode_scenes
source [setting ECO_ROUTER_SETTINGS ""]

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_cell_placement
set antenna_faults [check_antennas -report_file $reports/9_eco2.antenna.rpt]
check_result "antenna violations" $antenna_faults "see [file tail $reports/9_eco2.antenna.rpt]"
set drc_count [detailed_route -check_only -output_drc $reports/9_eco2.drc_check.rpt]
set drc_count [expr {$drc_count eq "" ? 0 : $drc_count}]
check_result "routing violations" $drc_count "see [file tail $reports/9_eco2.drc_check.rpt]"
if {[info procs wiring_faults] eq ""} {
  error "no wiring check: the router settings must give wiring_faults"
}
set wiring_faults [wiring_faults]
check_result "wiring faults" $wiring_faults "opens, dead ends or rings"
puts "top 9_eco2: $drc_count routing violations, $antenna_faults antenna violations, $wiring_faults wiring faults"
end_on_faults

# ------------------------------------------------------------------
# Database and netlist
# ------------------------------------------------------------------

write_db $eco_dir/9_eco2.odb
write_verilog -remove_cells [list {*}$filler_masters $tap_master] $final_dir/$design.v
puts "saved top 9_eco2"

# ------------------------------------------------------------------
# Timing after
# ------------------------------------------------------------------

extract_routed
write_spef $final_dir/$design.spef
read_mode_parasitics $final_dir/$design.spef

set endpoints {}
foreach prefix {u_regblock.response_first u_regblock.response_okay u_regblock.write_pending} {
  lappend endpoints [[find_register $prefix] getName]/D
}
set channel [open $eco_dir/spares_used.txt]
while {[gets $channel name] >= 0} {
  lappend ::through_pins $name/Y
}
close $channel
report_endpoints routed $endpoints $reports/9_eco2.endpoints_routed.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -digits 1 -format end > $reports/9_eco2.hold.rpt
report_checks -path_delay max -scene slow -group_path_count 10 -digits 1 -format end > $reports/9_eco2.setup.rpt
foreach endpoint $endpoints {
  report_checks -path_delay min -scene fast -to [get_pins $endpoint] -digits 1 -fields {slew cap} \
    >> $reports/9_eco2.new_paths.rpt
  report_checks -path_delay max -scene slow -to [get_pins $endpoint] -digits 1 -fields {slew cap} \
    >> $reports/9_eco2.new_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/9_eco2.electrical.rpt
end_on_faults
