# ------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level on the restricted kit
# ------------------------------------------------------------------

# gatesyn tools/synth.tcl LEVEL KIT_DIR SDC OUT_DIR FILE_LIST ?BLACKBOX ..?
if {[llength $argv] < 5} {
  error "usage: gatesyn tools/synth.tcl LEVEL KIT_DIR SDC OUT_DIR FILE_LIST ?BLACKBOX ..?"
}
lassign $argv level kit_dir sdc out_dir file_list
set blackboxes [lrange $argv 5 end]
file mkdir $out_dir

set_thread_count 4

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Slow corner only. RVT comes first and sets the time unit (ps); the SRAM
# views are in ns and come last.
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain -directory $kit_dir/lib asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    if {[llength $found] != 1} {
      error "expected one $group $vt SS library in $kit_dir/lib, found [llength $found]"
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries $kit_dir/lib/fakeram_256x64.lib $kit_dir/lib/fakeram7_128x64.lib
read_liberty {*}$libraries

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeram_256x64.lef $kit_dir/lef/fakeram7_128x64.lef

# ------------------------------------------------------------------
# Cells barred from mapping
# ------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop maps to DFFHQN,
# which the layout swaps for SDFH. Flops stay RVT; LVT and SLVT serve
# the logic. Scan flops and clock gates come only from the layout and
# from the RTL, and no latch is wanted.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $line
  }
}
close $list_channel

set read_options [list -top $level]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# Registers keep their names and polarity, so that the equivalence check
# and sign-off pair them with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay as written, since an always-enabled one
# would otherwise be dropped. Each sits in mfsr_clock_gate as u_icg.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# Sign-off counts port budgets from the mean clock arrival at the
# registers, so the estimate must not credit the clock tree to inputs
# nor charge it to outputs.
set_layout_estimate -figures {latency 0}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------

report_results                      > $out_dir/results.txt
report_cell_usage                   > $out_dir/cell_usage.txt
report_design_area                  > $out_dir/area.txt
report_estimate -path_count 4       > $out_dir/estimate.txt
report_checks -path_count 10        > $out_dir/paths.txt
report_checks -path_delay min -path_count 5 > $out_dir/hold_paths.txt
report_wns                          > $out_dir/wns.txt
report_tns                          > $out_dir/tns.txt
report_check_types -violators       > $out_dir/design_rules.txt

write_netlist $out_dir/netlist.v
