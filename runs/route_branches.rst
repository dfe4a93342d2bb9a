===================================
Seventh route, macro clock branches
===================================

Cause
-----

On the sixth route core_clk insertion rose to 369.0 ps at SS, against 344.1 on the fifth. The
latest registers (the response extractor's ``pend_word``) sat below ``clknet_4_2_0``, one of the
four level-4 trunk nets, and three of those nets also carried the buffers of three to eight macro
clock pins. Each of those buffers stood beside its macro, so the router took the trunk net's wire
out to every macro. ``clknet_4_2_0`` drove 92.7 fF (72.4 fF of it wire, over 262 um) with a 75 ps
slew and took 54.3 ps. The level-5 buffer below it took 82.3 ps because of that slew, where one
of the same size and load takes 47.5 ps below a 39 ps slew. The earlier schedule entries made it
worse, because they moved macro buffers up to level-3 and level-4 nets, which sit above more
registers.

Sizing the trunk drivers could not mend this. The placement estimate saw only 6 to 9 ps of the
added load, and the load itself was the wire to the macros.

Fix
---

* Each macro clock pin is now fed by a branch of two buffers: the buffer beside the macro, and a
  branch buffer that stands beside the trunk net's pin nearest the macro. The trunk net carries a
  short stub and one buffer input for each branch, and the long wire belongs to the branch. The
  clock tree stage moves the branch to the trunk net and picks both sizes (BUFx4 to BUFx12f for the
  branch buffer, BUFx2 to BUFx8 beside the macro) whose arrival comes nearest the pin's entry. The
  ECO sizes both again after each routing round.
* The output of each clock's mux counts as a trunk net. Without it the mem_clk FIFO pins sat 20 to
  28 ps late, because the two-level mem_clk tree has no other net early enough for a branch.
* ``mean_clock_arrival``, which the clock tree stage, the ECO and the offset report call, was never
  defined in a committed script, so a clean run stopped at the clock tree stage. It is now defined.
* ``make clock-schedule`` on the branched tree kept the same eight pins and moved their entries by
  up to 6.7 ps. A second derivation, from the tree with the mux outputs among the taps, gave the
  same file.

The runs are from the floorplan with the frozen outline and the current RTL, on 8 threads, and the
placement is bit for bit that of the sixth route. Run 1 had the branches without the mux outputs,
on the schedule of the sixth route. Run 2 is the committed flow (commit a8e9a4a). It was run twice,
the second time from the floorplan in a clean build folder, with the same figures. It takes
about 8 minutes from placement to the offset reports.

Results
-------

The flow's figures are on extracted wires after the ECO. Insertion, skew, offsets and hold buffers
are from ``make own-clock-tree``, ``own-offsets`` and ``own-hold-buffers``.

===========================================  ==============  ============  ============
Figure                                       Sixth route     Run 1         Run 2
===========================================  ==============  ============  ============
SS setup, core_clk, after the ECO            +29.2           +30.5         +47.8
FF hold, functional                          +10.4           +11.1         +11.8
shift hold, SS and FF                        +46.4, +10.4    +31.1, +11.1  +21.6, +12.1
shift arrival at SS, core (ps)               368.8           365.3         356.7
shift arrival at SS, mem (ps)                357.2           355.5         360.8
shift arrival at SS, cfg (ps)                346.6           351.7         348.6
core_clk insertion, clock tree stage, SS     349.7           315.8         316.4
core_clk insertion, late, SS (limit 350)     369.0           332.2         327.8
core_clk skew, SS (limit 80)                 57.3            22.6          17.9
scheduled pins past 10 ps of their entry     1 of 8          0 of 8        0 of 8
worst scheduled pin from its entry (ps)      15.9            4.0           4.3
hold buffers, share of cell area             4,182, 1.95%    3,612, 1.73%  3,283, 1.53%
SLVT cells                                   3.1%            3.2%          4.5%
cells (no fill or taps)                      114,983         114,094       113,916
===========================================  ==============  ============  ============

The trunk nets of core_clk on the routed wires, before (sixth route) and after (run 2):

===========  ================  ================  ===============  ===============
Net          Load before (fF)  Load after (fF)   Slew before      Slew after
===========  ================  ================  ===============  ===============
clknet_3_0   16.7              24.4              20.9             26.1
clknet_3_1   39.2              21.7              44.5             28.4
clknet_4_0   21.4              21.7              38.5             39.4
clknet_4_1   78.5              47.7              82.6             53.5
clknet_4_2   92.7              49.7              74.6             46.3
clknet_4_3   64.0              44.0              51.3             42.6
===========  ================  ================  ===============  ===============

The branches now gather on ``clknet_3_0`` (six of them, for the early ROB banks and the address
generator's end table), which takes 8 fF more. The latest register is now under ``clknet_4_0``,
which carries no branch, and its path is the tree builder's own. The tree stages take 26 to
48 ps and the mux and port buffer 64.5 ps.

Lines from run 2::

    eco misses: slew 0, capacitance 0, setup wns 47.8, hold wns 11.8, macro clock offsets 0
    summary shift FF hold wns 12.1 failing 0
    SS insertion delay 327.8 ps (late) at u_rob.written[4][56]$_SDFFE_PP0P_/CLK, limit 350
    SS skew 17.9 ps, from 283.3 at u_addr_gen.slot_kind[367]$_SDFFE_PP0P_/CLK to 301.2 at u_rob.written[4][56]$_SDFFE_PP0P_/CLK, limit 80
    u_rob.g_bank[6].u_ram.u_macro/clk                    core_clk    -17.8    -22.1     -4.3
    u_rob.g_bank[2].u_ram.u_macro/clk                    core_clk balanced     10.0 skew 20.2
    hold buffers (hold*): 3283 cells, 260.0 um2 of 17039.0 um2 standard-cell area, 1.53%, limit 10%

Global route had no overflow, and the router, the ECO and the final check left no DRC or antenna
markers. Every mem_clk macro pin now lies within 8.4 ps of its balanced arrival, against 20 to
28 ps late in run 1.

The sign-off slack, electrical and clocks groups passed on the final layout of run 2 (42 of 42, 13
of 13 and 16 of 16 items), and the clocks group took 49 minutes. Their worst setup slack at SS is
+71.3 ps (``fb_id[3955]`` in the command intake, from the response extractor). The check scripts'
timing of the same layout gives +46.6 ps on ``fb_last[52]`` (+47.8 in the ECO's summary) and +50.8
ps on that path. The sign-off worst hold slack is +11.3 ps at FF in the functional mode and +10.1 ps
in shift mode.

Open
----

* Run 2 has 7.2 ps of margin to the 335 ps aim (22.2 ps to the limit). The rest of the insertion
  is the tree builder's own: 21-way level-5 nets of 70 fF and the 64.5 ps of the port buffer and
  the mux.
* Pins without an entry keep the sizes of the clock tree stage. ROB bank 2 came out 10.0 ps late,
  which is within the skew limit.
* Even a branch on the mux output reaches the mem_clk FIFO pins 6 to 13 ps after the balanced
  arrival, so they get no early entry and hold repair buffers their inputs.
* The ECO can size a branch but not move it to another trunk net. No run needed that, so it is
  untried.
* The SLVT share rose to 4.5%, from setup sizing at global route (limit 25%).
* ``make own-clock-slew`` reports NOT CHECKED, and still exits 0, in both modes at every corner,
  because neither mode's constraints set a clock slew limit.
