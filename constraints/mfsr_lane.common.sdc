# ------------------------------------------------------------------
# mfsr_lane.common.sdc : merge lane constraints shared by every mode
# ------------------------------------------------------------------

# Set by the mode file: merge_period (ps), port_share, scan_en_value,
# scan_mode_value

# ------------------------------------------------------------------
# Merge clock
# ------------------------------------------------------------------

create_clock -name merge_clk -period $merge_period [get_ports merge_clk]
set_clock_uncertainty -setup 30 [get_clocks merge_clk]
set_clock_uncertainty -hold  8  [get_clocks merge_clk]

# ------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------

# Scan enable is held at 1 in shift only, so that each mode times only
# its own paths through the scan muxes and clock gates.
set_case_analysis $scan_en_value [get_ports scan_en]
# Scan mode is held at 1 in shift and capture and at 0 in func, as the
# top holds it.
set_case_analysis $scan_mode_value [get_ports scan_mode]

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------

# A timing view of the lane is written with SDC_NO_DRIVERS=1, since the
# view would count the port driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# ------------------------------------------------------------------
# Lane ports
# ------------------------------------------------------------------

# Every lane port is registered beside its pin, and the top drives or
# reads it from a flip-flop across up to 220 um of M6 with channel
# repeaters, so the top keeps 60% of the period in every mode.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival merge_clk]
set port_budget  [expr {$port_share * $merge_period}]

set_input_delay  {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0            [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0            [all_outputs]
