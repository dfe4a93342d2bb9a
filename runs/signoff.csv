name,figure,value
gather_engine,bench_cycles,13057
gather_engine,bench_elements_per_cycle,2
gather_engine,bench_fill_latency_cycles,319
gather_engine,bench_short_elements_per_cycle,1.216
gather_engine,bench_short_useful_indices_per_line,2.18
gather_engine,bench_sparse_elements_per_cycle,2
gather_engine,bench_sparse_useful_indices_per_line,3.636
gather_engine,bench_useful_indices_per_line,3.821
gather_engine,cell_area_um2,17048.4
gather_engine,core_area_um2,40067.4
gather_engine,die_area_um2,41817.5
gather_engine,excepted_endpoints,5788
gather_engine,exceptions,36
gather_engine,hold_slack_ns,0.009063
gather_engine,max_delays_ns,5.909
gather_engine,period_ns,1
gather_engine,power_mw,128.13
gather_engine,setup_slack_ns,0.003618
gather_engine,synth_cells,102015
gather_engine,timed_endpoints,93124
gather_engine,wire_length_um,898214
