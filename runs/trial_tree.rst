======================================
Trial clock tree in the larger outline
======================================

Revision 1.1 takes a new outline at its RTL freeze, derived from its own netlist at 53% starting
utilisation and 1.1:1. The netlist is expected at 125,000 to 135,000 cells, so the core grows and
the northeast corner moves away from the core_clk entry at the southwest corner. Before the outline
is fixed, we built the tree on the 1.0 netlist in the outline projected for 135,000 cells, against
a budget of 335 ps of core_clk insertion at SS, 15 ps under the limit of 350 ps.

Outline
-------

``flow/outline.py`` (``make outline``) sums the cell and macro area of a synthesised netlist from
the LEF sizes and derives the core as the frozen outline was derived: rows rounded up from the
height at 1.1:1, then sites rounded up from the width that the area needs. ``--cells`` scales the
standard-cell area to another cell count at the netlist's mean cell area. A trial outline enters the
flow through ``FLOW_CORE_SITES`` and ``FLOW_CORE_ROWS``, and the committed outline in
``flow/settings.tcl`` stays that of release 1.0 until the freeze.

Fresh synthesis of this commit's RTL gave the release netlist bit for bit (sha256 6231f732...).

=============================  =====================  ==============================
Netlist                        Core (sites x rows)    Core and die (um)
=============================  =====================  ==============================
1.0, 125,392 cells, as is      4,175 x 759            225.450 x 204.930, 229.770 x 209.250
1.0 projected to 125,000       4,166 x 759            224.964 x 204.930, 229.284 x 209.250
1.0 projected to 135,000       4,286 x 780            231.444 x 210.600, 235.764 x 214.920
=============================  =====================  ==============================

The netlist holds 17,572 um2 of cells and 6,912 um2 of macros, 61.1% of the frozen core, as the
floorplan of release 1.0 reported. The trial uses the 135,000-cell outline, in which the 1.0
netlist starts at 50.2%.

The floorplan script needed no change for the larger core. It finds the macros by master and places
them by rules relative to the core edges and to each other, so the regfile column keeps its 12 um
band of port flops, the tables their 10 um pin channels and the ROB block its place at 22% of the
width. The floorplan and scan check (``make check-floorplan``) passed on the trial's placement.

Placement
---------

The trial ran the normal stages from synthesis on 6 threads, with scan flops, OCV derates and
uncertainty from the constraints. The netlist has no clock gates, since synthesis bars them, so the
clock muxes are the only cells in the clock paths ahead of the tree. Placement timing at SS, from
``timing_func.rpt`` with ideal clocks::

    func   core_clk  max  wns 46.8 tns 0.0 failing 0
    func   core_clk  min  wns 18.8 tns 0.0 failing 0

The worst path is the 32-bit counter of ``u_cfg_regs`` (``count[0]`` to ``count[31]``, a chain of
28 OR2 gates), 881.3 ps of arrival against 928.1 ps required. Nothing fails, so there were no
failing paths to read.

Tree designs
------------

Each design ran from the placement above through routing and the ECO (``make
build/trial_X/final.odb``, about 9 minutes). Insertion and skew come from ``make
own-clock-tree-one`` on the clock tree stage's database, which times with wires estimated from
placement, and on the final database, which is extracted. The offsets come from ``make
own-offsets``. Trees are read with ``report_tree_levels``, which the clock tree stage now prints.

Design 1 is the committed tree of release 1.0 (``build/trial_a``). It met the budget at the tree
stage (321.2 ps) and after routing (334.3 ps), the latter by only 0.7 ps. Its latest registers
(``u_addr_gen.buffer_start``) hang under seven buffers. Three of them only carry the clock from the
corner to the middle of the core: the root beside the mux, then two buffers of one load each, 99
and 74 um apart, so that the first branching buffer was reached at 129.8 ps, 65 ps after the mux.
Along that register's path the routed wires took 64 ps against 45 ps estimated, and every trunk
segment was still laid at the minimum width (``TAPER`` in the DEF), because the trunk rule's double
width is not among the widths that the width tables of M4 to M7 allow.

Design 2 (``build/trial_b``) put the trunk on M6 and M7 at 0.16 um, the narrowest listed width
above the minimum, removed the buffer that only repeated the entry wire, and had the root drive the
164 um to the first branching buffer. The router now laid the rule, and the entry took 40.8 ps
against 65.1. The tree builder, seeing the cheaper upper layers, made one level fewer, but the
branching nets at 0.16 um carried twice the capacitance (75 fF on the 249 um top net), their
BUFx16f drivers slowed, and a BUFx4 stood in the trunk. Insertion rose to 339.5 ps routed.

Design 3 (``build/trial_c``) kept the wide rule for single-load nets only, gave branching trunk
nets the minimum width with twice the spacing on M6 and M7, and took BUFx4 out of the tree's cells
and BUFx24 in. The tree came out with five buffers from the mux to every register, and insertion
fell to 325.7 ps routed. The top branching net (231 um, 11 loads, BUFx16f) now took 72 ps, 39 ps
of it in its wire.

Design 4 (``build/trial_d``) gave the wide rule to every net that all registers are clocked
through, which is the entry and the top branching net, and had the top branching buffer take the
root's BUFx24. Insertion fell to 319.4 ps routed with 20.6 ps of skew, but the response FIFO's read
clock, scheduled 37 ps early, came out at -22.9 ps and failed the offset check. Its branch could
only reach a level-3 net, because a branch's reach was measured to a trunk net's driver, and the
top net's driver stood more than the 150 um of ``tap_search`` from the FIFO. Measured to the net's
nearest pin, where the branch buffer stands (``build/trial_e``), the FIFO reached its entry and the
offset check passed, but seven branches then hung on the wide top net, and insertion rose to
330.4 ps with setup after the ECO at +5.1 ps.

On the 1.0 outline designs 3 and 4 fail the offset check the same way (below), so the committed
clock tree stage stays at design 1, which meets the budget and keeps the offset table of release
1.0. Designs 2 to 4 stand as commits of their own. Design 3 is the candidate for the freeze,
together with a schedule derived on its tree. The FIFO's early entry closes a hold path of the 1.0
tree, and on design 3's tree the clock tree stage's analysis gave that pin +55.3 ps of hold before
repair, where the 1.0 offset table records -4.2 ps without the offset.

Results
-------

=========================================  =========  =========  =========  ===========  =========
Figure                                     Design 1   Design 2   Design 3   Design 4     Design 4,
                                                                                         pin reach
=========================================  =========  =========  =========  ===========  =========
core_clk insertion, tree stage, estimated  321.2      326.8      339.9      338.4        339.5
core_clk skew, tree stage, estimated       21.4       18.6       18.1       13.1         13.1
core_clk insertion, routed (budget 335)    334.3      339.5      325.7      319.4        330.4
core_clk skew, routed (limit 80)           23.8       26.9       30.5       20.6         32.6
tree buffers from the mux to a register    7          6          5          5            5
core_clk tree buffers, from the builder    583        579        552        552          552
SS setup WNS after the ECO                 +23.3      +24.3      +41.3      +15.0        +5.1
hold WNS after the ECO                     +9.7       +10.0      +11.4      +10.0        +9.5
worst scheduled pin from its entry         4.3        2.5        9.0        14.1 (fail)  4.8
SLVT cells                                 3.9%       5.4%       4.1%       4.3%         3.2%
cells (no fill or taps)                    138,884    139,659    140,228    140,054      140,354
=========================================  =========  =========  =========  ===========  =========

Designs 2 to 4 each remove one entry repeater. The arrivals along the path of the latest register,
at the input of each buffer, on the routed wires (ps):

=========================================  ===========  ===========
Point                                      Design 1     Design 3
=========================================  ===========  ===========
mux output                                 64.4         64.7
first branching buffer                     129.8        109.9
second branching buffer                    170.9        181.8
register pin                               334.3        325.7
=========================================  ===========  ===========

Global route ended without overflow, and the router and the final check left no DRC or antenna
markers in any design. Lines from design 3::

    repeaters removed: clkbuf_1_0_0__038066_
    6 single-load trunk nets with the wide rule, 40 with the spaced rule
    tree core_clk level 1: 1 nets, fanout 1 to 1, 202 um, 0 sinks, driven by BUFx24_ASAP7_75t_SL
    tree core_clk level 2: 1 nets, fanout 11 to 11, 231 um, 0 sinks, driven by BUFx16f_ASAP7_75t_SL
    SS insertion delay 325.7 ps (late) at u_rob.eov[0][76]$_SDFFE_PP0P_/CLK, limit 350
    SS skew 30.5 ps, from 268.2 at u_req_issue.flight_line[27][31]$_SDFFE_PP0P_/CLK to 298.7 at u_rob.eov[0][76]$_SDFFE_PP0P_/CLK, limit 80

Release 1.0 outline
-------------------

Designs 3 and 4 were also run on the 1.0 outline, without the override (``build/trial_t`` and
``build/trial_r``). Placement there is bit for bit that of release 1.0, so the stage scripts serve
both outlines. The committed flow, run to the tree stage on the 1.0 outline (``build/trial_u``),
gave the release's placement bit for bit and the release's tree-stage figures (323.6 ps, 33.8 ps
of skew). The release column gives the own checks on the release build and its ECO's summary.

=========================================  ===========  ===========  ===========
Figure                                     Release 1.0  Design 3     Design 4
=========================================  ===========  ===========  ===========
core_clk insertion, tree stage, estimated  323.6        323.6        334.2
core_clk insertion, routed                 343.8        308.8        310.5
core_clk skew, routed                      39.3         23.4         21.5
SS setup WNS after the ECO                 +24.7        +28.0        +29.4
hold WNS after the ECO                     +10.4        +10.4        +10.6
worst scheduled pin from its entry         4.9          25.3 (fail)  24.1 (fail)
=========================================  ===========  ===========  ===========

In both the failing pin is the response FIFO's read clock (-11.7 and -12.9 ps against -37.0), for
the reason given under design 4. Hold after the ECO was met in both (+10.4 and +10.6 ps).

Open
----

* ``make own-outline`` fails on the trial, because the 1.0 netlist starts at 50.2% in an outline
  sized for 135,000 cells. The check holds a layout to its own netlist's outline, and will pass
  only on the 1.1 netlist in the outline derived from it.
* The check's estimate at the tree stage does not follow the routed tree. It read 321.2 ps for
  design 1 (334.3 routed) but 339.9 and 338.4 ps for designs 3 and 4 (325.7 and 319.4 routed).
  The check times without the routing layers that the flow gives the trunk, which may account for
  it, but this was not traced. The clock tree stage's own estimate erred the other way on design 2
  (mean arrival 261.4 ps against 300.1 routed). The trial's figure is therefore the routed one.
* The schedule and the offset table are those of release 1.0. At the freeze the schedule is derived
  again on the revision's tree (``make clock-schedule``), and the offset table follows it.
* The trial tree clocks the 26,358 registers of the 1.0 netlist, and the 1.1 netlist will have
  more. No sign-off run judged these layouts, and insertion and skew were checked at SS only.
* The wide rule on M6 and M7 is laid with single-cut vias at each end, and its routed resistance
  was not compared with the extraction of a multi-cut stack.
