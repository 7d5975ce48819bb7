name,figure,value
rce,bench_lines_per_kcycle,500
rce,bench_random_lines_per_kcycle,500
rce,bench_slice_sectors_per_kcycle,1000
rce,bench_steady_end_ns,7441
rce,bench_steady_start_ns,810
rce,bench_stride0_lines_per_kcycle,215
rce,cell_area_um2,4690.71
rce,core_area_um2,89953.1
rce,die_area_um2,91290.5
rce,excepted_endpoints,14628
rce,exceptions,30
rce,hold_slack_ns,0.002537
rce,max_delays_ns,36.111
rce,period_ns,1.111
rce,power_mw,295.499
rce,setup_slack_ns,0.010751
rce,synth_cells,20699
rce,timed_endpoints,73605
rce,wire_length_um,351922
rce_maxnum,bench_lines_per_kcycle,500
rce_maxnum,bench_random_lines_per_kcycle,500
rce_maxnum,bench_slice_sectors_per_kcycle,1000
rce_maxnum,bench_steady_end_ns,7441
rce_maxnum,bench_steady_start_ns,810
rce_maxnum,bench_stride0_lines_per_kcycle,215
rce_maxnum,cell_area_um2,4690.71
rce_maxnum,core_area_um2,89953.1
rce_maxnum,die_area_um2,91290.5
rce_maxnum,excepted_endpoints,14628
rce_maxnum,exceptions,30
rce_maxnum,hold_slack_ns,0.002537
rce_maxnum,max_delays_ns,36.111
rce_maxnum,period_ns,1.111
rce_maxnum,power_mw,295.834
rce_maxnum,setup_slack_ns,0.010858
rce_maxnum,synth_cells,20699
rce_maxnum,timed_endpoints,73605
rce_maxnum,wire_length_um,351922
rce_slice,bench_lines_per_kcycle,500
rce_slice,bench_random_lines_per_kcycle,500
rce_slice,bench_slice_sectors_per_kcycle,1000
rce_slice,bench_steady_end_ns,7441
rce_slice,bench_steady_start_ns,810
rce_slice,bench_stride0_lines_per_kcycle,215
rce_slice,cell_area_um2,8879.29
rce_slice,core_area_um2,15442.8
rce_slice,die_area_um2,15728.7
rce_slice,excepted_endpoints,0
rce_slice,exceptions,10
rce_slice,hold_slack_ns,0.006281
rce_slice,period_ns,1.111
rce_slice,power_mw,51.9768
rce_slice,setup_slack_ns,0.011634
rce_slice,synth_cells,46124
rce_slice,timed_endpoints,97620
rce_slice,wire_length_um,384845
rce_slice_maxnum,bench_lines_per_kcycle,500
rce_slice_maxnum,bench_random_lines_per_kcycle,500
rce_slice_maxnum,bench_slice_sectors_per_kcycle,1000
rce_slice_maxnum,bench_steady_end_ns,7441
rce_slice_maxnum,bench_steady_start_ns,810
rce_slice_maxnum,bench_stride0_lines_per_kcycle,215
rce_slice_maxnum,cell_area_um2,8896.51
rce_slice_maxnum,core_area_um2,15442.8
rce_slice_maxnum,die_area_um2,15728.7
rce_slice_maxnum,excepted_endpoints,0
rce_slice_maxnum,exceptions,10
rce_slice_maxnum,hold_slack_ns,0.006459
rce_slice_maxnum,period_ns,1.111
rce_slice_maxnum,power_mw,52.0606
rce_slice_maxnum,setup_slack_ns,0.006461
rce_slice_maxnum,synth_cells,46222
rce_slice_maxnum,timed_endpoints,97620
rce_slice_maxnum,wire_length_um,388722
