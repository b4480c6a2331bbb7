name,figure,value
vrc_core,bench_cycles,20100
vrc_core,bench_msamples_per_s,480.02
vrc_core,bench_virus_end_ns,304095
vrc_core,bench_virus_start_ns,163292
vrc_core,cell_area_um2,149548
vrc_core,core_area_um2,7.14044e+06
vrc_core,die_area_um2,7.34805e+06
vrc_core,excepted_endpoints,2462
vrc_core,exceptions,27
vrc_core,hold_slack_ns,0.059505
vrc_core,max_delays_ns,14.266
vrc_core,period_ns,8.333
vrc_core,power_mw,334.326
vrc_core,setup_slack_ns,0.213011
vrc_core,synth_cells,4641
vrc_core,timed_endpoints,12387
vrc_core,wire_length_um,732961
vrc_pipe,bench_cycles,20100
vrc_pipe,bench_msamples_per_s,480.02
vrc_pipe,bench_virus_end_ns,304095
vrc_pipe,bench_virus_start_ns,163292
vrc_pipe,cell_area_um2,495632
vrc_pipe,core_area_um2,1.65069e+06
vrc_pipe,die_area_um2,1.68417e+06
vrc_pipe,excepted_endpoints,8
vrc_pipe,exceptions,8
vrc_pipe,hold_slack_ns,0.079461
vrc_pipe,period_ns,8.333
vrc_pipe,power_mw,80.8219
vrc_pipe,setup_slack_ns,0.379204
vrc_pipe,synth_cells,16472
vrc_pipe,timed_endpoints,29419
vrc_pipe,wire_length_um,1.46783e+06
