include = "signoff/gather_engine.limits.toml"
design = "design.json"
# The constraint audits run single-threaded and took over 60 minutes a mode on the routed block
# of run H, the time-out at the default patience. A patience of 6 gives every tool session
# 360 minutes.
patience = 6

[vars]
layout = "final"

[files]
synth = "build/flow/synth.v"
def = "build/flow/$layout.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gather_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gather_engine_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_req_fifo.write_gray", "u_req_fifo.read_gray", "u_rsp_fifo.write_gray", "u_rsp_fifo.read_gray"]
reason = "Gray pointers of the two-clock FIFOs, each through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.req", "u_cfg_regs.core_ack"]
reason = "request and acknowledge of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.req_we", "u_cfg_regs.req_adr", "u_cfg_regs.req_sel", "u_cfg_regs.req_wdat", "u_cfg_regs.read_hold", "u_rsp_fifo.flags"]
reason = "held by the handshake, or written before the Gray write pointer moves"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw asynchronous resets, released through the reset synchronisers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "raw asynchronous resets, released through the reset synchronisers on scan_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[extra_bench]]
top = "gather_engine_extra_tb"
files = ["tb/macros/fakeram_256x64.v", "tb/macros/fakeram7_128x64.v", "tb/macros/fakeram7_64x28.v",
         "tb/macros/fakeregfile_64x64.v", "tb/macros/fakeregfile_32x46.v", "tb/ref_model.sv", "tb/mem_model.sv",
         "tb/gather_engine_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=late_line", "+test=late_line_degree2", "+test=held_four", "+test=table_burst", "+test=read_ahead",
            "+test=stale_waiter", "+test=straddle", "+test=window_merge", "+test=queued_waiter", "+test=formed_pause",
            "+test=formed_table", "+test=pack_beats", "+test=withdrawn_access", "+test=row_hits", "+test=status_queued"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[allow]]
what = "unread_input"
names = ["cmd_data[127]"]
reason = "bit 127 of the command word is reserved and ignored"

# Two checks of the merge run, each seen to fail on a planted fault: an RTL that never joins a column
# line in flight fetches a held line again, and a bench that lets the held lines return before the
# held-tags check sees the blocked line fetched. The bench's own build runs the merge run on the
# faulted copy and prints its mismatches.
[[fault]]
name = "held_line_fetched_again"
patch = "tb/faults/no_column_join.patch"
command = "make --no-print-directory bench-verilator BENCH_RUNS=+test=merge BENCH_DIR=build/tb_fault || (grep -h MISMATCH build/tb_fault/verilator/runs/*.log; false)"
says = "seventeen requests for one held column line fetched it"

[[fault]]
name = "held_tags_released"
patch = "tb/faults/held_tags_released.patch"
command = "make --no-print-directory bench-verilator BENCH_RUNS=+test=merge BENCH_DIR=build/tb_fault || (grep -h MISMATCH build/tb_fault/verilator/runs/*.log; false)"
says = "fetched while every tag was held at the memory"
