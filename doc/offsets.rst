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
u_addr_gen.u_table_end.u_macro/clk           core_clk  -17.0        hold to wd_in[0]      SS      101.3      83.4
u_addr_gen.u_table_start.u_macro/clk         core_clk  -18.0        hold to wd_in[17]     SS      99.8       80.9
u_line_tracker.g_bank[0].u_bank.u_macro/clk  core_clk  -5.2         hold to wd_in[9]      SS      113.4      107.9
u_line_tracker.g_bank[1].u_bank.u_macro/clk  core_clk  -5.4         hold to wd_in[9]      SS      114.5      108.8
u_req_fifo.u_ram.u_macro/wclk                core_clk  -19.0        hold to waddr_in[0]   SS      134.8      114.7
u_req_fifo.u_ram.u_macro/rclk                mem_clk   2.2          setup to ren_in       SS      307.1      305.1
u_rob.g_bank[0].u_ram.u_macro/clk            core_clk  1.1          setup to addr_in[3]   SS      169.3      168.2
u_rob.g_bank[1].u_ram.u_macro/clk            core_clk  -7.0         hold to wd_in[12]     SS      95.9       88.5
u_rob.g_bank[2].u_ram.u_macro/clk            core_clk  0.6          setup to we_in        SS      177.2      176.6
u_rob.g_bank[3].u_ram.u_macro/clk            core_clk  -1.4         hold to wd_in[30]     SS      92.8       91.4
u_rob.g_bank[4].u_ram.u_macro/clk            core_clk  -1.1         hold to wd_in[52]     SS      124.2      123.0
u_rob.g_bank[5].u_ram.u_macro/clk            core_clk  -16.5        hold to wd_in[11]     SS      109.5      92.1
u_rob.g_bank[6].u_ram.u_macro/clk            core_clk  -3.2         hold to wd_in[37]     SS      97.4       94.1
u_rob.g_bank[7].u_ram.u_macro/clk            core_clk  -2.6         hold to wd_in[41]     SS      94.4       91.7
u_rsp_extract.u_table_end.u_macro/clk        core_clk  -0.9         hold to addr_in[4]    SS      118.8      117.9
u_rsp_extract.u_table_start.u_macro/clk      core_clk  -0.5         hold to addr_in[0]    SS      111.2      110.7
u_rsp_fifo.g_ram[0].u_ram.u_macro/wclk       mem_clk   12.7         setup to wen_in       SS      485.3      473.4
u_rsp_fifo.g_ram[0].u_ram.u_macro/rclk       core_clk  -26.6        hold to raddr_in[3]   SS      84.1       56.1
u_rsp_fifo.g_ram[1].u_ram.u_macro/wclk       mem_clk   7.4          setup to waddr_in[4]  SS      425.5      418.5
u_rsp_fifo.g_ram[1].u_ram.u_macro/rclk       core_clk  -27.4        hold to raddr_in[5]   SS      113.1      84.2
u_rsp_fifo.g_ram[2].u_ram.u_macro/wclk       mem_clk   9.3          setup to waddr_in[5]  SS      408.8      400.1
u_rsp_fifo.g_ram[2].u_ram.u_macro/rclk       core_clk  -30.4        hold to raddr_in[5]   SS      131.9      99.9
u_rsp_fifo.g_ram[3].u_ram.u_macro/wclk       mem_clk   10.0         setup to waddr_in[4]  SS      404.0      394.5
u_rsp_fifo.g_ram[3].u_ram.u_macro/rclk       core_clk  -20.7        hold to raddr_in[5]   SS      125.2      103.4
===========================================  ========  ===========  ====================  ======  =========  ============

The table is written by ``flow/offset_table.py`` from ``build/flow/offsets_SS.rpt`` of the
fifth route (the layout of commit ``933bead``, signed off in ``runs/signoff_final.rst``).

The ECO sizes each macro clock buffer towards its aim on the wires of the detailed route, and then
routes the buffer's nets again. The new wires put the pins of ROB banks 1, 3 and 7 10 to 12 ps
later than the sizing had predicted, so they came out 10 to 13 ps later than their aims (12 to 20
ps early). ROB bank 6 and the fourth response FIFO's read pin came out 7 to 8 ps later than their
aims, since no buffer size reached them. The other core_clk pins with an aim lie within 3.5 ps of
it, but for the request FIFO's write pin, 6.4 ps earlier than its aim. The mem_clk tree has no
trunk net early enough for the response FIFO's write pins, which came out 7 to 13 ps late against
aims of 24 to 28 ps early, and the request FIFO's read pin 2 ps late against 16 ps early. Hold
repair has buffered those inputs instead.

Every path through a macro pin has positive slack with and without its offset, at both corners
(56.1 ps at least at SS and 4.8 ps at FF), so the offsets close no path that would fail without
them; they save hold buffers at the inputs. At FF the worst hold slack into a macro is 10.6 ps,
at ROB bank 7, which is 2 ps early there and would have 8.3 ps on time. The largest gain is at
the read side of the third response FIFO register file, 55.9 ps of hold at FF with its offset
and 37.1 ps without.

``make finish`` writes both corners' measurements to ``build/flow/offsets_SS.rpt`` and
``offsets_FF.rpt``, one line per pin, with the worst setup path into and out of the pin and the
worst hold path into it, each with and without the offset.
