name,figure,value
bonito-base,bench_frame_cycles,68242
bonito-base,cell_area_um2,854711
bonito-base,core_area_um2,2.53663e+06
bonito-base,die_area_um2,2.61191e+06
bonito-base,excepted_endpoints,17132
bonito-base,exceptions,15
bonito-base,hold_slack_ns,0.08323
bonito-base,max_delays_ns,8.333
bonito-base,period_ns,8.333
bonito-base,power_mw,35.2812
bonito-base,setup_slack_ns,0.813764
bonito-base,synth_cells,45692
bonito-base,timed_endpoints,49444
bonito-base,wire_length_um,3.06227e+06
bonito-eco1-base,bench_frame_cycles,68242
bonito-eco1-base,cell_area_um2,859626
bonito-eco1-base,core_area_um2,2.53663e+06
bonito-eco1-base,die_area_um2,2.61191e+06
bonito-eco1-base,excepted_endpoints,17138
bonito-eco1-base,exceptions,15
bonito-eco1-base,hold_slack_ns,0.084554
bonito-eco1-base,max_delays_ns,8.333
bonito-eco1-base,period_ns,8.333
bonito-eco1-base,power_mw,35.3648
bonito-eco1-base,setup_slack_ns,0.815163
bonito-eco1-base,synth_cells,45777
bonito-eco1-base,timed_endpoints,49451
bonito-eco1-base,wire_length_um,3.08986e+06
bonito-eco1-reduced,bench_frame_cycles,68242
bonito-eco1-reduced,cell_area_um2,863529
bonito-eco1-reduced,core_area_um2,2.40674e+06
bonito-eco1-reduced,die_area_um2,2.48054e+06
bonito-eco1-reduced,excepted_endpoints,17142
bonito-eco1-reduced,exceptions,15
bonito-eco1-reduced,hold_slack_ns,0.079123
bonito-eco1-reduced,max_delays_ns,8.333
bonito-eco1-reduced,period_ns,8.333
bonito-eco1-reduced,power_mw,36.0839
bonito-eco1-reduced,setup_slack_ns,0.62412
bonito-eco1-reduced,synth_cells,45777
bonito-eco1-reduced,timed_endpoints,49453
bonito-eco1-reduced,wire_length_um,2.9636e+06
bonito-eco2-base,bench_frame_cycles,68242
bonito-eco2-base,cell_area_um2,859626
bonito-eco2-base,core_area_um2,2.53663e+06
bonito-eco2-base,die_area_um2,2.61191e+06
bonito-eco2-base,excepted_endpoints,17144
bonito-eco2-base,exceptions,15
bonito-eco2-base,hold_slack_ns,0.085062
bonito-eco2-base,max_delays_ns,8.333
bonito-eco2-base,period_ns,8.333
bonito-eco2-base,power_mw,35.3653
bonito-eco2-base,setup_slack_ns,0.815113
bonito-eco2-base,synth_cells,45968
bonito-eco2-base,timed_endpoints,49455
bonito-eco2-base,wire_length_um,3.09444e+06
bonito-eco2-reduced,bench_frame_cycles,68242
bonito-eco2-reduced,cell_area_um2,863529
bonito-eco2-reduced,core_area_um2,2.40674e+06
bonito-eco2-reduced,die_area_um2,2.48054e+06
bonito-eco2-reduced,excepted_endpoints,17148
bonito-eco2-reduced,exceptions,15
bonito-eco2-reduced,hold_slack_ns,0.079123
bonito-eco2-reduced,max_delays_ns,8.333
bonito-eco2-reduced,period_ns,8.333
bonito-eco2-reduced,power_mw,36.0883
bonito-eco2-reduced,setup_slack_ns,0.623756
bonito-eco2-reduced,synth_cells,45968
bonito-eco2-reduced,timed_endpoints,49457
bonito-eco2-reduced,wire_length_um,2.96921e+06
bonito-eco3-base,bench_frame_cycles,68242
bonito-eco3-base,cell_area_um2,859626
bonito-eco3-base,core_area_um2,2.53663e+06
bonito-eco3-base,die_area_um2,2.61191e+06
bonito-eco3-base,excepted_endpoints,17144
bonito-eco3-base,exceptions,15
bonito-eco3-base,hold_slack_ns,0.085585
bonito-eco3-base,max_delays_ns,8.333
bonito-eco3-base,period_ns,8.333
bonito-eco3-base,power_mw,35.3675
bonito-eco3-base,setup_slack_ns,0.435256
bonito-eco3-base,synth_cells,45914
bonito-eco3-base,timed_endpoints,49455
bonito-eco3-base,wire_length_um,3.09367e+06
bonito-eco3-reduced,bench_frame_cycles,68242
bonito-eco3-reduced,cell_area_um2,863529
bonito-eco3-reduced,core_area_um2,2.40674e+06
bonito-eco3-reduced,die_area_um2,2.48054e+06
bonito-eco3-reduced,excepted_endpoints,17148
bonito-eco3-reduced,exceptions,15
bonito-eco3-reduced,hold_slack_ns,0.07912
bonito-eco3-reduced,max_delays_ns,8.333
bonito-eco3-reduced,period_ns,8.333
bonito-eco3-reduced,power_mw,36.0874
bonito-eco3-reduced,setup_slack_ns,0.320444
bonito-eco3-reduced,synth_cells,45914
bonito-eco3-reduced,timed_endpoints,49457
bonito-eco3-reduced,wire_length_um,2.96934e+06
bonito-reduced,bench_frame_cycles,68242
bonito-reduced,cell_area_um2,858612
bonito-reduced,core_area_um2,2.40674e+06
bonito-reduced,die_area_um2,2.48054e+06
bonito-reduced,excepted_endpoints,17136
bonito-reduced,exceptions,15
bonito-reduced,hold_slack_ns,0.079361
bonito-reduced,max_delays_ns,8.333
bonito-reduced,period_ns,8.333
bonito-reduced,power_mw,36.0013
bonito-reduced,setup_slack_ns,0.674344
bonito-reduced,synth_cells,45692
bonito-reduced,timed_endpoints,49446
bonito-reduced,wire_length_um,2.93257e+06
bonito48-base,bench_frame_cycles,68763
bonito48-base,cell_area_um2,931232
bonito48-base,core_area_um2,2.81831e+06
bonito48-base,die_area_um2,2.89763e+06
bonito48-base,excepted_endpoints,18388
bonito48-base,exceptions,15
bonito48-base,hold_slack_ns,0.076699
bonito48-base,max_delays_ns,8.333
bonito48-base,period_ns,8.333
bonito48-base,power_mw,42.0085
bonito48-base,setup_slack_ns,0.763753
bonito48-base,synth_cells,49253
bonito48-base,timed_endpoints,54120
bonito48-base,wire_length_um,3.31534e+06
bonito48-reduced,bench_frame_cycles,68763
bonito48-reduced,cell_area_um2,927917
bonito48-reduced,core_area_um2,2.67337e+06
bonito48-reduced,die_area_um2,2.75112e+06
bonito48-reduced,excepted_endpoints,18388
bonito48-reduced,exceptions,15
bonito48-reduced,hold_slack_ns,0.074681
bonito48-reduced,max_delays_ns,8.333
bonito48-reduced,period_ns,8.333
bonito48-reduced,power_mw,41.9256
bonito48-reduced,setup_slack_ns,0.755159
bonito48-reduced,synth_cells,49253
bonito48-reduced,timed_endpoints,54120
bonito48-reduced,wire_length_um,3.11036e+06
