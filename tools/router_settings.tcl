# ------------------------------------------------------------------
# router_settings.tcl : router settings of its own for the top
# ------------------------------------------------------------------

# Every port keeps the buffer that the tree stage gives it, which the
# sign-off asks for at each port that switches. The setting is kept in
# the database.
set_opt_config -keep_port_buffers 1

# The ECO stage's hold repair pads only the paths that miss its margin,
# and keeps nothing in hand on the others.
set ::eco_hold_options {-hold_missed_only}

