name,figure,value
tdec,bench_frame_cycles,3451
tdec,cell_area_um2,1.48329e+06
tdec,core_area_um2,5.84878e+06
tdec,die_area_um2,5.84878e+06
tdec,excepted_endpoints,590
tdec,exceptions,15
tdec,hold_slack_ns,0.07052
tdec,max_delays_ns,68.518
tdec,period_ns,9.259
tdec,power_mw,263.789
tdec,setup_slack_ns,0.138192
tdec,synth_cells,97973
tdec,timed_endpoints,122120
tdec,wire_length_um,6.62672e+06
tdec_final,bench_frame_cycles,3451
tdec_final,cell_area_um2,1.56125e+06
tdec_final,cell_growth,1.13175
tdec_final,core_area_um2,5.84878e+06
tdec_final,die_area_um2,5.84878e+06
tdec_final,excepted_endpoints,588
tdec_final,exceptions,15
tdec_final,hold_slack_ns,-0.192216
tdec_final,max_delays_ns,68.518
tdec_final,period_ns,9.259
tdec_final,power_mw,272.225
tdec_final,setup_slack_ns,-0.457707
tdec_final,synth_cells,111952
tdec_final,timed_endpoints,122271
tdec_final,wire_length_um,6.98076e+06
