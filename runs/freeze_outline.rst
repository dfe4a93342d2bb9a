=======================================
Revision 1.1 outline and its clock tree
=======================================

Revision 1.1 takes its outline from the netlist of its RTL freeze, at 53% starting utilisation and
1.1:1, and the core_clk tree must stay within the trial budget of 335 ps of insertion at SS in that
outline. The outline is now committed in ``flow/settings.tcl`` as 4,429 sites by 807 rows, and the
clock tree stage is tree design 3 of ``runs/trial_tree.rst``, which routes 318.4 ps there with
24.5 ps of skew and +22.4 ps of setup after the ECO.

We derived each outline with ``make outline``, placed the netlist in it through
``FLOW_CORE_SITES`` and ``FLOW_CORE_ROWS``, and built the tree designs through routing, the ECO and
the final database. We did this first on the integration netlist and then on the frozen one, and
then ran the committed flow of commit 720f8e1 from synthesis in a clean folder (``make
build/freeze_v/final.odb``, 12.5 minutes). Every make call ran with ``THREADS=5``.

Netlists and outlines
---------------------

The integration netlist is the synthesis of the RTL at commit 0e98ac4, in ``build/integ_a``. The
frozen netlist is the synthesis of the RTL at ff9e41b, in ``build/pre_a``. The freeze commit
57971fd came after it and changed no RTL, constraints or flow file, and ``make place`` in
``build/pre_a`` at the merge commit ead696d found every stage stamp unchanged.

=========================  ===========================  ===========================
Figure                     Integration (0e98ac4)        Freeze (57971fd)
=========================  ===========================  ===========================
synthesis                  142,492 cells, 30,282 regs   145,702 cells, 30,875 regs
synthesis area             26,782 um2                   27,357 um2
``synth.v``, sha256        a1d252f0c55dfe11...          fd153d9b7c843e5f...
cells and macros (LEF)     20,128 + 6,912 um2           20,703 + 6,912 um2
in the 1.0 outline         67.5%                        68.9%
core, sites x rows         4,386 x 798                  4,429 x 807
core (um)                  236.844 x 215.460            239.166 x 217.890
die (um)                   241.164 x 219.780            243.486 x 222.210
starting utilisation       52.99%                       52.99%
=========================  ===========================  ===========================

The full checksums are a1d252f0c55dfe11938f8e60bd0a13f9ba3763fd980a001b1fa7d719850efa7b and
fd153d9b7c843e5f670fcfeec3d6e6b732a8ac7c72f5444218b3ebeb957f222f. Against the 231.444 x 210.600 um
of the trial, the frozen core's southwest-to-northeast half-perimeter is 15.0 um (3.4%) longer.

Placement
---------

Placement timing at SS from ``timing_func.rpt``, with ideal clocks:

==========================  ============  ============
Figure                      Integration   Freeze
==========================  ============  ============
core_clk setup WNS          +68.2         +51.4
core_clk hold WNS           +30.3         +30.5
mem_clk setup WNS           +121.5        +120.4
cells and macros placed     59.6%         59.6%
global route overflow       0             0
==========================  ============  ============

Setup is met in both, well inside the bound of -50 ps. The five worst core_clk paths of the frozen
netlist, none failing:

================================  ================================  ===========  ==========
Start                             End                               Arrival      Slack
================================  ================================  ===========  ==========
u_window_l1.place_merge           u_window_l1.out_line[31]          887.7        +51.4
u_addr_gen.p_list[67]             u_addr_gen.c_list[100]            883.8        +53.5
u_window_l1.place_merge           u_window_l1.out_rec[12]           874.1        +54.2
u_addr_gen.near_cbase[0]          u_addr_gen.p_list[102]            884.9        +54.7
u_window_l1.place_merge           u_window_l1.out_rec[19]           872.2        +56.0
================================  ================================  ===========  ==========

The worst path takes the level-1 window's merge flag through 16 cells to its output line. Its
select fans out to 22 and then 19 loads through two buffers, which take 140 ps between them. On
the integration netlist the worst path was the frontier buffer's tail pointer selecting the
last-entry word (``u_cmd_intake.fb_tail[0]`` to ``fb_last[46]``, +68.2 ps), followed by
``u_rob.head_row_hot[109]`` to ``u_rob.rw_ready`` and ``u_window_l2.out_stamp[0]`` to
``u_req_issue.l1_older`` (+74.0 and +74.9 ps).

Shift mode, also with ideal clocks, shows one hold miss from ``scan_in[0]`` to the first flop of
chain 0 in both (-3.8 and -2.4 ps), which the tree stage repairs. Shift hold after the ECO is
+10.4 ps on the integration netlist and +12.4 ps on the frozen one (design 3).

``make check-floorplan`` passed on both placements (outline, macros, keep-outs, pins, layers, and
30,268 and 30,861 scan flops on 8 chains). ``make own-outline`` with ``FINAL_DB`` set to the
placement passed on both. On the frozen netlist::

    floorplan: core 239.17 x 217.89 um, cells and macros 27615 um2, utilisation 0.5299, target 0.53
    final: core 239.17 x 217.89 um (1.098:1), die 243.49 x 222.21 um (1.096:1), target 1.10:1
    PASS: utilisation and outline

Tree designs
------------

On the integration netlist, design 1 ran on in ``build/integ_a`` at commit 0e98ac4, and design 3
ran from a copy of that placement, with ``-o`` on ``6_place.odb`` and ``synth.v`` (``make
build/X/final.odb``, about 9 minutes), from a copy of 0e98ac4 with ``flow/cts.tcl``,
``flow/clock_taps.tcl`` and ``flow/settings.tcl`` of 7fe637d. On the frozen netlist, design 3 ran
the same way from a copy of ff9e41b (``build/pre_c``), and then as the committed flow of 720f8e1 in
``build/freeze_v``. Insertion and skew come from ``make own-clock-tree-one`` at SS on the tree
stage's database (wires estimated) and on the final database (extracted), and the offsets from
``make own-offsets``.

===========================================  ===========  ===========  ===========  ===========
Figure                                       Design 1     Design 3     Design 3,    Design 3
                                                                       new sched.
===========================================  ===========  ===========  ===========  ===========
netlist                                      integration  integration  integration  freeze
build                                        integ_a      integ_c      integ_s      freeze_v
flow                                         0e98ac4      0e98ac4      0e98ac4      720f8e1
core_clk insertion, tree stage, estimated    328.4        332.0        335.1        338.6
core_clk skew, tree stage, estimated         27.4         22.3         21.9         23.1
core_clk insertion, routed (budget 335)      349.6 (miss) 315.4        319.1        318.4
core_clk skew, routed (limit 80)             34.5         23.7         20.2         24.5
tree buffers from the mux to a register      7            6            6            6
SS setup WNS after the ECO                   +3.9         +8.2         +4.7         +22.4
hold WNS after the ECO, both modes           +10.2        +10.4        +10.9        +11.7
offset check, worst pin from its entry       28.5 (fail)  5.0          3.3          2.1
SLVT cells after the ECO                     5.7%         4.6%         4.5%         4.1%
cells, taps and macros in the core           60.8%        60.8%        60.7%        60.5%
===========================================  ===========  ===========  ===========  ===========

The committed flow rebuilt the frozen run exactly. Its ``synth.v``, ``place.def``, ``final.def``
and ``final.v`` are byte for byte those of ``build/pre_a`` and ``build/pre_c``, and the checks gave
the figures of the last column on both. ``make check-floorplan`` and ``make own-outline`` also
passed on ``build/freeze_v``, the latter on the final database.

Design 3 meets the budget on both netlists, with 16.6 ps to spare on the frozen one, and passes the
offset check on the committed schedule. The response FIFO's read clock, which missed its entry on
the 1.0 outline, now finds a trunk net within reach and lands at -37.7 ps against -37.0. Design 1
misses the budget by 14.6 ps on the integration netlist and fails the offset check at the level-1
address table (``u_addr_gen.u_table_start``), which arrives at -1.3 ps against an entry of -29.8,
because no trunk net within 150 um of its clock pin arrives earlier than +8.3 ps. Design 1 was not
run on the frozen netlist. Global route ended without overflow in every run, and the router and
the final check left no DRC or antenna markers.

Lines from design 3 on the frozen netlist::

    repeaters removed: clkbuf_1_0_0__049878_
    7 single-load trunk nets with the wide rule, 56 with the spaced rule
    tree core_clk level 1: 1 nets, fanout 1 to 1, 197 um, 0 sinks, driven by BUFx24_ASAP7_75t_SL
    tree core_clk level 2: 1 nets, fanout 2 to 2, 98 um, 0 sinks, driven by BUFx12f_ASAP7_75t_SL
    tree core_clk level 3: 2 nets, fanout 7 to 18, 388 um, 0 sinks, driven by BUFx16f_ASAP7_75t_SL
    SS insertion delay 318.4 ps (late) at u_window_l2.stamp_q[3][10]$_SDFFE_PP0P_/CLK, limit 350
    SS skew 24.5 ps, from 267.7 at u_cmd_intake.fb_id[4465]$_SDFFE_PP0P_/CLK to 292.3 at u_window_l2.stamp_q[3][10]$_SDFFE_PP0P_/CLK, limit 80

On both netlists the tree builder made one level more than on the 1.0 netlist, and routed
insertion still came out 7 to 10 ps under the trial's 325.7 ps. The tree check's estimate at the
tree stage reads high again (338.6 ps on the frozen netlist, over the budget), as the trial record
found for designs 3 and 4, so the routed figure is the one that counts.

On the frozen netlist the worst setup path after the ECO (+21.4 ps in a fresh extraction of
``build/freeze_v``) runs from the ``nbr_ready`` port, whose budget counts from the tree's mean
arrival, to ``u_rob.room``. It passes two hold buffers at the port (68 ps) and two full adders,
the second driving a 140 ps slew. Next comes ``u_cmd_intake.fetch_left[5]`` to
``u_cmd_intake.fb_last[22]`` at +21.9 ps.

After the ECO on the integration netlist, both designs' worst setup path runs through the address
generator's dependent loop, from ``u_addr_gen.rd_seq[3]`` to ``u_addr_gen.w1[3]`` in design 3
(+6.5 ps in a fresh extraction), where an OA332x1 drives 15.2 fF with a 243 ps slew and takes
172 ps.

Schedule
--------

The schedule derived on design 3's tree on the integration netlist (``flow/clock_schedule.py`` on
``build/integ_c/macro_clocks.rpt``, kept as ``build/integ_c/clock_schedule_derived.csv``) lists 13
pins where the committed one lists 8. It drops the response FIFO's read clock, adds ROB banks 0, 2
and 4 at 27 to 38 ps early for hold and the request FIFO's write clock at 21 ps, and takes both
tracker banks 59 and 68 ps early for setup out of the macro. We built it once in ``build/integ_s``
with that file in place of ``flow/clock_schedule.csv`` and its table as ``OFFSET_TABLE``. Four
branches then hung on the top branching net, every entry was met within 3.3 ps, and setup after
the ECO fell from +8.2 to +4.7 ps. The committed schedule passes on the frozen netlist, so it
stays, and no schedule was derived on the frozen netlist's tree.

Not covered
-----------

* No sign-off run judged these layouts, and insertion and skew were checked at SS only.
* Design 1 and the derived schedule were run on the integration netlist only.
* On the integration netlist design 3 ran from a copy of 0e98ac4 with the three tree files
  replaced, not from a commit of this branch.
* The tree stage's estimated insertion on the frozen netlist (338.6 ps) is over the budget, though
  the routed tree meets it. The cause of the gap was not traced.
