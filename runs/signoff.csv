name,figure,value
sctcm_dec,bench_frame_cycles,8913
sctcm_dec,cell_area_um2,918125
sctcm_dec,core_area_um2,3.08218e+06
sctcm_dec,die_area_um2,3.16037e+06
sctcm_dec,excepted_endpoints,230
sctcm_dec,exceptions,26
sctcm_dec,hold_slack_ns,0.024946
sctcm_dec,max_delays_ns,68.8
sctcm_dec,period_ns,8.8
sctcm_dec,power_mw,110.481
sctcm_dec,setup_slack_ns,0.343642
sctcm_dec,synth_cells,41178
sctcm_dec,timed_endpoints,31443
sctcm_dec,wire_length_um,3.52991e+06
sctcm_dec_eco,bench_frame_cycles,8913
sctcm_dec_eco,cell_area_um2,918720
sctcm_dec_eco,core_area_um2,3.08218e+06
sctcm_dec_eco,die_area_um2,3.16037e+06
sctcm_dec_eco,excepted_endpoints,230
sctcm_dec_eco,exceptions,26
sctcm_dec_eco,hold_slack_ns,0.04784
sctcm_dec_eco,max_delays_ns,68.5
sctcm_dec_eco,period_ns,8.5
sctcm_dec_eco,power_mw,114.439
sctcm_dec_eco,setup_slack_ns,0.33781
sctcm_dec_eco,synth_cells,52738
sctcm_dec_eco,timed_endpoints,31443
sctcm_dec_eco,wire_length_um,3.5354e+06
sctcm_dec_meco,bench_frame_cycles,8913
sctcm_dec_meco,cell_area_um2,918720
sctcm_dec_meco,core_area_um2,3.08218e+06
sctcm_dec_meco,die_area_um2,3.16037e+06
sctcm_dec_meco,excepted_endpoints,230
sctcm_dec_meco,exceptions,26
sctcm_dec_meco,hold_slack_ns,0.047839
sctcm_dec_meco,max_delays_ns,68.5
sctcm_dec_meco,period_ns,8.5
sctcm_dec_meco,power_mw,114.44
sctcm_dec_meco,setup_slack_ns,0.337892
sctcm_dec_meco,synth_cells,41637
sctcm_dec_meco,timed_endpoints,31443
sctcm_dec_meco,wire_length_um,3.53699e+06
