============================================
Eighth route, clock nets over the ROB column
============================================

Cause
-----

On the revised netlist (141,158 cells, 26,358 core_clk sinks) the flow of the seventh route gave
core_clk insertion of 370.5 ps at SS after the ECO, against 321.3 ps at the clock tree stage. The
latest registers sat under four leaf buffers (``clkbuf_leaf_104`` to ``107``) of ``clknet_5_8``,
whose driver stood at the west edge of the ROB bank column and whose four leaf buffers stood east
of it. Placement priced that net as a straight tree over the banks (7.8 ps of wire). The banks take
M4, and their grid takes most of M6 and M7, so the router took the net round the column's north
end: 155 um of wire for 84 um between its pins, on M6 and M7, and 40.2 ps. The leaf buffers below
it took 63.4 ps where the clock tree stage gave 32.0.

The top of the tree crossed the same column twice. ``clkbuf_2_0_0`` stood east of the banks, fed
from the south and feeding ``clkbuf_3_0_0`` on the west side, and its net took 23.7 ps of wire
against 6.1 estimated. Every register of the west half came 17 ps later for it. The tree builder
places its buffers without regard to the macros between them, and the placement estimate does the
same, so the clock tree stage could not see either loss.

Fix
---

The clock tree stage now mends macro crossings once the trees stand, before the macro clock
branches are hung:

* A tree buffer that lies over 10 um of macro from its driver, on either L-shaped route, moves to
  a net of the same level whose driver reaches it without such a crossing and lies at most half as
  far again. Each buffer that a net already drives counts as 8 um more, so the moved buffers spread
  over the nets nearby. Every register keeps its number of stages.
* A trunk buffer whose wires still cross then moves beside its own driver, when that costs less
  wire with a um over macros weighted three times.

On this netlist seven buffers changed net (``clkbuf_4_2_0`` to ``clknet_3_1_0``, the four leaf
buffers east of the column to ``clknet_5_16``, ``5_17`` and ``5_19``, and two of ``clknet_5_16``'s
leaf buffers across the address generator's start table to ``clknet_5_20``) and ``clkbuf_2_0_0``
moved beside ``clkbuf_1_0_0``, south of the banks.

Three runs were made from the placement of the earlier run, which all three keep bit for bit, on
8 threads. Each takes about 12 minutes from the clock tree stage to the offset reports.

* Run 1: the crossing fix with each moved buffer on the nearest net, on the schedule of the seventh
  route.
* Run 2: as run 1 with the load weight, on a schedule derived again by ``make clock-schedule``.
  The aims moved on this netlist to twelve pins. ROB banks 2, 4 and 6 wanted 40 to 50 ps of early
  clock for hold at FF, the request FIFO's write pin took an entry, and the address generator's
  tables aimed at balancing setup into and out of the macro.
* Run 3: as run 2 on the schedule of the seventh route. This is the committed flow.

Run 2 was not kept. The branch for the earliest entries hung on ``clknet_2_0_0``, whose routed wire
took 30.9 ps against 19.0 in run 1, and the ECO's three rounds of branch sizing routed
``clknet_3_1_0`` again, so its stage took 59.5 ps against 46.8. Insertion came to 357.6 ps, over
the limit.

Results
-------

The figures are on extracted wires after the ECO. Insertion and skew are from
``make own-clock-tree`` and the offsets from ``make own-offsets``, both at SS, except run 2's worst
offset, which is the ECO's own figure. ``make own-checks`` ran on runs 1 and 3, and the scan, clock
tree, offset and hold buffer checks passed on both. Runs 1 and 3 kept every scheduled pin within
5 ps of its entry.

=========================================  ============  ============  ============  ============
Figure                                     Before        Run 1         Run 2         Run 3
=========================================  ============  ============  ============  ============
SS setup, core_clk, after the ECO          +25.1         +17.3         +34.9         +24.7
FF hold, functional                        +10.9         +12.1         +11.1         +11.3
shift hold, SS and FF                      +14.7, +10.9  +23.3, +9.5   +23.6, +10.3  +36.8, +10.4
core_clk insertion, clock tree stage, SS   321.3         323.8         324.5         323.6
core_clk insertion, late, SS (limit 350)   370.5         343.5         357.6         343.8
core_clk skew, SS (limit 80)               48.8          39.3          54.1          39.3
scheduled pins past 10 ps of their entry   2 of 8        0 of 8        0 of 12       0 of 8
worst scheduled pin from its entry (ps)    26.1          4.5           5.7           4.9
hold buffers, share of cell area           4,575, 1.74%  4,531, 1.71%  4,240, 1.60%  4,474, 1.72%
SLVT cells                                 5.7%          5.5%          5.0%          4.7%
cells (no fill or taps)                    141,158       140,463       140,245       140,383
=========================================  ============  ============  ============  ============

Lines from run 3::

    tree buffer clkbuf_leaf_107__038066_ moved from clknet_5_8__f__038066_ to clknet_5_19__f__038066_, 33.4 um over macros before
    tree buffer clkbuf_2_0_0__038066_ moved beside its driver, 33.4 um over macros before
    eco misses: slew 0, capacitance 0, setup wns 24.7, hold wns 10.4, macro clock offsets 0
    summary shift FF hold wns 10.4 failing 0
    SS insertion delay 343.8 ps (late) at u_addr_gen.buffer_start[241]$_SDFFE_PP0P_/CLK, limit 350
    SS skew 39.3 ps, from 276.6 at u_rob.queue_data[4][18]$_SDFFE_PP0P_/CLK to 315.9 at u_addr_gen.buffer_start[241]$_SDFFE_PP0P_/CLK, limit 80

Global route had no overflow, and the router, the ECO and the final check left no DRC or antenna
markers in either run.

Open
----

* Insertion is 343.8 ps, 3.8 ps over the 340 ps aim. The latest registers now hang under
  ``clkbuf_4_2_0``, which moved to ``clknet_3_1_0``. That net carries four trunk buffers and ten
  macro clock branches and took 25.7 ps of routed wire against 15.7 estimated.
* A fourth run moved only leaf buffers to other nets, so that ``clkbuf_4_2_0`` stayed on
  ``clknet_3_0_0`` and ``clkbuf_3_0_0`` moved beside ``clkbuf_2_0_0``, south of the banks. It gave
  327.9 ps of insertion, 23.7 ps of skew, setup +18.3 ps and hold +10.1 ps after the ECO, but the
  address generator's tables lost their early trunk net within reach and came out at +2.1 and
  -3.4 ps against entries of -29.4 and -29.8, so the offset check would fail. It is not committed.
  A schedule derived on that tree would hold the tables to their new reach, and is the next step.
* Every trunk wire is laid at the default width (``TAPER`` on each segment of the DEF). The trunk
  rule's double width is not among the widths that the width tables of M4 to M7 allow, so the
  router tapers the whole net. The placement estimate may still price the double width, which would
  explain why trunk wires without a crossing come out 1.5 to 2 times their estimate. This is
  untried.
* The schedule derived on this netlist (run 2) is not committed, so the schedule of the seventh
  route stays in use although the aims moved. The earliest entries need a branch on a level-3 net,
  which costs the whole tree. A schedule rule that keeps branches off the top levels is untried.
* ``make own-reset-x`` fails on the RTL of this branch (``rtl/addr_gen.sv`` line 613, x pairs
  counted as waiting at 2,500 ns), and ``make own-outline`` fails because the revised netlist
  starts at 61.1% in the frozen outline against the 53% target. Neither depends on the layout
  scripts.
* ``make own-clock-slew`` reports NOT CHECKED in both modes, as before.
* No sign-off run judged these layouts.
