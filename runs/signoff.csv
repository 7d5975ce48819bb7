name,figure,value
rce_slice,bench_lines_per_kcycle,500
rce_slice,bench_random_lines_per_kcycle,500
rce_slice,bench_slice_sectors_per_kcycle,799
rce_slice,bench_steady_end_ns,7441
rce_slice,bench_steady_start_ns,810
rce_slice,bench_stride0_lines_per_kcycle,186
rce_slice,cell_area_um2,8582.05
rce_slice,core_area_um2,14846.1
rce_slice,die_area_um2,15126.3
rce_slice,excepted_endpoints,0
rce_slice,exceptions,9
rce_slice,hold_slack_ns,-0.013978
rce_slice,period_ns,1.111
rce_slice,power_mw,52.9072
rce_slice,setup_slack_ns,-0.140418
rce_slice,synth_cells,41982
rce_slice,timed_endpoints,84876
rce_slice,wire_length_um,409721
