name,figure,value
tdec,bench_frame_cycles,3427
tdec,cell_area_um2,1.43771e+06
tdec,core_area_um2,5.84878e+06
tdec,die_area_um2,5.84878e+06
tdec,excepted_endpoints,482
tdec,exceptions,15
tdec,hold_slack_ns,-1.32109
tdec,max_delays_ns,68.518
tdec,period_ns,9.259
tdec,power_mw,256.651
tdec,setup_slack_ns,-1.81749
tdec,synth_cells,94375
tdec,timed_endpoints,112232
tdec,wire_length_um,7.17896e+06
