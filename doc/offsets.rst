=============
Clock offsets
=============

The macro clock pins are the only endpoints that we clock apart from the balanced tree. No
register carries an offset, so the registers of the dependent loop sit on the balanced tree like
every other flop.

Macro clock pins
----------------

The tree builder would put the 19 macros on a tree of their own, so their 24 clock pins (one on
each SRAM, a read and a write pin on each register file) are taken off before the tree is built.
Each pin is then fed by a branch of two buffers: one placed beside the pin, and a branch buffer
placed beside the pin of a trunk net nearest the macro. The branch moves to the trunk net, and its
buffers take the sizes, whose arrival comes nearest the pin's schedule entry. A pin without an
entry aims at the balanced arrival, which is the mean arrival of its clock's registers, each taken
midway between early and late.

The trunk nets are those of the tree that reach no register, and the output of each clock's mux
counts as one. A trunk net thus carries only a short stub and one buffer input for each branch. We
used to hang the buffer beside the macro on the trunk net itself, which drew the net's wire out to
the macro. The level-4 nets of the core_clk tree then carried up to 93 fF with 75 ps slews, and
core_clk insertion rose to 369 ps at SS.

Schedule
--------

The schedule is an input of the flow. ``flow/clock_schedule.csv`` holds each intentional offset as
an endpoint and an offset in ps at SS, negative for early, and both the clock tree stage and the
ECO aim at it. It was derived once by ``make clock-schedule``, which runs
``flow/clock_schedule.py`` on the analysis that the clock tree stage writes to
``build/flow/macro_clocks.rpt``, and it is changed only by running that again and committing the
result with this table.

The schedule of revision 1.1 was derived on the frozen netlist's tree, as the clock tree stage
built it on the schedule before it (run ``freeze_outline``), and lists twelve pins where that one
listed eight. It adds ROB banks 0, 2 and 4 and the request FIFO's write pin for hold, takes both
tracker banks early for setup out of the macro, and drops the level-1 start table, whose inputs
keep too little setup slack for an offset of 10 ps, and the response FIFO's first read pin, whose
hold slack at FF on the balanced arrival now exceeds 25 ps. The
slacks in the table below come from revision 1.2's layout (run H of ``closure_1_2``).

The analysis takes each pin back to the balanced arrival and gives the worst setup slack into the
macro and out of it at SS, the worst hold slack into it at FF, and the earliest offset that a trunk
net within reach offers. A register file's write pin is judged on its write inputs and its read
pin on its read inputs.

* An early clock moves setup slack from the paths into the macro to the paths out of it, and adds
  hold slack at the inputs, whose hold time is 50 ps in every view.
* The aim either balances the two setup slacks, or brings the hold slack at FF to 25 ps while
  40 ps of setup stay at the inputs, whichever is earlier. An SS offset moves the FF arrival by
  0.65 of itself, the ratio of the trees' FF and SS arrivals.
* The aim is held within the reach of the trunk nets and 100 ps. An aim under 10 ps is dropped,
  since the routed tree is held to its entry only within 10 ps.

The tracker banks have more setup slack into the macro than out of it (202.9 ps against 1.4 ps
at SS on the balanced arrival in run H), so their offset moves slack out of the macro, and their
hold slack at FF rises to 59 ps with it. Every other offset is for hold. The table gives each
offset with the path that it is for, the routed offset at SS, and that path's slack in the closing
layout (run H, ``runs/closure_1_2.rst``) with and without the offset. The slacks are taken from
``offsets_SS.rpt`` and ``offsets_FF.rpt`` of ``make finish``, which time each pin as routed and
then moved to the balanced arrival.

===========================================  ========  ===========  ===========  ======================  ========  =========  ============
Endpoint                                     Clock     Offset (ps)  Routed (ps)  Path                    Slack at  With (ps)  Without (ps)
===========================================  ========  ===========  ===========  ======================  ========  =========  ============
u_addr_gen.u_table_end.u_macro/clk           core_clk  -15.9        -16.1        hold to wd_in[50]       FF        21.2       13.7
u_line_tracker.g_bank[0].u_bank.u_macro/clk  core_clk  -44.4        -43.0        setup from clk          SS        46.4       1.4
u_line_tracker.g_bank[1].u_bank.u_macro/clk  core_clk  -44.7        -44.2        setup from clk          SS        46.7       0.4
u_req_fifo.u_ram.u_macro/wclk                core_clk  -12.7        -9.5         hold to waddr_in[1]     FF        33.3       1.4
u_rob.g_bank[0].u_ram.u_macro/clk            core_clk  -26.0        -26.1        hold to wd_in[39]       FF        22.7       -1.7
u_rob.g_bank[1].u_ram.u_macro/clk            core_clk  -25.4        -23.3        hold to wd_in[19]       FF        21.1       -2.9
u_rob.g_bank[2].u_ram.u_macro/clk            core_clk  -31.3        -31.9        hold to wd_in[14]       FF        27.8       0.4
u_rob.g_bank[3].u_ram.u_macro/clk            core_clk  -26.5        -27.7        hold to wd_in[26]       FF        29.8       -2.0
u_rob.g_bank[4].u_ram.u_macro/clk            core_clk  -13.9        -12.2        hold to wd_in[50]       FF        47.9       35.7
u_rob.g_bank[5].u_ram.u_macro/clk            core_clk  -29.8        -32.1        hold to wd_in[2]        FF        22.9       -2.8
u_rob.g_bank[6].u_ram.u_macro/clk            core_clk  -23.4        -24.5        hold to wd_in[4]        FF        50.8       29.4
u_rob.g_bank[7].u_ram.u_macro/clk            core_clk  -22.2        -25.3        hold to wd_in[46]       FF        43.5       18.6
===========================================  ========  ===========  ===========  ======================  ========  =========  ============

The setup paths of the tracker banks end at ``u_rsp_fifo.rl_flags_1[5]``. The FF slacks are
taken with the FF tree, on which each offset comes out at about 0.65 of its SS value against the
FF balanced arrival. Without its offset, ROB bank 5 would miss hold by 5.5 ps at FF. The routed
offsets are those of ``offsets_SS.rpt``; the offset check reads them again on the final database
(``make own-offsets``).

The pins without an entry stay on the balanced arrival. Their least hold slack at FF is 15.1 ps, at
the write pin of the response FIFO's second RAM (mem_clk), whose inputs are buffered for hold, and
their least setup slack at SS is 62.1 ps, out of the level-1 start table.

Routed tree
-----------

The ECO sizes again, after each of its routing rounds, both buffers of every scheduled pin's
branch when the pin lies more than 5 ps from its entry on the extracted wires, because routing a
sized buffer's nets again moved pins by up to 12 ps. The rounds go on while a pin is still that far
off. Pins without an entry keep the buffers that the clock tree stage gave them, since each new size
routes the branch and its stub on the trunk net again.

``make own-offsets`` times the final layout at SS and compares each pin's routed offset with its
entry in this table. The offset is taken against the mean arrival of the clock's flops that have
no entry. It fails when:

* a routed offset lies more than 10 ps from its entry, or more than 100 ps from the balanced
  arrival,
* a macro clock pin without an entry takes its clock's skew over 80 ps together with the flops,
* this table and ``flow/clock_schedule.csv`` differ in an endpoint or an offset.

``make finish`` also writes both corners' measurements to ``build/flow/offsets_SS.rpt`` and
``offsets_FF.rpt``, one line per pin, with the worst setup path into and out of the pin and the
worst hold path into it, each with the routed offset and with the pin moved to the balanced
arrival.
