# ------------------------------------------------------------------
# mfsr.shift.sdc : top constraints, scan shift mode
# ------------------------------------------------------------------

set merge_period    10000
set fabric_period   10000
set scan_en_value   1
set scan_mode_value 1
set reset_bound     6000

source [file join [file dirname [info script]] mfsr.common.sdc]

# ------------------------------------------------------------------
# Merge-domain ports (40% of the shift period)
# ------------------------------------------------------------------

set merge_in  [get_ports [concat {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tdest* s_axis_tuser* m_axis_tready} $merge_scan_in]]
set merge_out [get_ports [concat {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tdest*} $merge_scan_out]]
set_input_delay  {*}$merge_outside -max 4000 $merge_in
set_input_delay  {*}$merge_outside -min 0    $merge_in
set_output_delay {*}$merge_outside -max 4000 $merge_out
set_output_delay {*}$merge_outside -min 0    $merge_out

# ------------------------------------------------------------------
# Fabric-domain ports (40% of the shift period)
# ------------------------------------------------------------------

set fabric_in  [get_ports [concat {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready} $fabric_scan_in]]
set fabric_out [get_ports [concat {ahb_hrdata* ahb_hreadyout ahb_hresp irq} $fabric_scan_out]]
set_input_delay  {*}$fabric_outside -max 4000 $fabric_in
set_input_delay  {*}$fabric_outside -min 0    $fabric_in
set_output_delay {*}$fabric_outside -max 4000 $fabric_out
set_output_delay {*}$fabric_outside -min 0    $fabric_out
