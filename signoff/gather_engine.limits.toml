# Gather engine, from the statement of work
kind = "block"
kit = "asap7"
cells = 125000                 # planned size, corrected at the merging revision (125,392 at the smallest window depth)

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
corner = "SS"                  # every target holds at SS

[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_128x64 = 1.0
fakeram7_64x28 = 1.0
fakeregfile_64x64 = 1.0
fakeregfile_32x46 = 1.0

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["mem_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
[[timing.port]]
name = ["cmd_*", "nbr_*"]      # west, the compute tile abuts
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["mem_req_*", "mem_rsp_*"]   # east, the controller across the channel
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 4.0

[[timing.port]]
name = ["cfg_*"]               # north, register port
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]              # south, shift only
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# THROUGHPUT
[[goal]]
figure = "bench_elements_per_cycle"        # steady-state window of the workload, output elements per core cycle
min = 2.0

[[goal]]
figure = "bench_useful_indices_per_line"   # same window, output elements per line fetched at any level
max = 4.0

[[goal]]
figure = "bench_sparse_elements_per_cycle" # every third vertex, aligned lists of eight
min = 2.0

[[goal]]
figure = "bench_short_elements_per_cycle"  # consecutive vertices of degree three, adjacent lists
min = 2.0

[[goal]]
figure = "bench_degree2_elements_per_cycle" # adjacent lists of degree two, four useful indices a line
min = 2.0
