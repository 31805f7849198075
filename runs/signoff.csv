name,figure,value
mfsr_lane,bench_cycles,42014
mfsr_lane,bench_pixels_per_kcycle,495
mfsr_lane,cell_area_um2,4776.61
mfsr_lane,core_area_um2,14530.4
mfsr_lane,die_area_um2,15129.4
mfsr_lane,excepted_endpoints,0
mfsr_lane,exceptions,2
mfsr_lane,hold_slack_ns,0.015354
mfsr_lane,period_ns,0.952
mfsr_lane,power_mw,62.6808
mfsr_lane,setup_slack_ns,0.026098
mfsr_lane,synth_cells,28011
mfsr_lane,timed_endpoints,29282
mfsr_lane,wire_length_um,240695
