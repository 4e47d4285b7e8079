name,figure,value
fracturer,bench_cycles,2251
fracturer,bench_shots_per_kcycle,1900
fracturer,cell_area_um2,32276
fracturer,core_area_um2,62358.7
fracturer,die_area_um2,64670.5
fracturer,die_aspect,2
fracturer,excepted_endpoints,348
fracturer,exceptions,9
fracturer,hold_slack_ns,-0.000497
fracturer,max_delays_ns,17.865
fracturer,period_ns,1.176
fracturer,power_mw,106.978
fracturer,setup_slack_ns,-0.042233
fracturer,synth_cells,154088
fracturer,timed_endpoints,140390
fracturer,wire_length_um,1.52831e+06
