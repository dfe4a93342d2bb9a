=========================
Third route, clean to GDS
=========================

With the macro pins on tracks, the ROB banks apart and the M8 and M9 straps spaced, the flow ran
from synthesis to GDS without a violation. Detailed routing took 17 s of wall time on 8 threads,
and the ECO round then rerouted 2,427 nets. Figures by stage, from the stage logs:

================  ========  ========  ========  ========  ========  =======  =======  ==========
Stage             SS setup  SS hold   FF hold   mem_clk   Overflow  Cells    Hold     Router
                  core_clk  core_clk  worst     SS setup                     buffers  violations
================  ========  ========  ========  ========  ========  =======  =======  ==========
clock tree        +25.8     +35.8     +10.1     +104.1    --        111,738  0.93%    --
global route      +40.8     +45.3     +13.4     +61.4     0         113,471  1.78%    --
routed            +53.4     +43.8     +9.8      +62.0     --        113,471  1.78%    0
after ECO         +53.4     +50.5     +14.0     +62.0     --        114,691  2.32%    0
================  ========  ========  ========  ========  ========  =======  =======  ==========

Slacks are in ps. The clock tree and global route stages time with estimated wires, the last two
with wires extracted from the routed layout. Cells count neither taps nor fill. The final layout
holds 24,236 um2 of cells and macros, 60% of the core, with 2.4% SLVT cells, and check_drc and
check_antennas find nothing.

The tree gives core_clk 230.8 to 294.1 ps of insertion at SS, a spread of 63.3 ps over its 21,686
registers, and 147.6 to 194.5 ps at FF.

The ECO round found no endpoint that failed, yet hold repair added 1,220 buffers, because it pads
ends that meet hold by little as well. The macro clock pins had moved by up to 38 ps from their
aims at the tree. Most of that came from the scheduling itself, which placed the pins one after
another, so that buffers hung later on a shared trunk net slowed those hung before. One trunk net
carried 16 macro buffers. See the offset table in ``doc/offsets.rst``.

This run was on the uncommitted working tree, and is the layout of the first whole sign-off.
