==========================================
Fifth route, macro straps to the M8 mesh
==========================================

Cause
-----

Sign-off of the fourth route (``signoff_groups``) failed the static IR drop: 18.5% on VDD
(116 mV) and 11.2% on VSS at the request FIFO's regfile, against 3%, with standard cells at most
1.8%. Sign-off's current file of that run showed the regfile's whole 10.8 mA in one M6 segment
and one M6-to-M7 via: the macro grid had M5 and M6 straps only within the macro and its 1 um
halo, the core's M7 straps stand 10.8 um apart, and the regfile is 6.08 um wide, so only the
M6 strap that the core grid ran past the halo reached M7. The tracker banks (6 um tall) and the
response FIFO regfiles had the same weakness to a lesser degree (0.58 to 0.61 V).

Each macro's power in that run was its Liberty power under the workload plus the figure that
the limits add to each instance (1.0 mW for a regfile, 1.5 mW for a 256x64 SRAM): 6.80 mW for
the request FIFO's regfile, 90.1 mW for the 19 macros.

Estimate
--------

``flow/ir_estimate.tcl`` (``make ir-estimate``) solves the grid of a saved stage at SS with the
M9 straps as sources: cell power from the timer at an input activity of 0.1, and each macro its
Liberty power plus the same added figure. It is the flow's own estimate, not a sign-off figure.
On the fourth route's final layout it read 22.5% on VDD at the same regfile (4.65 mW there), and
1.8% in the rows, so it errs high for the macros.

Grids were compared on the fourth route's placed database, with the grid taken up and built
again by a scratch script (not committed) and the estimate run on the result. At placement the
clocks are ideal and the regfile's Liberty power is lower (1.79 mW in all), so only the ratios
between rows count. Worst macro drop in mV:

=======================================================  =====================  =======================
Grid                                                     VDD, worst macro       VSS, worst macro
=======================================================  =====================  =======================
fourth route: macro M5 2.16, M6 2.7; M8 and M9 at 21.6   54.3, request FIFO     32.8, request FIFO
M8 10.8, M9 10.8, macro M7 2.16                          17.8, tracker bank 1   9.8, tracker bank 1
M8 5.6, M9 10.8, macro M7 2.16                           2.9, tracker bank 1    5.1, request FIFO
M8 5.6, M9 5.6, macro M7 2.16                            2.8, tracker bank 1    4.8, request FIFO
M8 5.6, M9 10.8, macro M7 1.728                          2.8, tracker bank 1    5.1, request FIFO
M8 5.6, M9 10.8, macro M7 2.16, macro M6 1.35            1.9, tracker bank 1    3.9, request FIFO
same, macro M5 1.08                                      1.5, tracker bank 1    5.3, response FIFO 2
=======================================================  =====================  =======================

With M8 at 10.8 um the 6 um tall tracker banks were worst, so M8 runs at its smallest pitch for 1.6 um
straps (5.6 um); M9 at 5.6 um gains little over 10.8 um. Denser M6 over the macros shortens the
thin M5 runs (3.9 ohm per um) and took the regfile's VSS from 5.1 to 3.9 mV; denser M5 moved the
straps off the response FIFO regfiles' pins and was worse. The sixth row is the grid of
``flow/power_grid.tcl`` from commit ``686ed99``: macro grid M5 0.12 um at 2.16 um, M6 0.288 um
at 1.35 um and M7 0.544 um at 2.16 um, joined to M8; core M8 and M9 1.6 um wide at 5.6 and
10.8 um.

Fifth route
-----------

The whole flow ran again from the floorplan with that grid (the working tree of commit
``686ed99``, 8 threads, 8 min 20 s to GDS), with the ECO in one round. The RTL, netlist and
outline are unchanged. The figures below are the flow's, on extracted wires, before the ECO took
rounds (``signoff_final`` has the final layout).

===========================================  ================  ==============
Figure                                       Fourth route      Fifth route
===========================================  ================  ==============
global-route overflow, usage                 0                 0, 21.6%
router violations after the last iteration   0                 0
SS setup, core_clk, after the ECO            +16.9             +3.2
FF hold, functional, after the ECO           +10.5             +2.8
SS and FF hold, shift, after the ECO         +46.3 and +10.8   +39.3 and +2.8
hold buffers, share of cell area             1.71%             1.73%
cells (no fill or taps)                      113,894           113,928
check_drc and antenna markers                0                 0
IR estimate, worst macro, routed             22.5% (VDD)       1.6% (VSS)
IR estimate, worst standard cell, routed     1.8%              1.4%
===========================================  ================  ==============

The setup path that binds after the ECO runs from the core reset synchroniser to the SCRATCH
register's synchronous reset, through seven hold buffers that the ECO added for shift-mode hold
on the same endpoint. The hold path that binds is a scan link in ``u_rob`` (QN to SI, 44 ps of
clock skew between the two flops). Both are the flow's figures on extracted wires; the sign-off
figures are in ``signoff_whole``.
