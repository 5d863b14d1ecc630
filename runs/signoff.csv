name,figure,value
jtp,bench_cycles_per_precoder,238
jtp,bench_frame_cycles,17923
jtp,bench_frame_tone_groups,64
jtp,cell_area_um2,28556.3
jtp,core_area_um2,74311.3
jtp,die_area_um2,74311.3
jtp,excepted_endpoints,0
jtp,exceptions,2
jtp,hold_slack_ns,0.002484
jtp,period_ns,0.694444
jtp,power_mw,298.054
jtp,setup_slack_ns,0.023167
jtp,synth_cells,178732
jtp,timed_endpoints,146834
jtp,wire_length_um,1.44084e+06
