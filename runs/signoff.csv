name,figure,value
pgd_slice,bench_cycles,7049
pgd_slice,bench_first_beat_latency_cycles,14
pgd_slice,bench_out_beats_per_cycle,1
pgd_slice,cell_area_um2,423151
pgd_slice,core_area_um2,1.42644e+06
pgd_slice,die_area_um2,1.44689e+06
pgd_slice,excepted_endpoints,7818
pgd_slice,exceptions,8
pgd_slice,hold_slack_ns,0.077314
pgd_slice,max_delays_ns,8.5
pgd_slice,period_ns,8.573
pgd_slice,power_mw,14.4007
pgd_slice,setup_slack_ns,0.267431
pgd_slice,synth_cells,17363
pgd_slice,timed_endpoints,24443
pgd_slice,wire_length_um,1.41023e+06
pgd_slice_csf,bench_cycles,7049
pgd_slice_csf,bench_first_beat_latency_cycles,14
pgd_slice_csf,bench_out_beats_per_cycle,1
pgd_slice_csf,cell_area_um2,434966
pgd_slice_csf,core_area_um2,1.42644e+06
pgd_slice_csf,die_area_um2,1.44689e+06
pgd_slice_csf,excepted_endpoints,7838
pgd_slice_csf,exceptions,8
pgd_slice_csf,hold_slack_ns,0.072558
pgd_slice_csf,max_delays_ns,8.5
pgd_slice_csf,period_ns,8.573
pgd_slice_csf,power_mw,15.3393
pgd_slice_csf,setup_slack_ns,0.146064
pgd_slice_csf,synth_cells,17445
pgd_slice_csf,timed_endpoints,24503
pgd_slice_csf,wire_length_um,1.50429e+06
pgd_slice_eco,bench_cycles,7049
pgd_slice_eco,bench_first_beat_latency_cycles,14
pgd_slice_eco,bench_out_beats_per_cycle,1
pgd_slice_eco,cell_area_um2,434966
pgd_slice_eco,core_area_um2,1.42644e+06
pgd_slice_eco,die_area_um2,1.44689e+06
pgd_slice_eco,excepted_endpoints,7818
pgd_slice_eco,exceptions,8
pgd_slice_eco,hold_slack_ns,0.07706
pgd_slice_eco,max_delays_ns,8.5
pgd_slice_eco,period_ns,8.573
pgd_slice_eco,power_mw,15.1508
pgd_slice_eco,setup_slack_ns,0.157986
pgd_slice_eco,synth_cells,17363
pgd_slice_eco,timed_endpoints,24443
pgd_slice_eco,wire_length_um,1.43957e+06
pgd_slice_lp,bench_cycles,7241
pgd_slice_lp,bench_first_beat_latency_cycles,14
pgd_slice_lp,bench_out_beats_per_cycle,1
pgd_slice_lp,cell_area_um2,465314
pgd_slice_lp,core_area_um2,1.42644e+06
pgd_slice_lp,die_area_um2,1.44689e+06
pgd_slice_lp,excepted_endpoints,7842
pgd_slice_lp,exceptions,8
pgd_slice_lp,hold_slack_ns,0.063406
pgd_slice_lp,max_delays_ns,8.5
pgd_slice_lp,period_ns,7.968
pgd_slice_lp,power_mw,8.99919
pgd_slice_lp,setup_slack_ns,0.298432
pgd_slice_lp,synth_cells,19488
pgd_slice_lp,timed_endpoints,24541
pgd_slice_lp,wire_length_um,1.49945e+06
pgd_slice_sg2,bench_cycles,7241
pgd_slice_sg2,bench_first_beat_latency_cycles,14
pgd_slice_sg2,bench_out_beats_per_cycle,1
pgd_slice_sg2,cell_area_um2,461690
pgd_slice_sg2,core_area_um2,1.42644e+06
pgd_slice_sg2,die_area_um2,1.44689e+06
pgd_slice_sg2,excepted_endpoints,7838
pgd_slice_sg2,exceptions,8
pgd_slice_sg2,hold_slack_ns,0.06495
pgd_slice_sg2,max_delays_ns,8.5
pgd_slice_sg2,period_ns,7.968
pgd_slice_sg2,power_mw,17.0955
pgd_slice_sg2,setup_slack_ns,0.334499
pgd_slice_sg2,synth_cells,19779
pgd_slice_sg2,timed_endpoints,24503
pgd_slice_sg2,wire_length_um,1.53857e+06
pgd_top,bench_cycles,7049
pgd_top,bench_first_beat_latency_cycles,14
pgd_top,bench_out_beats_per_cycle,1
pgd_top,cell_area_um2,578863
pgd_top,core_area_um2,7.56642e+06
pgd_top,die_area_um2,7.56642e+06
pgd_top,excepted_endpoints,13592
pgd_top,exceptions,18
pgd_top,hold_slack_ns,0.100217
pgd_top,max_delays_ns,12.5
pgd_top,period_ns,8.573
pgd_top,power_mw,67.8589
pgd_top,setup_slack_ns,0.603007
pgd_top,synth_cells,13097
pgd_top,timed_endpoints,40380
pgd_top,wire_length_um,2.40404e+06
pgd_top_csf,bench_cycles,7049
pgd_top_csf,bench_first_beat_latency_cycles,14
pgd_top_csf,bench_out_beats_per_cycle,1
pgd_top_csf,cell_area_um2,588666
pgd_top_csf,core_area_um2,7.56642e+06
pgd_top_csf,die_area_um2,7.56642e+06
pgd_top_csf,excepted_endpoints,13592
pgd_top_csf,exceptions,18
pgd_top_csf,hold_slack_ns,0.068546
pgd_top_csf,max_delays_ns,12.5
pgd_top_csf,period_ns,8.573
pgd_top_csf,power_mw,71.8632
pgd_top_csf,setup_slack_ns,0.264025
pgd_top_csf,synth_cells,13097
pgd_top_csf,timed_endpoints,40380
pgd_top_csf,wire_length_um,2.41749e+06
pgd_top_eco,bench_cycles,7049
pgd_top_eco,bench_first_beat_latency_cycles,14
pgd_top_eco,bench_out_beats_per_cycle,1
pgd_top_eco,cell_area_um2,588666
pgd_top_eco,core_area_um2,7.56642e+06
pgd_top_eco,die_area_um2,7.56642e+06
pgd_top_eco,excepted_endpoints,13592
pgd_top_eco,exceptions,18
pgd_top_eco,hold_slack_ns,0.068546
pgd_top_eco,max_delays_ns,12.5
pgd_top_eco,period_ns,8.573
pgd_top_eco,power_mw,71.1093
pgd_top_eco,setup_slack_ns,0.264025
pgd_top_eco,synth_cells,13097
pgd_top_eco,timed_endpoints,40380
pgd_top_eco,wire_length_um,2.41749e+06
pgd_top_lp,bench_cycles,7241
pgd_top_lp,bench_first_beat_latency_cycles,14
pgd_top_lp,bench_out_beats_per_cycle,1
pgd_top_lp,cell_area_um2,731446
pgd_top_lp,core_area_um2,7.56642e+06
pgd_top_lp,die_area_um2,7.56642e+06
pgd_top_lp,excepted_endpoints,14976
pgd_top_lp,exceptions,18
pgd_top_lp,hold_slack_ns,0.072063
pgd_top_lp,max_delays_ns,12.5
pgd_top_lp,period_ns,7.968
pgd_top_lp,power_mw,44.2447
pgd_top_lp,setup_slack_ns,0.181701
pgd_top_lp,synth_cells,16704
pgd_top_lp,timed_endpoints,44628
pgd_top_lp,wire_length_um,2.74781e+06
pgd_top_sg2,bench_cycles,7241
pgd_top_sg2,bench_first_beat_latency_cycles,14
pgd_top_sg2,bench_out_beats_per_cycle,1
pgd_top_sg2,cell_area_um2,625658
pgd_top_sg2,core_area_um2,7.56642e+06
pgd_top_sg2,die_area_um2,7.56642e+06
pgd_top_sg2,excepted_endpoints,13592
pgd_top_sg2,exceptions,18
pgd_top_sg2,hold_slack_ns,0.084137
pgd_top_sg2,max_delays_ns,12.5
pgd_top_sg2,period_ns,7.968
pgd_top_sg2,power_mw,79.7518
pgd_top_sg2,setup_slack_ns,0.19321
pgd_top_sg2,synth_cells,13252
pgd_top_sg2,timed_endpoints,40380
pgd_top_sg2,wire_length_um,2.49017e+06
