name,figure,value
adm_slice,bench_rate_change_frames,4.419
adm_slice,bench_stm4_words_per_cycle,1
adm_slice,bench_words_per_cycle,1
adm_slice,cell_area_um2,929811
adm_slice,core_area_um2,8.4245e+06
adm_slice,die_area_um2,8.5475e+06
adm_slice,excepted_endpoints,1090
adm_slice,exceptions,32
adm_slice,hold_slack_ns,0.102937
adm_slice,max_delays_ns,10
adm_slice,period_ns,12.86
adm_slice,power_mw,179.119
adm_slice,setup_slack_ns,0.757882
adm_slice,synth_cells,54500
adm_slice,timed_endpoints,148972
adm_slice,wire_length_um,5.12665e+06
