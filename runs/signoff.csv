name,figure,value
fracturer,bench_cycles,2251
fracturer,bench_shots_per_kcycle,1900
fracturer,cell_area_um2,28696
fracturer,core_area_um2,62358.7
fracturer,die_area_um2,64670.5
fracturer,die_aspect,2
fracturer,excepted_endpoints,364
fracturer,exceptions,9
fracturer,hold_slack_ns,0.00853
fracturer,max_delays_ns,17.8119
fracturer,period_ns,1.176
fracturer,power_mw,79.8832
fracturer,setup_slack_ns,0.004308
fracturer,synth_cells,154357
fracturer,timed_endpoints,138824
fracturer,wire_length_um,1.38357e+06
