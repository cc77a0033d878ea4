name,figure,value
acu-func,bench_copy8_beats_per_kcycle,1000
acu-func,bench_copy8_burst_beats_per_kcycle,1000
acu-func,bench_copy_beats_per_kcycle,1000
acu-func,bench_cycles,2119
acu-func,bench_shift_end_ns,10116
acu-func,bench_shift_start_ns,216
acu-func,bench_window_end_ns,1379
acu-func,bench_window_start_ns,379
acu-func,cell_area_um2,18495.6
acu-func,core_area_um2,88530.1
acu-func,die_area_um2,89820.1
acu-func,excepted_endpoints,494
acu-func,exceptions,18
acu-func,hold_slack_ns,0.008184
acu-func,max_delays_ns,3
acu-func,period_ns,1
acu-func,power_mw,137.592
acu-func,setup_slack_ns,0.020015
acu-func,synth_cells,88341
acu-func,timed_endpoints,152542
acu-func,wire_length_um,1.51692e+06
acu-shift,bench_copy8_beats_per_kcycle,1000
acu-shift,bench_copy8_burst_beats_per_kcycle,1000
acu-shift,bench_copy_beats_per_kcycle,1000
acu-shift,bench_cycles,231
acu-shift,bench_shift_end_ns,10116
acu-shift,bench_shift_start_ns,216
acu-shift,bench_window_end_ns,1379
acu-shift,bench_window_start_ns,379
acu-shift,cell_area_um2,18495.6
acu-shift,core_area_um2,88530.1
acu-shift,die_area_um2,89820.1
acu-shift,excepted_endpoints,494
acu-shift,exceptions,18
acu-shift,hold_slack_ns,0.008184
acu-shift,max_delays_ns,3
acu-shift,period_ns,1
acu-shift,power_mw,19.0906
acu-shift,setup_slack_ns,0.020015
acu-shift,synth_cells,88341
acu-shift,timed_endpoints,152542
acu-shift,wire_length_um,1.51692e+06
