# ------------------------------------------------------------------
# def_to_verilog.tcl : netlist of a placed or routed DEF
# ------------------------------------------------------------------

# NETLIST_KIT holds the restricted kit, NETLIST_BLOCKS the LEF of any
# hardened block that the DEF places.
set kit $::env(NETLIST_KIT)

read_lef [lindex [glob $kit/lef/*tech*.lef] 0]
foreach lef [glob $kit/lef/asap7sc7p5t_28_*.lef $kit/lef/fakeram*.lef] {
  read_lef $lef
}
foreach lef $::env(NETLIST_BLOCKS) {
  read_lef $lef
}

read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
