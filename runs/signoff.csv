name,figure,value
prach,bench_occasion_cycles,422774
prach,bench_root_cycles,13066
prach,cell_area_um2,799613
prach,core_area_um2,3.13811e+06
prach,die_area_um2,3.23741e+06
prach,excepted_endpoints,171
prach,exceptions,12
prach,hold_slack_ns,0.127035
prach,max_delays_ns,16.238
prach,period_ns,8.333
prach,power_mw,39.322
prach,setup_slack_ns,0.226686
prach,synth_cells,30080
prach,timed_endpoints,42280
prach,wire_length_um,2.17529e+06
prach_140,bench_occasion_cycles,423377
prach_140,bench_root_cycles,13066
prach_140,cell_area_um2,799613
prach_140,core_area_um2,3.13811e+06
prach_140,die_area_um2,3.23741e+06
prach_140,excepted_endpoints,171
prach_140,exceptions,12
prach_140,hold_slack_ns,0.127035
prach_140,max_delays_ns,15.243
prach_140,period_ns,7.143
prach_140,power_mw,45.7236
prach_140,setup_slack_ns,0.226686
prach_140,synth_cells,30080
prach_140,timed_endpoints,42280
prach_140,wire_length_um,2.17529e+06
prach_compact,bench_occasion_cycles,422774
prach_compact,bench_root_cycles,13066
prach_compact,cell_area_um2,802253
prach_compact,core_area_um2,2.51638e+06
prach_compact,die_area_um2,2.5996e+06
prach_compact,excepted_endpoints,203
prach_compact,exceptions,12
prach_compact,hold_slack_ns,0.127811
prach_compact,max_delays_ns,16.238
prach_compact,period_ns,8.333
prach_compact,power_mw,39.4747
prach_compact,setup_slack_ns,0.17737
prach_compact,synth_cells,30080
prach_compact,timed_endpoints,42283
prach_compact,wire_length_um,2.24323e+06
prach_compact_140,bench_occasion_cycles,423377
prach_compact_140,bench_root_cycles,13066
prach_compact_140,cell_area_um2,802253
prach_compact_140,core_area_um2,2.51638e+06
prach_compact_140,die_area_um2,2.5996e+06
prach_compact_140,excepted_endpoints,203
prach_compact_140,exceptions,12
prach_compact_140,hold_slack_ns,0.127811
prach_compact_140,max_delays_ns,15.243
prach_compact_140,period_ns,7.143
prach_compact_140,power_mw,45.8994
prach_compact_140,setup_slack_ns,0.17737
prach_compact_140,synth_cells,30080
prach_compact_140,timed_endpoints,42283
prach_compact_140,wire_length_um,2.24323e+06
