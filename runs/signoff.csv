name,figure,value
vrc_core,bench_cycles,20100
vrc_core,bench_msamples_per_s,480.02
vrc_core,bench_virus_end_ns,304095
vrc_core,bench_virus_start_ns,163292
vrc_core,cell_area_um2,150882
vrc_core,core_area_um2,6.90203e+06
vrc_core,die_area_um2,7.10673e+06
vrc_core,excepted_endpoints,2462
vrc_core,exceptions,27
vrc_core,hold_slack_ns,0.063856
vrc_core,max_delays_ns,13.204
vrc_core,period_ns,8.333
vrc_core,power_mw,334.456
vrc_core,setup_slack_ns,0.445821
vrc_core,synth_cells,4712
vrc_core,timed_endpoints,12404
vrc_core,wire_length_um,730037
vrc_core_125,bench_cycles,20100
vrc_core_125,bench_msamples_per_s,500
vrc_core_125,bench_virus_end_ns,283028
vrc_core_125,bench_virus_start_ns,147868
vrc_core_125,cell_area_um2,150882
vrc_core_125,core_area_um2,6.90203e+06
vrc_core_125,die_area_um2,7.10673e+06
vrc_core_125,excepted_endpoints,2462
vrc_core_125,exceptions,27
vrc_core_125,hold_slack_ns,0.063856
vrc_core_125,max_delays_ns,12.538
vrc_core_125,period_ns,8
vrc_core_125,power_mw,348.377
vrc_core_125,setup_slack_ns,0.11282
vrc_core_125,synth_cells,4712
vrc_core_125,timed_endpoints,12404
vrc_core_125,wire_length_um,730037
vrc_core_metal,bench_cycles,20100
vrc_core_metal,bench_msamples_per_s,480.02
vrc_core_metal,bench_virus_end_ns,304095
vrc_core_metal,bench_virus_start_ns,163292
vrc_core_metal,cell_area_um2,149773
vrc_core_metal,core_area_um2,6.90203e+06
vrc_core_metal,die_area_um2,7.10673e+06
vrc_core_metal,excepted_endpoints,2456
vrc_core_metal,exceptions,27
vrc_core_metal,hold_slack_ns,0.065462
vrc_core_metal,max_delays_ns,13.204
vrc_core_metal,period_ns,8.333
vrc_core_metal,power_mw,334.371
vrc_core_metal,setup_slack_ns,0.463727
vrc_core_metal,synth_cells,4681
vrc_core_metal,timed_endpoints,12384
vrc_core_metal,wire_length_um,720778
vrc_core_metal_125,bench_cycles,20100
vrc_core_metal_125,bench_msamples_per_s,500
vrc_core_metal_125,bench_virus_end_ns,283028
vrc_core_metal_125,bench_virus_start_ns,147868
vrc_core_metal_125,cell_area_um2,149773
vrc_core_metal_125,core_area_um2,6.90203e+06
vrc_core_metal_125,die_area_um2,7.10673e+06
vrc_core_metal_125,excepted_endpoints,2456
vrc_core_metal_125,exceptions,27
vrc_core_metal_125,hold_slack_ns,0.065462
vrc_core_metal_125,max_delays_ns,12.538
vrc_core_metal_125,period_ns,8
vrc_core_metal_125,power_mw,348.287
vrc_core_metal_125,setup_slack_ns,0.130727
vrc_core_metal_125,synth_cells,4681
vrc_core_metal_125,timed_endpoints,12384
vrc_core_metal_125,wire_length_um,720778
vrc_pipe,bench_cycles,20100
vrc_pipe,bench_msamples_per_s,480.02
vrc_pipe,bench_virus_end_ns,304095
vrc_pipe,bench_virus_start_ns,163292
vrc_pipe,cell_area_um2,463733
vrc_pipe,core_area_um2,1.59357e+06
vrc_pipe,die_area_um2,1.62669e+06
vrc_pipe,excepted_endpoints,632
vrc_pipe,exceptions,10
vrc_pipe,hold_slack_ns,0.066028
vrc_pipe,max_delays_ns,6.233
vrc_pipe,period_ns,8.333
vrc_pipe,power_mw,80.8101
vrc_pipe,setup_slack_ns,0.947097
vrc_pipe,synth_cells,16472
vrc_pipe,timed_endpoints,29426
vrc_pipe,wire_length_um,1.47072e+06
vrc_pipe_125,bench_cycles,20100
vrc_pipe_125,bench_msamples_per_s,500
vrc_pipe_125,bench_virus_end_ns,283028
vrc_pipe_125,bench_virus_start_ns,147868
vrc_pipe_125,cell_area_um2,463733
vrc_pipe_125,core_area_um2,1.59357e+06
vrc_pipe_125,die_area_um2,1.62669e+06
vrc_pipe_125,excepted_endpoints,632
vrc_pipe_125,exceptions,10
vrc_pipe_125,hold_slack_ns,0.066028
vrc_pipe_125,max_delays_ns,5.9
vrc_pipe_125,period_ns,8
vrc_pipe_125,power_mw,84.1791
vrc_pipe_125,setup_slack_ns,0.614357
vrc_pipe_125,synth_cells,16472
vrc_pipe_125,timed_endpoints,29426
vrc_pipe_125,wire_length_um,1.47072e+06
vrc_pipe_metal,bench_cycles,20100
vrc_pipe_metal,bench_msamples_per_s,480.02
vrc_pipe_metal,bench_virus_end_ns,304095
vrc_pipe_metal,bench_virus_start_ns,163292
vrc_pipe_metal,cell_area_um2,463733
vrc_pipe_metal,core_area_um2,1.59357e+06
vrc_pipe_metal,die_area_um2,1.62669e+06
vrc_pipe_metal,excepted_endpoints,632
vrc_pipe_metal,exceptions,10
vrc_pipe_metal,hold_slack_ns,0.065453
vrc_pipe_metal,max_delays_ns,6.233
vrc_pipe_metal,period_ns,8.333
vrc_pipe_metal,power_mw,80.8113
vrc_pipe_metal,setup_slack_ns,0.942812
vrc_pipe_metal,synth_cells,16472
vrc_pipe_metal,timed_endpoints,29426
vrc_pipe_metal,wire_length_um,1.47104e+06
vrc_pipe_metal_125,bench_cycles,20100
vrc_pipe_metal_125,bench_msamples_per_s,500
vrc_pipe_metal_125,bench_virus_end_ns,283028
vrc_pipe_metal_125,bench_virus_start_ns,147868
vrc_pipe_metal_125,cell_area_um2,463733
vrc_pipe_metal_125,core_area_um2,1.59357e+06
vrc_pipe_metal_125,die_area_um2,1.62669e+06
vrc_pipe_metal_125,excepted_endpoints,632
vrc_pipe_metal_125,exceptions,10
vrc_pipe_metal_125,hold_slack_ns,0.065453
vrc_pipe_metal_125,max_delays_ns,5.9
vrc_pipe_metal_125,period_ns,8
vrc_pipe_metal_125,power_mw,84.1804
vrc_pipe_metal_125,setup_slack_ns,0.614939
vrc_pipe_metal_125,synth_cells,16472
vrc_pipe_metal_125,timed_endpoints,29426
vrc_pipe_metal_125,wire_length_um,1.47104e+06
