============================
Placement at WINDOW_DEPTH 16
============================

The first synthesis, with the sort windows 32 entries deep, gave 126,117 cells and 27,145 flops,
and placed with core_clk at +56.6 ps. The windows were then cut to 16 entries, the low end of the
accepted range, to bring the cell count and the core down.

This run is the placement of commit 4130b52 (``make place THREADS=8``, about a minute from
synthesis).

=========================  ==========================
Figure                     Value
=========================  ==========================
cells after synthesis      102,034 (22,519 registers)
core                       209.9 x 190.9 um
utilisation                59.1%
core_clk setup, ideal      +45.2 ps WNS, 0 TNS
core_clk hold, ideal       +18.3 ps
mem_clk setup, ideal       +125.0 ps
trial global route         0 overflow, 1,091,592 um
tightest area              121% at (192.7, 118.6) um
=========================  ==========================

The trial global route showed that the placement routes, with 2.3% of the die above what detailed
routing can fill, all of it in the regfile column's channel. Hold was not repaired, since the
clocks were still ideal. The later runs place the macros a little differently, so their placement
reads +59.0 ps.
