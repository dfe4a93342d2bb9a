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

The schedule and the slacks in the table below come from the analysis of the seventh route's tree,
on the netlist before the RTL revision. Derived again on the revised netlist's tree, the schedule
gives twelve pins instead of eight (ROB banks 2, 4 and 6 at 40 to 50 ps early), and committing it
hung a branch on the top of the tree and took core_clk insertion to 357.6 ps, over its limit
(``runs/route_crossings.rst``). The revised layout therefore keeps this schedule, and meets each
entry within 4.9 ps; the slack columns are not yet taken again on the revised netlist.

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

Every pin had more setup slack out of the macro than into it, so every offset is early and for
hold. The table gives each offset with the hold path that it is for, and that path's slack at FF
in the clock tree stage's analysis, with and without the offset.

======================================  ========  ===========  ===================  ========  =========  ============
Endpoint                                Clock     Offset (ps)  Path                 Slack at  With (ps)  Without (ps)
======================================  ========  ===========  ===================  ========  =========  ============
u_addr_gen.u_table_end.u_macro/clk      core_clk  -29.4        hold to wd_in[43]    FF        25.0       5.9
u_addr_gen.u_table_start.u_macro/clk    core_clk  -29.8        hold to wd_in[4]     FF        25.0       5.6
u_rob.g_bank[1].u_ram.u_macro/clk       core_clk  -30.9        hold to wd_in[39]    FF        25.0       4.9
u_rob.g_bank[3].u_ram.u_macro/clk       core_clk  -19.1        hold to wd_in[40]    FF        25.0       12.6
u_rob.g_bank[5].u_ram.u_macro/clk       core_clk  -21.2        hold to wd_in[0]     FF        25.0       11.2
u_rob.g_bank[6].u_ram.u_macro/clk       core_clk  -17.8        hold to wd_in[37]    FF        25.0       13.4
u_rob.g_bank[7].u_ram.u_macro/clk       core_clk  -21.4        hold to wd_in[39]    FF        25.0       11.1
u_rsp_fifo.g_ram[0].u_ram.u_macro/rclk  core_clk  -37.0        hold to raddr_in[2]  FF        19.9       -4.2
======================================  ========  ===========  ===================  ========  =========  ============

The request FIFO's write pin has 29 ps of setup into its write inputs, less than the setup
reserve, so it gets no offset and hold repair buffers those inputs. The mem_clk tree is too shallow
for the request FIFO's read pin and the response FIFO's write pins: even a branch on its mux output
reaches them 6 to 13 ps late, so they stay on the balanced arrival and their inputs are buffered
for hold too. The read pin of the response FIFO's first RAM (g_ram[0]) is held to its reach of
37 ps, which leaves 19.9 ps of hold slack. The other pins have at least 24 ps of hold slack at FF on the balanced
arrival.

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
