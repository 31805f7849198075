# ------------------------------------------------------------------
# eco_router_settings.tcl : router settings of its own for the ECO
# ------------------------------------------------------------------

# The release 2.1 ECO routes its changed nets without timing and cures
# antennas with metal alone, since a repeater or a diode would add a cell.
set ::eco_route_options {-no_timing -bridge_antennas}

# Opens, dead ends and rings by metal alone, for the spliced ECO layout
proc wiring_faults {} {
  return [check_wiring]
}
