// ------------------------------------------------------------------
// lint_waivers.vlt : lint waivers for the top RTL
// ------------------------------------------------------------------

`verilator_config

// AHB attributes that the register block does not need
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mfsr.sv" -match "*ahb_hsize*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mfsr.sv" -match "*ahb_hburst*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mfsr.sv" -match "*ahb_hprot*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mfsr.sv" -match "*ahb_hmastlock*"

// scan chains are stitched in layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mfsr.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mfsr.sv" -match "*lane_scan_out*"

// byte address bits, the sequential flag and unused write data bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mfsr_regblock.sv" -match "*ahb_haddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mfsr_regblock.sv" -match "*ahb_htrans*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mfsr_regblock.sv" -match "*ahb_hwdata*"

// the last step uses only the sign of its partial remainder
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mfsr_divider.sv" -match "*next_partial*"

// the clock gate model holds its enable in a latch
lint_off -rule LATCH -file "*tests/models/ICGx2_ASAP7_75t_R.v"
