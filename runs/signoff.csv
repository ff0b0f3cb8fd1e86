name,figure,value
vattern_lane,bench_cycles,24275
vattern_lane,bench_energies_per_cycle,4
vattern_lane,bench_latency_max_cycles,18
vattern_lane,bench_latency_spread_cycles,0
vattern_lane,bench_workload_end_ns,198981
vattern_lane,bench_workload_start_ns,106594
vattern_lane,cell_area_um2,424753
vattern_lane,core_area_um2,1.06856e+06
vattern_lane,die_area_um2,1.08554e+06
vattern_lane,excepted_endpoints,0
vattern_lane,exceptions,4
vattern_lane,hold_slack_ns,0.232001
vattern_lane,period_ns,8.316
vattern_lane,power_mw,32.3381
vattern_lane,setup_slack_ns,0.621426
vattern_lane,synth_cells,20154
vattern_lane,timed_endpoints,10413
vattern_lane,wire_length_um,1.30694e+06
vattern_top,bench_cycles,24275
vattern_top,bench_energies_per_cycle,4
vattern_top,bench_latency_max_cycles,18
vattern_top,bench_latency_spread_cycles,0
vattern_top,bench_workload_end_ns,198981
vattern_top,bench_workload_start_ns,106594
vattern_top,cell_area_um2,266938
vattern_top,core_area_um2,5.63698e+06
vattern_top,die_area_um2,5.84995e+06
vattern_top,excepted_endpoints,676
vattern_top,exceptions,13
vattern_top,hold_slack_ns,0.068452
vattern_top,max_delays_ns,8
vattern_top,period_ns,8.316
vattern_top,power_mw,145.117
vattern_top,setup_slack_ns,0.350616
vattern_top,synth_cells,7140
vattern_top,timed_endpoints,14085
vattern_top,wire_length_um,1.02879e+06
