name,figure,value
bonito-base,bench_frame_cycles,68242
bonito-base,cell_area_um2,856999
bonito-base,core_area_um2,2.53663e+06
bonito-base,die_area_um2,2.61191e+06
bonito-base,excepted_endpoints,17142
bonito-base,exceptions,16
bonito-base,hold_slack_ns,0.058755
bonito-base,max_delays_ns,8.333
bonito-base,period_ns,8.333
bonito-base,power_mw,35.4602
bonito-base,setup_slack_ns,0.802316
bonito-base,synth_cells,45833
bonito-base,timed_endpoints,42610
bonito-base,wire_length_um,3.04536e+06
