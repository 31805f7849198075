# ------------------------------------------------------------------
# write_netlists.tcl : routed netlists of one level for hand-off
# ------------------------------------------------------------------

foreach name {HANDOFF_DB HANDOFF_DESIGN HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set database $::env(HANDOFF_DB)
set design   $::env(HANDOFF_DESIGN)
set out      $::env(HANDOFF_OUT)
if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
}

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$database holds [$block getName], not $design"
}

# Fill and tap cells carry no signal, and both netlists leave them out as
# the sign-off's own export does. Decap cells would stay in. The routed
# database keeps every cell.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# Netlists
file mkdir $out
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v
puts "netlists of $design from $database, [llength [$block getInsts]] instances in the database"
