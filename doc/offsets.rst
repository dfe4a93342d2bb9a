=============
Clock offsets
=============

The macro clock pins are the only endpoints that we clock apart from the balanced tree. No
register carries an offset, so the registers of the dependent loop sit on the balanced tree like
every other flop.

Schedule
--------

The tree builder would put the 19 macros on a tree of their own, so their 24 clock pins (one on
each SRAM, a read and a write pin on each register file) are taken off before the tree is built.
Each pin is then hung on a trunk net of its own clock through a buffer placed beside the pin. The
clock tree stage chooses an aim for each pin with the pin held at the balanced arrival:

* An early clock moves setup slack from the paths into the macro to the paths out of it, and adds
  hold slack at the inputs, whose hold time is 50 ps in every view.
* The aim either balances the two setup slacks, or brings the worst hold slack at the inputs to
  25 ps while 40 ps of setup stay there, whichever is earlier. It is held within 0 to 100 ps
  early, and an aim under 5 ps is taken as zero.
* The buffer is hung on the trunk net, and given the size, whose arrival comes nearest the aim.
  The aim stays on the buffer, and the ECO sizes the buffer again on the extracted wires.

Every pin had more setup slack on its read paths than on its inputs (at least 136 ps, at the
tracker banks), so no aim was set for read time. The aims came out between 0 and 29 ps early, all
for hold at the inputs: the descriptor tables of address generation, both sides of the request
FIFO, ROB banks 1, 3, 5, 6 and 7, and both sides of the response FIFO.

Routed offsets
--------------

The table gives the offsets of the routed tree at SS, from the extracted final layout. The offset
is the pin's arrival minus the mean arrival of its clock's registers, each taken midway between
early and late, so a negative offset is early. With is the slack of the named path on the routed
tree. Without is the slack of the same path with the pin moved to the balanced arrival, which is
done by scaling the delay of the pin's own clock buffer, so that the pin keeps its place in the
propagated tree. An early pin lists the worst hold path into the macro, and a late pin the worst
setup path into it.

===========================================  ========  ===========  ====================  ======  =========  ============
Endpoint                                     Clock     Offset (ps)  Path                  Corner  With (ps)  Without (ps)
===========================================  ========  ===========  ====================  ======  =========  ============
u_addr_gen.u_table_end.u_macro/clk           core_clk  -16.3        hold to wd_in[0]      SS      99.6       82.4
u_addr_gen.u_table_start.u_macro/clk         core_clk  -17.2        hold to wd_in[31]     SS      92.7       74.7
u_line_tracker.g_bank[0].u_bank.u_macro/clk  core_clk  -2.7         hold to wd_in[9]      SS      103.3      100.4
u_line_tracker.g_bank[1].u_bank.u_macro/clk  core_clk  -2.9         hold to wd_in[9]      SS      104.0      101.0
u_req_fifo.u_ram.u_macro/wclk                core_clk  -17.1        hold to waddr_in[3]   SS      113.1      95.1
u_req_fifo.u_ram.u_macro/rclk                mem_clk   2.4          setup to ren_in       SS      316.5      314.2
u_rob.g_bank[0].u_ram.u_macro/clk            core_clk  1.5          setup to addr_in[3]   SS      179.2      177.7
u_rob.g_bank[1].u_ram.u_macro/clk            core_clk  -20.6        hold to wd_in[39]     SS      107.2      85.5
u_rob.g_bank[2].u_ram.u_macro/clk            core_clk  1.0          setup to addr_in[4]   SS      184.6      183.7
u_rob.g_bank[3].u_ram.u_macro/clk            core_clk  -16.6        hold to wd_in[42]     SS      107.2      89.8
u_rob.g_bank[4].u_ram.u_macro/clk            core_clk  -0.7         hold to wd_in[26]     SS      119.1      118.3
u_rob.g_bank[5].u_ram.u_macro/clk            core_clk  -13.4        hold to wd_in[11]     SS      108.2      94.1
u_rob.g_bank[6].u_ram.u_macro/clk            core_clk  -2.5         hold to wd_in[26]     SS      94.4       91.8
u_rob.g_bank[7].u_ram.u_macro/clk            core_clk  -14.6        hold to wd_in[46]     SS      100.4      85.1
u_rsp_extract.u_table_end.u_macro/clk        core_clk  -0.1         hold to addr_in[4]    SS      101.6      101.5
u_rsp_extract.u_table_start.u_macro/clk      core_clk  0.1          setup to ce_in        SS      223.8      223.7
u_rsp_fifo.g_ram[0].u_ram.u_macro/wclk       mem_clk   13.2         setup to wen_in       SS      499.3      487.0
u_rsp_fifo.g_ram[0].u_ram.u_macro/rclk       core_clk  -25.6        hold to raddr_in[3]   SS      80.9       54.1
u_rsp_fifo.g_ram[1].u_ram.u_macro/wclk       mem_clk   7.9          setup to waddr_in[5]  SS      434.6      427.2
u_rsp_fifo.g_ram[1].u_ram.u_macro/rclk       core_clk  -27.1        hold to raddr_in[5]   SS      104.0      75.4
u_rsp_fifo.g_ram[2].u_ram.u_macro/wclk       mem_clk   9.0          setup to waddr_in[5]  SS      425.0      416.7
u_rsp_fifo.g_ram[2].u_ram.u_macro/rclk       core_clk  -29.6        hold to raddr_in[5]   SS      116.4      85.3
u_rsp_fifo.g_ram[3].u_ram.u_macro/wclk       mem_clk   9.6          setup to waddr_in[5]  SS      423.4      414.4
u_rsp_fifo.g_ram[3].u_ram.u_macro/rclk       core_clk  -33.4        hold to raddr_in[5]   SS      122.7      87.5
===========================================  ========  ===========  ====================  ======  =========  ============

The core_clk pins lie within 9 ps of their aims. The mem_clk tree has 22 buffers and no trunk net
early enough for the response FIFO's write pins, which came out 8 to 13 ps late against aims of 24
to 28 ps early, and the request FIFO's read pin 2 ps late against 16 ps early. Hold repair has
buffered those inputs instead.

Every path through a macro pin has positive slack with and without its offset, at both corners,
so the offsets close no path that would fail without them; they save hold buffers at the inputs.
At FF the worst hold slack into a macro is 13.9 ps, at the write side of the first response FIFO
register file, which is 8 ps late there and would have 22.2 ps on time. The largest gain is at the
read side of the same register file, 19.7 ps of hold at FF with its offset and 4.4 ps without.

``make finish`` writes both corners' measurements to ``build/flow/offsets_SS.rpt`` and
``offsets_FF.rpt``, one line per pin, with the worst setup path into and out of the pin and the
worst hold path into it, each with and without the offset.
