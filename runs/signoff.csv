name,figure,value
jtp,bench_cycles_per_precoder,240
jtp,bench_frame_cycles,40963
jtp,bench_frame_tone_groups,160
jtp,cell_area_um2,29262
jtp,core_area_um2,74311.3
jtp,die_area_um2,74311.3
jtp,excepted_endpoints,0
jtp,exceptions,2
jtp,hold_slack_ns,0.004097
jtp,period_ns,0.694444
jtp,power_mw,219.117
jtp,setup_slack_ns,0.00976
jtp,synth_cells,178351
jtp,timed_endpoints,147608
jtp,wire_length_um,1.41752e+06
