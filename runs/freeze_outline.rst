======================================
Revision 1.1 outline and its clock tree
======================================

Revision 1.1 takes its outline from its own netlist, at 53% starting utilisation and 1.1:1, and
the core_clk tree must stay within the trial budget of 335 ps of insertion at SS in that outline.
We derived the outline with ``make outline``, placed the netlist in it through ``FLOW_CORE_SITES``
and ``FLOW_CORE_ROWS``, and built tree designs 1 and 3 of ``runs/trial_tree.rst`` through routing,
the ECO and the final database. Every make call ran with ``THREADS=5``.

Integration netlist
-------------------

The netlist is the synthesis of the RTL at commit 0e98ac4 (``make outline BUILD=build/integ_a``).
The integration branch at b6a1d79 holds the same RTL, and its constraints differ only in a comment.

=========================  ==============================================================
Netlist                    Figure
=========================  ==============================================================
synthesis                  142,492 cells, 30,282 registers, area 26,782 um2
``synth.v``, sha256        a1d252f0c55dfe11938f8e60bd0a13f9ba3763fd980a001b1fa7d719850efa7b
cells and macros (LEF)     20,128 um2 of cells, 6,912 um2 of macros
in the 1.0 outline         67.5% starting utilisation
derived core               4,386 sites x 798 rows, 236.844 x 215.460 um (51,030 um2)
derived die                241.164 x 219.780 um
starting utilisation       52.99%
=========================  ==============================================================

The core is 5.4 um wider and 4.9 um taller than the 231.444 x 210.600 um of the trial, so the
southwest-to-northeast half-perimeter grows by 10.3 um (2.3%).

Placement
---------

``FLOW_CORE_SITES=4386 FLOW_CORE_ROWS=798 make place BUILD=build/integ_a`` took 1 minute 18 s.
Placement timing at SS from ``timing_func.rpt``, with ideal clocks::

    func   core_clk  max  wns 68.2 tns 0.0 failing 0
    func   core_clk  min  wns 30.3 tns 0.0 failing 0
    func   mem_clk   max  wns 121.5 tns 0.0 failing 0

Setup is met with 68.2 ps, so the 5% bound (-50 ps) holds with room. The five worst core_clk
paths, none failing:

================================  ================================  ===========  ==========
Start                             End                               Arrival      Slack
================================  ================================  ===========  ==========
u_cmd_intake.fb_tail[0]           u_cmd_intake.fb_last[46]          868.5        +68.2
u_cmd_intake.fb_tail[0]           u_cmd_intake.fb_last[68]          869.5        +68.7
u_rob.head_row_hot[109]           u_rob.rw_ready                    854.1        +74.0
u_cmd_intake.fb_tail[5]           u_cmd_intake.fb_last[66]          864.9        +74.0
u_window_l2.out_stamp[0]          u_req_issue.l1_older              852.9        +74.9
================================  ================================  ===========  ==========

The worst path is the frontier buffer's tail pointer selecting the last-entry word, eleven cells
after the flop with a fan-out of 16 twice near its start. The u_cfg_regs counter that led the trial
placement is no longer among them. Shift mode, also with ideal clocks, shows one hold miss of
-3.8 ps from ``scan_in[0]`` to ``u_cmd_intake.fb_cmd[165]``, the first flop of chain 0, which the
tree stage repairs (shift hold after the ECO is +10.4 ps in design 3). Global route of the placement left no overflow, with
the tightest spot at 123% of what detailed routing can fill and 4.3% of the die over 100%.

``make check-floorplan`` passed on ``6_place.odb`` (outline, macros, keep-outs, pins, layers and
30,268 scan flops on 8 chains). ``make own-outline`` with ``FINAL_DB=build/integ_a/6_place.odb``
passed::

    floorplan: core 236.84 x 215.46 um, cells and macros 27040 um2, utilisation 0.5299, target 0.53
    final: core 236.84 x 215.46 um (1.099:1), die 241.16 x 219.78 um (1.097:1), target 1.10:1
    PASS: utilisation and outline

Tree designs
------------

Design 3 ran in ``build/integ_c`` from a copy of that placement, with ``-o`` on ``6_place.odb`` and
``synth.v`` (``make build/integ_c/final.odb``, 9 minutes), from commit 0e98ac4 with
``flow/cts.tcl``, ``flow/clock_taps.tcl`` and ``flow/settings.tcl`` of 7fe637d. Design 1, the
committed tree, ran on in ``build/integ_a`` at commit 0e98ac4 (12 minutes). Insertion and skew come
from ``make own-clock-tree-one`` at SS on the tree stage's database (wires estimated) and on the
final database (extracted), and the offsets from ``make own-offsets``.

=========================================  ===========  ===========
Figure                                     Design 1     Design 3
=========================================  ===========  ===========
core_clk insertion, tree stage, estimated  328.4        332.0
core_clk skew, tree stage, estimated       27.4         22.3
core_clk insertion, routed (budget 335)    349.6 (miss) 315.4
core_clk skew, routed (limit 80)           34.5         23.7
tree buffers from the mux to a register    7            6
SS setup WNS after the ECO                 +3.9         +8.2
hold WNS after the ECO, both modes         +10.2        +10.4
offset check, worst pin from its entry     28.5 (fail)  5.0
SLVT cells after the ECO                   5.7%         4.6%
=========================================  ===========  ===========

Design 3 meets the budget with 19.6 ps to spare and passes the offset check on the committed
schedule. The response FIFO's read clock, which missed its entry on the 1.0 outline, now finds a
trunk net within reach and lands at -39.4 ps against -37.0. No schedule was therefore committed.
Design 1 misses the budget by 14.6 ps and fails the offset check at the level-1 address table
(``u_addr_gen.u_table_start``), which arrives at -1.3 ps against an entry of -29.8, because no trunk
net within 150 um of its clock pin arrives earlier than +8.3 ps. Design 1 was not taken further.

Lines from design 3::

    repeaters removed: clkbuf_1_0_0__042572_
    11 single-load trunk nets with the wide rule, 57 with the spaced rule
    tree core_clk level 1: 1 nets, fanout 1 to 1, 179 um, 0 sinks, driven by BUFx24_ASAP7_75t_SL
    tree core_clk level 2: 1 nets, fanout 3 to 3, 205 um, 0 sinks, driven by BUFx16f_ASAP7_75t_SL
    SS insertion delay 315.4 ps (late) at u_addr_gen.w0[4]$_SDFF_PP0_/CLK, limit 350
    SS skew 23.7 ps, from 266.9 at u_addr_gen.buffer[1][156]$_DFFE_PP_/CLK to 290.6 at u_addr_gen.w0[4]$_SDFF_PP0_/CLK, limit 80

The tree builder made one level more than on the 1.0 netlist, with the top branching net split
into three, and the routed insertion came out 10.3 ps under the trial's. After the ECO the worst
setup path of design 3 runs through the address generator's dependent loop, from
``u_addr_gen.rd_seq[3]`` to ``u_addr_gen.w1[3]`` (+6.5 ps in a fresh extraction), where an OA332x1
drives 15.2 fF with a 243 ps slew and takes 172 ps. Design 1's worst path is the same loop, at
+0.8 ps. Global route ended without overflow in both, and the router and the final check left no
DRC or antenna markers.

The schedule derived on design 3's tree (``flow/clock_schedule.py`` on
``build/integ_c/macro_clocks.rpt``, kept as ``build/integ_c/clock_schedule_derived.csv``) lists 13
pins where the committed one lists 8. It drops the response FIFO's read clock, adds ROB banks 0, 2
and 4 at 27 to 38 ps early for hold and the request FIFO's write clock at 21 ps, and takes both
tracker banks 59 and 68 ps early for setup out of the macro. We built it once with design 3 in
``build/integ_s``, from the same placement, with that file in place of ``flow/clock_schedule.csv``
and its table as ``OFFSET_TABLE``. Four branches then hang on the top branching net (fan-out 7
against 3). Routed insertion came to 319.1 ps with 20.2 ps of skew, every entry was met within
3.3 ps (``make own-offsets`` passed on 13 entries), and setup after the ECO fell to +4.7 ps with
hold at +10.9 ps. The schedule is not committed, since the committed one already passes.
