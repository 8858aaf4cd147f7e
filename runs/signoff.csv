name,figure,value
adm_slice,bench_rate_change_frames,4.419
adm_slice,bench_stm4_words_per_cycle,1
adm_slice,bench_words_per_cycle,1
adm_slice,cell_area_um2,933608
adm_slice,core_area_um2,8.4245e+06
adm_slice,die_area_um2,8.5475e+06
adm_slice,excepted_endpoints,1086
adm_slice,exceptions,32
adm_slice,hold_slack_ns,0.125451
adm_slice,max_delays_ns,10
adm_slice,period_ns,12.86
adm_slice,power_mw,179.804
adm_slice,setup_slack_ns,0.707767
adm_slice,synth_cells,54393
adm_slice,timed_endpoints,149140
adm_slice,wire_length_um,5.19186e+06
