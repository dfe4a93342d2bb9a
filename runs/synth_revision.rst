=======================================
Synthesis and placement of the revision
=======================================

The revised RTL (merging of every pending request with its line, every window entry usable, the
pair stage and the straddled half read ahead, the level-2 pair buffer and the level-1 hold) was
synthesised with the settings of the frozen RTL and placed in the frozen outline.

Cause
-----

The first synthesis of the merged units reported the 909 ps clock missed by 422 ps, and synthesis
then relaxed the whole design (ripple adders on paths that had met before). Synthesising each unit
alone met 1.0 ns in every unit, so the miss lay on paths between units. Runs with one group of
paths taken out of timing, made only to find the root and not kept, showed three in turn:

* the response FIFO's read pointer, through extraction's lookup, a 64-way decode of the lookup tag,
  the in-flight compare, the grant and the request FIFO's full flag;
* the read register and the arriving pair, selected before the 65-bit degree and the 38-bit column
  sum in front of the level-2 list registers;
* the window output, through the in-flight compare and the grant, to the adder of the request
  FIFO's full flag.

Fix
---

* The pool claims an attach made in the cycle of its tag's lookup, so the compare needs no view of
  the lookup tag, and the compare result of each window output is registered (an output is taken
  from its second cycle on).
* The read register takes its degree and column word already formed.
* The request FIFO forms its full flag from the registered pointers, and the push only picks
  between the two outcomes.

Figures
-------

=====================================  ============  ============  ============
Figure                                 frozen RTL    first merge   revision
=====================================  ============  ============  ============
synthesis, cells                       102,034       125,243       125,411
synthesis, clock estimate              met, 1 ps     missed 422    missed 353
placement, core_clk setup (ideal)      +45.2         +8.7          --
routed, cells                          113,961       --            140,383
routed, setup at SS after ECO          +3.6          --            +24.7
utilisation after routing              60%           --            70%
=====================================  ============  ============  ============

The revision's synthesis still reports the clock as missed. Its own estimate places the latest
path from the response FIFO's read pointer, through the lookup tag, to the pool's claim of an
attach made in the lookup cycle; an earlier run of the same RTL named the arriving pair's 65-bit
difference. Both meet once placed: placement and routing of the revision close setup with 24.7 ps to spare at SS (the
eighth route, ``runs/route_crossings.rst``). The relaxed synthesis leaves ripple carry chains in
other adders, which costs area and margin; it is not mended.

The starting utilisation of the revised netlist in the frozen outline is 61.1% against the 53%
at which the outline was frozen, and ``make own-outline`` fails on it. The plan keeps the outline
through later RTL changes, so this is listed as open.
