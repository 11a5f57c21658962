name,figure,value
sctcm_dec,bench_frame_cycles,8913
sctcm_dec,cell_area_um2,911277
sctcm_dec,core_area_um2,3.08218e+06
sctcm_dec,die_area_um2,3.16037e+06
sctcm_dec,excepted_endpoints,230
sctcm_dec,exceptions,26
sctcm_dec,hold_slack_ns,0.024588
sctcm_dec,max_delays_ns,68.8
sctcm_dec,period_ns,8.8
sctcm_dec,power_mw,110.801
sctcm_dec,setup_slack_ns,0.155337
sctcm_dec,synth_cells,41178
sctcm_dec,timed_endpoints,31443
sctcm_dec,wire_length_um,3.53865e+06
sctcm_dec_eco,bench_frame_cycles,8913
sctcm_dec_eco,cell_area_um2,912391
sctcm_dec_eco,core_area_um2,3.08218e+06
sctcm_dec_eco,die_area_um2,3.16037e+06
sctcm_dec_eco,excepted_endpoints,230
sctcm_dec_eco,exceptions,26
sctcm_dec_eco,hold_slack_ns,0.011993
sctcm_dec_eco,max_delays_ns,68.5
sctcm_dec_eco,period_ns,8.5
sctcm_dec_eco,power_mw,114.685
sctcm_dec_eco,setup_slack_ns,0.262793
sctcm_dec_eco,synth_cells,52146
sctcm_dec_eco,timed_endpoints,31443
sctcm_dec_eco,wire_length_um,3.54557e+06
