name,figure,value
mfsr,bench_cycles,41911
mfsr,bench_pixels_per_kcycle,496
mfsr,cell_area_um2,5543.33
mfsr,core_area_um2,132139
mfsr,die_area_um2,133810
mfsr,excepted_endpoints,2740
mfsr,exceptions,10
mfsr,hold_slack_ns,0.00169
mfsr,max_delays_ns,6.869
mfsr,period_ns,0.869
mfsr,power_mw,247.925
mfsr,setup_slack_ns,0.005671
mfsr,synth_cells,23368
mfsr,timed_endpoints,46553
mfsr,wire_length_um,388153
mfsr_compact,bench_cycles,41911
mfsr_compact,bench_pixels_per_kcycle,496
mfsr_compact,cell_area_um2,5525.46
mfsr_compact,core_area_um2,119942
mfsr_compact,die_area_um2,121534
mfsr_compact,excepted_endpoints,2740
mfsr_compact,exceptions,10
mfsr_compact,hold_slack_ns,0.001434
mfsr_compact,max_delays_ns,6.869
mfsr_compact,period_ns,0.869
mfsr_compact,power_mw,247.907
mfsr_compact,setup_slack_ns,0.005217
mfsr_compact,synth_cells,23368
mfsr_compact,timed_endpoints,46553
mfsr_compact,wire_length_um,357880
mfsr_lane,bench_cycles,41911
mfsr_lane,bench_pixels_per_kcycle,496
mfsr_lane,cell_area_um2,4790
mfsr_lane,core_area_um2,14530.4
mfsr_lane,die_area_um2,15129.4
mfsr_lane,excepted_endpoints,0
mfsr_lane,exceptions,2
mfsr_lane,hold_slack_ns,0.012308
mfsr_lane,period_ns,0.869
mfsr_lane,power_mw,38.5034
mfsr_lane,setup_slack_ns,0.030328
mfsr_lane,synth_cells,27945
mfsr_lane,timed_endpoints,44148
mfsr_lane,wire_length_um,226719
