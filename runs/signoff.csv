name,figure,value
dwe_lane,bench_aniso4_pixels_per_kcycle,1000
dwe_lane,bench_aniso4_probes_per_kcycle,4000
dwe_lane,bench_cycles,35620
dwe_lane,bench_hit_pixels_per_kcycle,1000
dwe_lane,cell_area_um2,3813.85
dwe_lane,core_area_um2,9890.84
dwe_lane,die_area_um2,10772.4
dwe_lane,excepted_endpoints,0
dwe_lane,exceptions,2
dwe_lane,hold_slack_ns,0.006258
dwe_lane,period_ns,0.943
dwe_lane,power_mw,20.814
dwe_lane,setup_slack_ns,0.027632
dwe_lane,synth_cells,27152
dwe_lane,timed_endpoints,10620
dwe_lane,wire_length_um,134609
dwe_lane_eco,bench_aniso4_pixels_per_kcycle,1000
dwe_lane_eco,bench_aniso4_probes_per_kcycle,4000
dwe_lane_eco,bench_cycles,35562
dwe_lane_eco,bench_hit_pixels_per_kcycle,1000
dwe_lane_eco,cell_area_um2,3822.07
dwe_lane_eco,core_area_um2,9890.84
dwe_lane_eco,die_area_um2,10772.4
dwe_lane_eco,eco_cells_added_or_moved,69
dwe_lane_eco,excepted_endpoints,0
dwe_lane_eco,exceptions,2
dwe_lane_eco,hold_slack_ns,0.006585
dwe_lane_eco,period_ns,0.943
dwe_lane_eco,power_mw,20.8219
dwe_lane_eco,setup_slack_ns,0.027782
dwe_lane_eco,synth_cells,27356
dwe_lane_eco,timed_endpoints,10620
dwe_lane_eco,wire_length_um,134881
dwe_setup,bench_aniso4_pixels_per_kcycle,1000
dwe_setup,bench_aniso4_probes_per_kcycle,4000
dwe_setup,bench_cycles,35620
dwe_setup,bench_hit_pixels_per_kcycle,1000
dwe_setup,cell_area_um2,5820.1
dwe_setup,core_area_um2,10841.2
dwe_setup,die_area_um2,11768
dwe_setup,excepted_endpoints,0
dwe_setup,exceptions,2
dwe_setup,hold_slack_ns,0.003934
dwe_setup,period_ns,0.943
dwe_setup,power_mw,19.9935
dwe_setup,setup_slack_ns,0.024468
dwe_setup,synth_cells,34561
dwe_setup,timed_endpoints,25156
dwe_setup,wire_length_um,151650
dwe_top,bench_aniso4_pixels_per_kcycle,1000
dwe_top,bench_aniso4_probes_per_kcycle,4000
dwe_top,bench_cycles,35620
dwe_top,bench_hit_pixels_per_kcycle,1000
dwe_top,cell_area_um2,3198.92
dwe_top,core_area_um2,98033.6
dwe_top,die_area_um2,100926
dwe_top,excepted_endpoints,388
dwe_top,exceptions,18
dwe_top,hold_slack_ns,0.006158
dwe_top,max_delays_ns,10.943
dwe_top,period_ns,0.943
dwe_top,power_mw,107.596
dwe_top,setup_slack_ns,0.0118
dwe_top,synth_cells,13221
dwe_top,timed_endpoints,19801
dwe_top,wire_length_um,313033
dwe_top_eco,bench_aniso4_pixels_per_kcycle,1000
dwe_top_eco,bench_aniso4_probes_per_kcycle,4000
dwe_top_eco,bench_cycles,35562
dwe_top_eco,bench_hit_pixels_per_kcycle,1000
dwe_top_eco,cell_area_um2,3211.32
dwe_top_eco,core_area_um2,98033.6
dwe_top_eco,die_area_um2,100926
dwe_top_eco,eco_cells_added_or_moved,285
dwe_top_eco,excepted_endpoints,388
dwe_top_eco,exceptions,18
dwe_top_eco,hold_slack_ns,0.006258
dwe_top_eco,max_delays_ns,10.943
dwe_top_eco,period_ns,0.943
dwe_top_eco,power_mw,107.69
dwe_top_eco,setup_slack_ns,0.012046
dwe_top_eco,synth_cells,13676
dwe_top_eco,timed_endpoints,19801
dwe_top_eco,wire_length_um,313873
