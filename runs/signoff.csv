name,figure,value
rce_slice,bench_lines_per_kcycle,500
rce_slice,bench_random_lines_per_kcycle,500
rce_slice,bench_slice_sectors_per_kcycle,1000
rce_slice,bench_steady_end_ns,7441
rce_slice,bench_steady_start_ns,810
rce_slice,bench_stride0_lines_per_kcycle,194
rce_slice,cell_area_um2,8291.16
rce_slice,core_area_um2,15442.8
rce_slice,die_area_um2,15728.7
rce_slice,excepted_endpoints,0
rce_slice,exceptions,10
rce_slice,hold_slack_ns,0.005109
rce_slice,period_ns,1.111
rce_slice,power_mw,51.675
rce_slice,setup_slack_ns,0.000151
rce_slice,synth_cells,42241
rce_slice,timed_endpoints,92372
rce_slice,wire_length_um,375825
