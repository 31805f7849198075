name,figure,value
mfsr,bench_cycles,41911
mfsr,bench_pixels_per_kcycle,496
mfsr,cell_area_um2,5485.27
mfsr,core_area_um2,132139
mfsr,die_area_um2,133810
mfsr,excepted_endpoints,2734
mfsr,exceptions,10
mfsr,hold_slack_ns,0.001317
mfsr,max_delays_ns,6.869
mfsr,period_ns,0.869
mfsr,power_mw,247.817
mfsr,setup_slack_ns,0.00151
mfsr,synth_cells,23368
mfsr,timed_endpoints,46553
mfsr,wire_length_um,383792
mfsr_eco1,bench_cycles,41956
mfsr_eco1,bench_pixels_per_kcycle,496
mfsr_eco1,cell_area_um2,5181.82
mfsr_eco1,core_area_um2,132139
mfsr_eco1,die_area_um2,133810
mfsr_eco1,excepted_endpoints,1824
mfsr_eco1,exceptions,10
mfsr_eco1,hold_slack_ns,0.004631
mfsr_eco1,max_delays_ns,6.952
mfsr_eco1,period_ns,0.952
mfsr_eco1,power_mw,376.658
mfsr_eco1,setup_slack_ns,0.01007
mfsr_eco1,synth_cells,22495
mfsr_eco1,timed_endpoints,28820
mfsr_eco1,wire_length_um,381239
mfsr_eco2,bench_cycles,41956
mfsr_eco2,bench_pixels_per_kcycle,496
mfsr_eco2,cell_area_um2,5324.91
mfsr_eco2,core_area_um2,132139
mfsr_eco2,die_area_um2,133810
mfsr_eco2,excepted_endpoints,2734
mfsr_eco2,exceptions,10
mfsr_eco2,hold_slack_ns,0.006513
mfsr_eco2,max_delays_ns,6.952
mfsr_eco2,period_ns,0.952
mfsr_eco2,power_mw,377.986
mfsr_eco2,setup_slack_ns,0.023276
mfsr_eco2,synth_cells,22629
mfsr_eco2,timed_endpoints,43379
mfsr_eco2,wire_length_um,383735
mfsr_lane,bench_cycles,41911
mfsr_lane,bench_pixels_per_kcycle,496
mfsr_lane,cell_area_um2,4758.74
mfsr_lane,core_area_um2,14530.4
mfsr_lane,die_area_um2,15129.4
mfsr_lane,excepted_endpoints,0
mfsr_lane,exceptions,2
mfsr_lane,hold_slack_ns,0.012308
mfsr_lane,period_ns,0.869
mfsr_lane,power_mw,38.5034
mfsr_lane,setup_slack_ns,0.030328
mfsr_lane,synth_cells,27945
mfsr_lane,timed_endpoints,44136
mfsr_lane,wire_length_um,226719
