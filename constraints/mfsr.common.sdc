# ------------------------------------------------------------------
# mfsr.common.sdc : top constraints shared by every mode
# ------------------------------------------------------------------

# Set by the mode file: merge_period, fabric_period, scan_en_value,
# scan_mode_value and reset_bound (ps)

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name merge_clk  -period $merge_period  [get_ports merge_clk]
set_clock_uncertainty -setup 30 [get_clocks merge_clk]
set_clock_uncertainty -hold  8  [get_clocks merge_clk]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  75 [get_clocks fabric_clk]

# ------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------

# Scan enable is held at 1 in shift only, so that each mode times only
# its own paths through the scan muxes and clock gates.
set_case_analysis $scan_en_value [get_ports scan_en]
# Scan mode is held at 1 in shift and capture, where the reset
# synchronizers are bypassed, and at 0 in func, where they are timed as
# built.
set_case_analysis $scan_mode_value [get_ports scan_mode]

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------
# Crossings between merge_clk and fabric_clk
# ------------------------------------------------------------------

# The clocks are asynchronous. Every crossing passes a two-flop
# synchronizer or is data held behind a synchronized handshake, so its
# path is bounded at one merge period to keep the data ahead of its
# qualifier, and its hold check, which has no meaning between unrelated
# clocks, is removed.
#
# Both stand in capture too, where both clocks run at 10 ns. A capture
# pulses one domain at a time, because the two trees differ by several
# hundred ps of latency, so no crossing launches and captures on one
# tester edge.
set crossing_bound 869

# Bound on configuration, snapshot and interrupt paths into the fabric domain
set_max_delay -ignore_clock_latency -from [get_clocks merge_clk] -to [get_clocks fabric_clk] $crossing_bound
# Bound on configuration, handshake and reset paths into the merge domain
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks merge_clk] $crossing_bound
# Hold between asynchronous clocks is not defined, only the bound above
set_false_path -hold -from [get_clocks merge_clk] -to [get_clocks fabric_clk]
# Hold between asynchronous clocks is not defined, only the bound above
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks merge_clk]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# Both resets are asserted asynchronously and released through
# mfsr_reset_sync in their own domain, so the ports carry no clock.

# The merge reset is bounded instead of timed against a clock edge
set_max_delay -ignore_clock_latency -from [get_ports merge_rst_n] $reset_bound
# The merge reset has no hold relation to any clock
set_false_path -hold -from [get_ports merge_rst_n]
# The fabric reset is bounded instead of timed against a clock edge
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] $reset_bound
# The fabric reset has no hold relation to any clock
set_false_path -hold -from [get_ports fabric_rst_n]

# ------------------------------------------------------------------
# Scan ports by domain
# ------------------------------------------------------------------

# Chain 55 holds fabric-domain flip-flops, the others merge-domain ones
set merge_scan_in   {}
set merge_scan_out  {}
for {set chain 0} {$chain < 55} {incr chain} {
  lappend merge_scan_in  "scan_in\[$chain\]"
  lappend merge_scan_out "scan_out\[$chain\]"
}
set fabric_scan_in  {scan_in[55]}
set fabric_scan_out {scan_out[55]}

source /opt/signoff/sdc.tcl
set merge_outside  [at_mean_arrival merge_clk]
set fabric_outside [at_mean_arrival fabric_clk]
