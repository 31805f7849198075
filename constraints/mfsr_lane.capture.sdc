# ------------------------------------------------------------------
# mfsr_lane.capture.sdc : merge lane constraints, scan capture mode
# ------------------------------------------------------------------

set merge_period    10000
set port_share      0.60
set scan_en_value   0
set scan_mode_value 1

source [file join [file dirname [info script]] mfsr_lane.common.sdc]
