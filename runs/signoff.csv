name,figure,value
vrc_core,bench_cycles,20100
vrc_core,bench_msamples_per_s,480.02
vrc_core,bench_virus_end_ns,304095
vrc_core,bench_virus_start_ns,163292
vrc_core,cell_area_um2,155431
vrc_core,core_area_um2,7.14044e+06
vrc_core,die_area_um2,7.34805e+06
vrc_core,excepted_endpoints,2456
vrc_core,exceptions,27
vrc_core,hold_slack_ns,0.069555
vrc_core,max_delays_ns,14.266
vrc_core,period_ns,8.333
vrc_core,power_mw,335.643
vrc_core,setup_slack_ns,0.342036
vrc_core,synth_cells,4681
vrc_core,timed_endpoints,12384
vrc_core,wire_length_um,744075
vrc_core_metal,bench_cycles,20100
vrc_core_metal,bench_msamples_per_s,480.02
vrc_core_metal,bench_virus_end_ns,304095
vrc_core_metal,bench_virus_start_ns,163292
vrc_core_metal,cell_area_um2,155431
vrc_core_metal,core_area_um2,7.14044e+06
vrc_core_metal,die_area_um2,7.34805e+06
vrc_core_metal,excepted_endpoints,2456
vrc_core_metal,exceptions,27
vrc_core_metal,hold_slack_ns,0.069555
vrc_core_metal,max_delays_ns,14.266
vrc_core_metal,period_ns,8.333
vrc_core_metal,power_mw,335.644
vrc_core_metal,setup_slack_ns,0.34423
vrc_core_metal,synth_cells,4681
vrc_core_metal,timed_endpoints,12384
vrc_core_metal,wire_length_um,744484
vrc_pipe,bench_cycles,20100
vrc_pipe,bench_msamples_per_s,480.02
vrc_pipe,bench_virus_end_ns,304095
vrc_pipe,bench_virus_start_ns,163292
vrc_pipe,cell_area_um2,499472
vrc_pipe,core_area_um2,1.65069e+06
vrc_pipe,die_area_um2,1.68417e+06
vrc_pipe,excepted_endpoints,8
vrc_pipe,exceptions,8
vrc_pipe,hold_slack_ns,0.078979
vrc_pipe,period_ns,8.333
vrc_pipe,power_mw,80.9645
vrc_pipe,setup_slack_ns,0.642574
vrc_pipe,synth_cells,16472
vrc_pipe,timed_endpoints,29419
vrc_pipe,wire_length_um,1.47087e+06
vrc_pipe_metal,bench_cycles,20100
vrc_pipe_metal,bench_msamples_per_s,480.02
vrc_pipe_metal,bench_virus_end_ns,304095
vrc_pipe_metal,bench_virus_start_ns,163292
vrc_pipe_metal,cell_area_um2,499472
vrc_pipe_metal,core_area_um2,1.65069e+06
vrc_pipe_metal,die_area_um2,1.68417e+06
vrc_pipe_metal,excepted_endpoints,8
vrc_pipe_metal,exceptions,8
vrc_pipe_metal,hold_slack_ns,0.0793
vrc_pipe_metal,period_ns,8.333
vrc_pipe_metal,power_mw,80.965
vrc_pipe_metal,setup_slack_ns,0.64195
vrc_pipe_metal,synth_cells,16472
vrc_pipe_metal,timed_endpoints,29419
vrc_pipe_metal,wire_length_um,1.47142e+06
