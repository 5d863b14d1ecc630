name,figure,value
jtp,bench_cycles_per_precoder,252
jtp,bench_frame_cycles,19113
jtp,bench_frame_tone_groups,64
jtp,cell_area_um2,28848.2
jtp,core_area_um2,74311.3
jtp,die_area_um2,74311.3
jtp,excepted_endpoints,0
jtp,exceptions,2
jtp,hold_slack_ns,0.003415
jtp,period_ns,0.694444
jtp,power_mw,297.055
jtp,setup_slack_ns,0.005303
jtp,synth_cells,179804
jtp,timed_endpoints,146830
jtp,wire_length_um,1.41745e+06
