# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: scan_clk reaches every domain through the clock muxes, every scan flop loads SI and
# the functional clocks are deselected.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk mem_clk cfg_clk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]
set_load 4 [get_ports {mem_req_valid mem_req_addr[*] mem_req_tag[*] mem_rsp_ready}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM and register file views are typical only, so their delays carry twice the OCV derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# SCAN PORTS, SOUTH, SCAN_CLK
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# FUNCTIONAL PORTS
set functional_ports {cmd_* nbr_* mem_req_* mem_rsp_* cfg_cyc cfg_stb cfg_we cfg_adr* cfg_sel* cfg_wdat*
  cfg_rdat* cfg_ack}
set functional_inputs [get_ports -filter "direction == input" $functional_ports]
set functional_outputs [get_ports -filter "direction == output" $functional_ports]
# Nothing outside the block drives or samples the functional ports on scan_clk while the chains
# shift, so they carry no budget here, only a bound of the scan budget.
set_max_delay 4000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 4000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# RAW RESETS
# The three raw resets are asynchronous and reach only the asynchronous pins of the reset
# synchronisers, so they get a bound of one core period instead of an input delay.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mem_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n cfg_rst_n}]
