name,figure,value
vattern_lane,bench_cycles,24275
vattern_lane,bench_energies_per_cycle,4
vattern_lane,bench_latency_max_cycles,18
vattern_lane,bench_latency_spread_cycles,0
vattern_lane,bench_workload_end_ns,198981
vattern_lane,bench_workload_start_ns,106594
vattern_lane,cell_area_um2,419640
vattern_lane,core_area_um2,1.06856e+06
vattern_lane,die_area_um2,1.08554e+06
vattern_lane,excepted_endpoints,0
vattern_lane,exceptions,4
vattern_lane,hold_slack_ns,0.264475
vattern_lane,period_ns,8.316
vattern_lane,power_mw,32.7071
vattern_lane,setup_slack_ns,0.680421
vattern_lane,synth_cells,19580
vattern_lane,timed_endpoints,10781
vattern_lane,wire_length_um,1.312e+06
vattern_top,bench_cycles,24275
vattern_top,bench_energies_per_cycle,4
vattern_top,bench_latency_max_cycles,18
vattern_top,bench_latency_spread_cycles,0
vattern_top,bench_workload_end_ns,198981
vattern_top,bench_workload_start_ns,106594
vattern_top,cell_area_um2,264730
vattern_top,core_area_um2,5.63698e+06
vattern_top,die_area_um2,5.84995e+06
vattern_top,excepted_endpoints,674
vattern_top,exceptions,13
vattern_top,hold_slack_ns,0.060924
vattern_top,max_delays_ns,8
vattern_top,period_ns,8.316
vattern_top,power_mw,146.009
vattern_top,setup_slack_ns,0.325763
vattern_top,synth_cells,7213
vattern_top,timed_endpoints,14117
vattern_top,wire_length_um,1.01715e+06
