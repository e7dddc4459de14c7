name,figure,value
mrm_lane,bench_fit_round_trip_max,22
mrm_lane,bench_idle_end_ns,52257.6
mrm_lane,bench_idle_start_ns,36469.8
mrm_lane,bench_load_end_ns,33161.9
mrm_lane,bench_load_start_ns,10074.1
mrm_lane,bench_pixels_per_cycle,8
mrm_lane,cell_area_um2,354066
mrm_lane,core_area_um2,1.45396e+06
mrm_lane,die_area_um2,1.48501e+06
mrm_lane,die_aspect,1.50257
mrm_lane,excepted_endpoints,5234
mrm_lane,exceptions,9
mrm_lane,hold_slack_ns,0.028549
mrm_lane,max_delays_ns,47.518
mrm_lane,period_ns,7.518
mrm_lane,power_mw,46.2299
mrm_lane,setup_slack_ns,0.194732
mrm_lane,synth_cells,13067
mrm_lane,timed_endpoints,25943
mrm_lane,wire_length_um,1.33202e+06
mrm_top,bench_fit_round_trip_max,22
mrm_top,bench_idle_end_ns,52257.6
mrm_top,bench_idle_start_ns,36469.8
mrm_top,bench_load_end_ns,33161.9
mrm_top,bench_load_start_ns,10074.1
mrm_top,bench_pixels_per_cycle,8
mrm_top,cell_area_um2,509997
mrm_top,core_area_um2,7.84265e+06
mrm_top,die_area_um2,8.0904e+06
mrm_top,die_aspect,1.39982
mrm_top,excepted_endpoints,9136
mrm_top,exceptions,17
mrm_top,hold_slack_ns,0.041141
mrm_top,max_delays_ns,47.518
mrm_top,period_ns,7.518
mrm_top,power_mw,217.847
mrm_top,setup_slack_ns,0.646254
mrm_top,synth_cells,18920
mrm_top,timed_endpoints,40744
mrm_top,wire_length_um,2.21654e+06
