# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name mem_clk -period 909 [get_ports mem_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 27 [get_clocks mem_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the clock muxes pass the functional clocks, every scan flop loads D and
# scan_clk is stopped.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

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

# COMMAND AND NEIGHBOUR PORTS, WEST, CORE_CLK
set west_inputs [get_ports {cmd_valid cmd_data[*] nbr_ready}]
set west_outputs [get_ports {cmd_ready nbr_valid nbr_data[*] nbr_keep[*] nbr_eov[*] nbr_eoc}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# MEMORY PORT, EAST, MEM_CLK
set east_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*] mem_rsp_tag[*] mem_rsp_last}]
set east_outputs [get_ports {mem_req_valid mem_req_addr[*] mem_req_tag[*] mem_rsp_ready}]
set outside [at_mean_arrival mem_clk]
set_input_delay {*}$outside -max 500 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 500 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# REGISTER PORT, NORTH, CFG_CLK
set north_inputs [get_ports {cfg_cyc cfg_stb cfg_we cfg_adr[*] cfg_sel[*] cfg_wdat[*]}]
set north_outputs [get_ports {cfg_rdat[*] cfg_ack}]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 5000 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 5000 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# SCAN PORTS, SOUTH
# scan_en is held low in this mode, so no flop captures a scan input and nothing reads the scan
# outputs. They carry no budget here, only a bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# RAW RESETS
# The three raw resets are asynchronous and reach only the asynchronous pins of the reset
# synchronisers, so they get a bound of one core period instead of an input delay.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mem_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n cfg_rst_n}]

# REQUEST FIFO
set write_gray [get_cells {u_req_fifo.write_gray*}]
set write_sync [get_cells {u_req_fifo.u_write_sync.meta*}]
set read_gray [get_cells {u_req_fifo.read_gray*}]
set read_sync [get_cells {u_req_fifo.u_read_sync.meta*}]
# Gray write pointer, core_clk to mem_clk through a two-flop synchroniser. A bound of one mem_clk
# period keeps its bits within one code step of each other at the first stage.
set_max_delay 909 -ignore_clock_latency -from $write_gray -to $write_sync
set_false_path -hold -from $write_gray -to $write_sync
# Gray read pointer, mem_clk to core_clk, bounded likewise.
set_max_delay 909 -ignore_clock_latency -from $read_gray -to $read_sync
set_false_path -hold -from $read_gray -to $read_sync

# RESPONSE FIFO
set write_gray [get_cells {u_rsp_fifo.write_gray*}]
set write_sync [get_cells {u_rsp_fifo.u_write_sync.meta*}]
set read_gray [get_cells {u_rsp_fifo.read_gray*}]
set read_sync [get_cells {u_rsp_fifo.u_read_sync.meta*}]
set line_flags [get_cells {u_rsp_fifo.flags*}]
# Gray write pointer, mem_clk to core_clk, bounded to one mem_clk period.
set_max_delay 909 -ignore_clock_latency -from $write_gray -to $write_sync
set_false_path -hold -from $write_gray -to $write_sync
# Gray read pointer, core_clk to mem_clk, bounded likewise.
set_max_delay 909 -ignore_clock_latency -from $read_gray -to $read_sync
set_false_path -hold -from $read_gray -to $read_sync
# Line flags, written on mem_clk and loaded on core_clk into the response FIFO's own flag registers,
# which extraction reads. A line's flags are written a mem_clk cycle before its Gray write pointer
# moves and stay until the line is popped, and a flag register loads them only once the synchronised
# pointer counts the line, so one mem_clk period bounds them like the pointer.
set_max_delay 909 -ignore_clock_latency -from $line_flags -to [get_clocks core_clk]
set_false_path -hold -from $line_flags -to [get_clocks core_clk]

# REGISTER PORT HANDSHAKE
set request [get_cells {u_cfg_regs.req$*}]
set request_sync [get_cells {u_cfg_regs.u_req_sync.meta*}]
set acknowledge [get_cells {u_cfg_regs.core_ack$*}]
set acknowledge_sync [get_cells {u_cfg_regs.u_ack_sync.meta*}]
set held_access [get_cells {u_cfg_regs.req_we$* u_cfg_regs.req_adr* u_cfg_regs.req_sel*
  u_cfg_regs.req_wdat*}]
set held_read [get_cells {u_cfg_regs.read_hold*}]
# Request, cfg_clk to core_clk through a two-flop synchroniser.
set_max_delay 1000 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync
# Acknowledge, core_clk to cfg_clk through a two-flop synchroniser.
set_max_delay 1000 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync
# Held write flag, address, byte selects and data, cfg_clk to core_clk. They are loaded with the
# request and held until the acknowledge returns, and the core reads them two core cycles after
# the request at the earliest.
set_max_delay 1000 -ignore_clock_latency -from $held_access -to [get_clocks core_clk]
set_false_path -hold -from $held_access -to [get_clocks core_clk]
# Held read data, core_clk to cfg_clk. It is loaded before the acknowledge rises and held until the
# next request, and cfg_rdat loads it two cfg cycles after the acknowledge at the earliest.
set_max_delay 1000 -ignore_clock_latency -from $held_read -to [get_clocks cfg_clk]
set_false_path -hold -from $held_read -to [get_clocks cfg_clk]
