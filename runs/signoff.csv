name,figure,value
vrc_pipe,bench_cycles,20100
vrc_pipe,bench_msamples_per_s,480.02
vrc_pipe,bench_virus_end_ns,304095
vrc_pipe,bench_virus_start_ns,163292
vrc_pipe,cell_area_um2,492415
vrc_pipe,core_area_um2,1.65069e+06
vrc_pipe,die_area_um2,1.68417e+06
vrc_pipe,excepted_endpoints,0
vrc_pipe,exceptions,6
vrc_pipe,hold_slack_ns,0.021187
vrc_pipe,period_ns,8.333
vrc_pipe,power_mw,80.6375
vrc_pipe,setup_slack_ns,0.415403
vrc_pipe,synth_cells,16472
vrc_pipe,timed_endpoints,29427
vrc_pipe,wire_length_um,1.45397e+06
