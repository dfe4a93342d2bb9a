name,figure,value
gather_engine,bench_cycles,12657
gather_engine,bench_degree2_elements_per_cycle,1.998
gather_engine,bench_degree2_lines_fetched,2050
gather_engine,bench_degree2_lines_needed,2050
gather_engine,bench_degree2_useful_indices_per_line,3.99
gather_engine,bench_elements_per_cycle,2
gather_engine,bench_fill_latency_cycles,254
gather_engine,bench_short_elements_per_cycle,2
gather_engine,bench_short_lines_fetched,2615
gather_engine,bench_short_lines_needed,2563
gather_engine,bench_short_useful_indices_per_line,4.565
gather_engine,bench_sparse_elements_per_cycle,2
gather_engine,bench_sparse_lines_fetched,1263
gather_engine,bench_sparse_lines_needed,1051
gather_engine,bench_sparse_useful_indices_per_line,4.123
gather_engine,bench_useful_indices_per_line,3.862
gather_engine,cell_area_um2,24463.4
gather_engine,core_area_um2,52111.9
gather_engine,die_area_um2,54105
gather_engine,excepted_endpoints,3398
gather_engine,exceptions,36
gather_engine,hold_slack_ns,0.013255
gather_engine,max_delays_ns,5.909
gather_engine,period_ns,1
gather_engine,power_mw,140.952
gather_engine,setup_slack_ns,0.030807
gather_engine,synth_cells,145254
gather_engine,timed_endpoints,126572
gather_engine,wire_length_um,1.30623e+06
