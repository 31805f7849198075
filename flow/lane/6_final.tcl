# ------------------------------------------------------------------
# 6_final.tcl : merge lane final database, netlist and timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] config.tcl]

set ::clock_tree_built 1
load_stage $level 5_route $sdc_func {} $repair_corners
set_propagated_clock [all_clocks]

set final_dir $pnr_dir/$level/final
file mkdir $final_dir

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
check_stage
end_on_faults
save_stage $level 6_final
write_verilog -remove_cells [list {*}$filler_masters $tap_master] $final_dir/$design.v

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

# The extraction reaches timing through its SPEF, which serves both corners
extract_routed
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef

report_stage $level 6_final
report_clock_skew -digits 1
report_sram_clocks 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1 -format end

# The SRAM clock check above runs on the extracted layout
end_on_faults
