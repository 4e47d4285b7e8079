name,figure,value
fracturer,bench_cycles,2417
fracturer,bench_shots_per_kcycle,1797
fracturer,cell_area_um2,28758.7
fracturer,core_area_um2,62358.7
fracturer,die_area_um2,64670.5
fracturer,die_aspect,2
fracturer,excepted_endpoints,534
fracturer,exceptions,9
fracturer,hold_slack_ns,0.007766
fracturer,max_delays_ns,17.8118
fracturer,period_ns,1.176
fracturer,power_mw,83.7085
fracturer,setup_slack_ns,0.007883
fracturer,synth_cells,155029
fracturer,timed_endpoints,173811
fracturer,wire_length_um,1.38711e+06
