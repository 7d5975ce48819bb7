name,figure,value
rce,bench_lines_per_kcycle,500
rce,bench_random_lines_per_kcycle,500
rce,bench_slice_sectors_per_kcycle,1000
rce,bench_steady_end_ns,7441
rce,bench_steady_start_ns,810
rce,bench_stride0_lines_per_kcycle,215
rce,cell_area_um2,4579.45
rce,core_area_um2,89953.1
rce,die_area_um2,91290.5
rce,excepted_endpoints,14628
rce,exceptions,30
rce,hold_slack_ns,0.002473
rce,max_delays_ns,36.111
rce,period_ns,1.111
rce,power_mw,293.852
rce,setup_slack_ns,0.011409
rce,synth_cells,20699
rce,timed_endpoints,73605
rce,wire_length_um,349765
rce_maxnum,bench_lines_per_kcycle,500
rce_maxnum,bench_random_lines_per_kcycle,500
rce_maxnum,bench_slice_sectors_per_kcycle,1000
rce_maxnum,bench_steady_end_ns,7441
rce_maxnum,bench_steady_start_ns,810
rce_maxnum,bench_stride0_lines_per_kcycle,215
rce_maxnum,cell_area_um2,4579.45
rce_maxnum,core_area_um2,89953.1
rce_maxnum,die_area_um2,91290.5
rce_maxnum,excepted_endpoints,14628
rce_maxnum,exceptions,30
rce_maxnum,hold_slack_ns,0.002473
rce_maxnum,max_delays_ns,36.111
rce_maxnum,period_ns,1.111
rce_maxnum,power_mw,294.061
rce_maxnum,setup_slack_ns,0.010644
rce_maxnum,synth_cells,20699
rce_maxnum,timed_endpoints,73605
rce_maxnum,wire_length_um,349765
rce_slice,bench_lines_per_kcycle,500
rce_slice,bench_random_lines_per_kcycle,500
rce_slice,bench_slice_sectors_per_kcycle,1000
rce_slice,bench_steady_end_ns,7441
rce_slice,bench_steady_start_ns,810
rce_slice,bench_stride0_lines_per_kcycle,215
rce_slice,cell_area_um2,8690.23
rce_slice,core_area_um2,15442.8
rce_slice,die_area_um2,15728.7
rce_slice,excepted_endpoints,0
rce_slice,exceptions,10
rce_slice,hold_slack_ns,0.00662
rce_slice,period_ns,1.111
rce_slice,power_mw,51.6498
rce_slice,setup_slack_ns,0.011057
rce_slice,synth_cells,45244
rce_slice,timed_endpoints,97548
rce_slice,wire_length_um,375579
rce_slice_maxnum,bench_lines_per_kcycle,500
rce_slice_maxnum,bench_random_lines_per_kcycle,500
rce_slice_maxnum,bench_slice_sectors_per_kcycle,1000
rce_slice_maxnum,bench_steady_end_ns,7441
rce_slice_maxnum,bench_steady_start_ns,810
rce_slice_maxnum,bench_stride0_lines_per_kcycle,215
rce_slice_maxnum,cell_area_um2,8704.01
rce_slice_maxnum,core_area_um2,15442.8
rce_slice_maxnum,die_area_um2,15728.7
rce_slice_maxnum,excepted_endpoints,0
rce_slice_maxnum,exceptions,10
rce_slice_maxnum,hold_slack_ns,0.00848
rce_slice_maxnum,period_ns,1.111
rce_slice_maxnum,power_mw,51.702
rce_slice_maxnum,setup_slack_ns,0.011237
rce_slice_maxnum,synth_cells,45386
rce_slice_maxnum,timed_endpoints,97548
rce_slice_maxnum,wire_length_um,378575
