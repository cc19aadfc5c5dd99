name,figure,value
prach,bench_occasion_cycles,422774
prach,bench_root_cycles,13066
prach,cell_area_um2,799309
prach,core_area_um2,3.13811e+06
prach,die_area_um2,3.23741e+06
prach,excepted_endpoints,220
prach,exceptions,9
prach,hold_slack_ns,0.123308
prach,max_delays_ns,8.138
prach,period_ns,8.333
prach,power_mw,39.3057
prach,setup_slack_ns,0.889408
prach,synth_cells,29683
prach,timed_endpoints,42178
prach,wire_length_um,2.19983e+06
