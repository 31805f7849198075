# ------------------------------------------------------------------
# config.tcl : compact top settings over the top's
# ------------------------------------------------------------------

set level               compact

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Rows 1 and 2 are mirrored, so rows 0 and 1 face one shared channel and
# row 2 faces the channel between rows 1 and 2. Row 2 stands on the core's
# south edge, and row 0 against its north edge, with 905 rows between.
# The columns move west by 28 steps of 0.432 um, which keeps every lane
# pin on an M5 track and every lane edge on the site grid.
set die_area            {0 0 493.02 246.51}
set core_area           {1.08 1.08 491.94 245.43}
set lane_origins        {
  u_lane0 {34.560 171.960}
  u_lane1 {34.560 86.520}
  u_lane2 {34.560 1.080}
  u_lane3 {252.528 171.960}
  u_lane4 {252.528 86.520}
  u_lane5 {252.528 1.080}
}
set lane_orientations   {
  u_lane0 R0 u_lane1 MX u_lane2 MX
  u_lane3 R0 u_lane4 MX u_lane5 MX
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The regions of the top placed the pins on this outline, and their
# places were then frozen. The scan pins keep the south edge under the
# lanes: at the strips' south ends the east lanes' scan outputs missed
# their budget in func by up to 12.7 ps (run record compact_02).
set pin_places          [file join $flow_root flow compact pin_places.tcl]

# ------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------

# At about 33.4 um a second column of strip groups finds no row within
# reach, so each strip takes one column of eight
set spare_strip_columns 1
set spare_strip_rows    8

# ------------------------------------------------------------------
# Hold ECO on the routed top
# ------------------------------------------------------------------

# On this outline sign-off read the input stream pins' hold up to 5.8 ps
# below the router's timer and their setup 2.7 ps above it (run
# signoff_compact_05, against 0.6 ps and -3.7 ps on the release 4.0 top),
# so the pins keep more hold and the setup floor stays
set eco_port_hold_floor 8
