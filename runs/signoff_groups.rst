============================
Sign-off of the final layout
============================

The final layout (fourth route, rebuilt by the committed flow) was judged by groups, each with its own
output folder, because a whole run does not fit in memory beside other work. Layout and decks ran as
``--only grid,macros,ir,power,goals,drc,routing,antenna,placement,lvs --out build/signoff/final_layout``.
A second group (``--only sdc,constrained,exceptions,clocks,equiv,rtl,structure,crossings,size``) was
stopped after its first three checks to leave memory for a CI rehearsal. The timing checks of the
fourth route are in ``signoff_fixes``.

==========  ======  =======================================================================
Check       Result  Figure or failing item
==========  ======  =======================================================================
placement   PASS    4 of 4
grid        PASS    7 of 7
lvs         PASS    7 of 7, metal and vias traced to every pin
power       PASS    6 of 6
macros      PASS    23 of 23
ir          FAIL    VDD 18.5% (116 mV), VSS 11.2% (70.4 mV), both at the request FIFO regfile
antenna     N/A     the kit has no antenna rules
drc         PASS    3 of 3, on 88 of 440 windows; 44,716 markers in the 16 rules that stock
                    blocks break too
routing     ERROR   5 of 6; the rules item's router session was killed (signal 9) while memory
                    was short, and the same layout passed 6 of 6 in ``signoff_fixes``
goals       ERROR   a run without the bench has no bench figures to judge
size        PASS    2 of 2
structure   PASS    7 of 7
crossings   PASS    7 of 7
==========  ======  =======================================================================

The drop is in the macros, not in the rows. The voltage report gives a median of 0.6266 V and a
worst standard cell at 0.6187 V (1.8%), against 0.5135 V at the request FIFO regfile, 0.583 V and
0.591 V at the two tracker banks and 0.601 V to 0.614 V at the four response FIFO regfiles. These
are the narrow macros (6.1 to 14.6 um wide, 6 to 28 um tall). We read the cause as their supply pins
reaching the M7 to M9 mesh only through the macro grid's M5 and M6 straps, since a macro that narrow
can lie between two M7 straps at the 10.8 um pitch and under no M8 strap at 21.6 um. This was reasoned
from the report and the grid script, not yet tried. The fix to try next is M7 straps in the macro
grid with their own connection to M8, then ``--only power,ir`` again.

The checks equiv, rtl, gatesim, sdc, constrained, exceptions, clocks and record have not been run on
the final layout. The goals need the bench's figures, which only a run that includes the bench
has. ``--only design,bench,goals`` passed both goals (2.000 elements per cycle, 3.821 useful
indices per line), and CI now judges the goals with the bench.
