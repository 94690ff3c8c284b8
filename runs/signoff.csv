name,figure,value
tdec,bench_frame_cycles,3451
tdec,cell_area_um2,1.48907e+06
tdec,core_area_um2,5.84878e+06
tdec,die_area_um2,5.84878e+06
tdec,excepted_endpoints,588
tdec,exceptions,15
tdec,hold_slack_ns,0.066344
tdec,max_delays_ns,68.518
tdec,period_ns,9.259
tdec,power_mw,270.037
tdec,setup_slack_ns,0.154037
tdec,synth_cells,98906
tdec,timed_endpoints,121878
tdec,wire_length_um,7.02414e+06
