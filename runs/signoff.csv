name,figure,value
gather_engine,bench_cycles,12646
gather_engine,bench_degree2_elements_per_cycle,0.961
gather_engine,bench_degree2_lines_fetched,2631
gather_engine,bench_degree2_lines_needed,2050
gather_engine,bench_degree2_useful_indices_per_line,3.196
gather_engine,bench_elements_per_cycle,2
gather_engine,bench_fill_latency_cycles,254
gather_engine,bench_short_elements_per_cycle,1.331
gather_engine,bench_short_lines_fetched,2970
gather_engine,bench_short_lines_needed,2563
gather_engine,bench_short_useful_indices_per_line,4.178
gather_engine,bench_sparse_elements_per_cycle,2
gather_engine,bench_sparse_lines_fetched,1271
gather_engine,bench_sparse_lines_needed,1051
gather_engine,bench_sparse_useful_indices_per_line,3.99
gather_engine,bench_useful_indices_per_line,3.859
gather_engine,cell_area_um2,20873.9
gather_engine,core_area_um2,40067.4
gather_engine,die_area_um2,41817.5
gather_engine,excepted_endpoints,11612
gather_engine,exceptions,36
gather_engine,hold_slack_ns,0.005132
gather_engine,max_delays_ns,5.909
gather_engine,period_ns,1
gather_engine,power_mw,135.359
gather_engine,setup_slack_ns,0.031132
gather_engine,synth_cells,125392
gather_engine,timed_endpoints,111812
gather_engine,wire_length_um,993735
