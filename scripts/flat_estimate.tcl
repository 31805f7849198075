# ------------------------------------------------------------------
# flat_estimate.tcl : placed netlist and estimated parasitics
# ------------------------------------------------------------------

# Stands in for the routed netlist and SPEF of one level until its
# sign-off run exists. ESTIMATE_DEF is the placed DEF, ESTIMATE_BLOCKS
# the LEF and Liberty of any hardened block that it places.
set kit $::env(ESTIMATE_KIT)

read_lef [lindex [glob $kit/lef/*tech*.lef] 0]
foreach lef [glob $kit/lef/asap7sc7p5t_28_*.lef $kit/lef/fakeram*.lef] {
  read_lef $lef
}
foreach file $::env(ESTIMATE_BLOCKS) {
  if {[string match *.lef $file]} {
    read_lef $file
  }
}

foreach lib [glob $kit/lib/asap7sc7p5t_*_SS_*.lib* $kit/lib/fakeram*.lib] {
  read_liberty $lib
}
foreach file $::env(ESTIMATE_BLOCKS) {
  if {[string match *.lib $file]} {
    read_liberty $file
  }
}

read_def $::env(ESTIMATE_DEF)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)
