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
bonito-reduced,bench_frame_cycles,68242
bonito-reduced,cell_area_um2,861062
bonito-reduced,core_area_um2,2.40674e+06
bonito-reduced,die_area_um2,2.48054e+06
bonito-reduced,excepted_endpoints,17134
bonito-reduced,exceptions,16
bonito-reduced,hold_slack_ns,0.067858
bonito-reduced,max_delays_ns,8.333
bonito-reduced,period_ns,8.333
bonito-reduced,power_mw,36.0895
bonito-reduced,setup_slack_ns,0.734304
bonito-reduced,synth_cells,45833
bonito-reduced,timed_endpoints,42606
bonito-reduced,wire_length_um,2.88061e+06
