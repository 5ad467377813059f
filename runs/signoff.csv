name,figure,value
pgd_slice,bench_commit_latency_cycles,14
pgd_slice,bench_cycles,7351
pgd_slice,bench_out_beats_per_cycle,1
pgd_slice,cell_area_um2,375466
pgd_slice,core_area_um2,1.33006e+06
pgd_slice,die_area_um2,1.34978e+06
pgd_slice,excepted_endpoints,6764
pgd_slice,exceptions,8
pgd_slice,hold_slack_ns,0.057484
pgd_slice,max_delays_ns,8.5
pgd_slice,period_ns,8.573
pgd_slice,power_mw,10.8981
pgd_slice,setup_slack_ns,0.297072
pgd_slice,synth_cells,15674
pgd_slice,timed_endpoints,21273
pgd_slice,wire_length_um,1.25264e+06
pgd_top,bench_commit_latency_cycles,14
pgd_top,bench_cycles,7351
pgd_top,bench_out_beats_per_cycle,1
pgd_top,cell_area_um2,579020
pgd_top,core_area_um2,7.09936e+06
pgd_top,die_area_um2,7.09936e+06
pgd_top,excepted_endpoints,13486
pgd_top,exceptions,18
pgd_top,hold_slack_ns,0.086822
pgd_top,max_delays_ns,12.5
pgd_top,period_ns,8.573
pgd_top,power_mw,53.2485
pgd_top,setup_slack_ns,0.818458
pgd_top,synth_cells,12905
pgd_top,timed_endpoints,40050
pgd_top,wire_length_um,2.49659e+06
