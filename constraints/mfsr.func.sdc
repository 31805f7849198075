# ------------------------------------------------------------------
# mfsr.func.sdc : top constraints, functional mode
# ------------------------------------------------------------------

set merge_period    869
set fabric_period   2500
set scan_en_value   0
set scan_mode_value 0
set reset_bound     869

source [file join [file dirname [info script]] mfsr.common.sdc]

# ------------------------------------------------------------------
# Input stream (merge_clk)
# ------------------------------------------------------------------

set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tdest* s_axis_tuser*}]
set_input_delay  {*}$merge_outside -max 619 $stream_in
set_input_delay  {*}$merge_outside -min 0   $stream_in
set_output_delay {*}$merge_outside -max 619 [get_ports s_axis_tready]
set_output_delay {*}$merge_outside -min 0   [get_ports s_axis_tready]

# ------------------------------------------------------------------
# Output stream (merge_clk)
# ------------------------------------------------------------------

set stream_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tdest*}]
set_output_delay {*}$merge_outside -max 380 $stream_out
set_output_delay {*}$merge_outside -min 0   $stream_out
set_input_delay  {*}$merge_outside -max 380 [get_ports m_axis_tready]
set_input_delay  {*}$merge_outside -min 0   [get_ports m_axis_tready]

# ------------------------------------------------------------------
# AHB-Lite and interrupt (fabric_clk)
# ------------------------------------------------------------------

set ahb_in  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay  {*}$fabric_outside -max 1250 $ahb_in
set_input_delay  {*}$fabric_outside -min 0    $ahb_in
set_output_delay {*}$fabric_outside -max 1250 $ahb_out
set_output_delay {*}$fabric_outside -min 0    $ahb_out

# ------------------------------------------------------------------
# Scan data (40% of each domain's period)
# ------------------------------------------------------------------

set_input_delay  {*}$merge_outside  -max 348  [get_ports $merge_scan_in]
set_input_delay  {*}$merge_outside  -min 0    [get_ports $merge_scan_in]
set_output_delay {*}$merge_outside  -max 348  [get_ports $merge_scan_out]
set_output_delay {*}$merge_outside  -min 0    [get_ports $merge_scan_out]
set_input_delay  {*}$fabric_outside -max 1000 [get_ports $fabric_scan_in]
set_input_delay  {*}$fabric_outside -min 0    [get_ports $fabric_scan_in]
set_output_delay {*}$fabric_outside -max 1000 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric_outside -min 0    [get_ports $fabric_scan_out]
