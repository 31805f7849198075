# ------------------------------------------------------------------
# mfsr_lane.func.sdc : merge lane constraints, functional mode
# ------------------------------------------------------------------

set merge_period    869
set port_share      0.60
set scan_en_value   0
set scan_mode_value 0

source [file join [file dirname [info script]] mfsr_lane.common.sdc]
