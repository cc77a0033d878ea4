name,figure,value
acu-func,bench_copy8_beats_per_kcycle,1000
acu-func,bench_copy8_burst_beats_per_kcycle,1000
acu-func,bench_copy_beats_per_kcycle,1000
acu-func,bench_cycles,2119
acu-func,bench_shift_end_ns,10116
acu-func,bench_shift_start_ns,216
acu-func,bench_window_end_ns,1379
acu-func,bench_window_start_ns,379
acu-func,cell_area_um2,18169
acu-func,core_area_um2,88530.1
acu-func,die_area_um2,89820.1
acu-func,excepted_endpoints,494
acu-func,exceptions,18
acu-func,hold_slack_ns,0.004319
acu-func,max_delays_ns,3
acu-func,period_ns,1
acu-func,power_mw,138.026
acu-func,setup_slack_ns,0.043924
acu-func,synth_cells,89108
acu-func,timed_endpoints,152656
acu-func,wire_length_um,1.5231e+06
acu-shift,bench_copy8_beats_per_kcycle,1000
acu-shift,bench_copy8_burst_beats_per_kcycle,1000
acu-shift,bench_copy_beats_per_kcycle,1000
acu-shift,bench_cycles,4343
acu-shift,bench_shift_end_ns,10116
acu-shift,bench_shift_start_ns,216
acu-shift,bench_window_end_ns,1379
acu-shift,bench_window_start_ns,379
acu-shift,cell_area_um2,18169
acu-shift,core_area_um2,88530.1
acu-shift,die_area_um2,89820.1
acu-shift,excepted_endpoints,494
acu-shift,exceptions,18
acu-shift,hold_slack_ns,0.004319
acu-shift,max_delays_ns,3
acu-shift,period_ns,1
acu-shift,power_mw,18.9321
acu-shift,setup_slack_ns,0.043924
acu-shift,synth_cells,89108
acu-shift,timed_endpoints,152656
acu-shift,wire_length_um,1.5231e+06
