name,figure,value
pgd_slice,bench_commit_latency_cycles,14
pgd_slice,bench_cycles,7099
pgd_slice,bench_out_beats_per_cycle,1
pgd_slice,cell_area_um2,424390
pgd_slice,core_area_um2,1.42644e+06
pgd_slice,die_area_um2,1.44689e+06
pgd_slice,excepted_endpoints,7818
pgd_slice,exceptions,8
pgd_slice,hold_slack_ns,0.063921
pgd_slice,max_delays_ns,8.5
pgd_slice,period_ns,8.573
pgd_slice,power_mw,14.3893
pgd_slice,setup_slack_ns,0.274378
pgd_slice,synth_cells,17363
pgd_slice,timed_endpoints,24443
pgd_slice,wire_length_um,1.39478e+06
pgd_top,bench_commit_latency_cycles,14
pgd_top,bench_cycles,7099
pgd_top,bench_out_beats_per_cycle,1
pgd_top,cell_area_um2,584732
pgd_top,core_area_um2,7.56642e+06
pgd_top,die_area_um2,7.56642e+06
pgd_top,excepted_endpoints,13592
pgd_top,exceptions,18
pgd_top,hold_slack_ns,0.098016
pgd_top,max_delays_ns,12.5
pgd_top,period_ns,8.573
pgd_top,power_mw,67.7311
pgd_top,setup_slack_ns,0.749723
pgd_top,synth_cells,13080
pgd_top,timed_endpoints,40380
pgd_top,wire_length_um,2.45925e+06
