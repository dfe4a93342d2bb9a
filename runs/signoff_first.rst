====================
First whole sign-off
====================

The whole sign-off ran once on the third route (``signoff run signoff/gather_engine.toml -j 4
--out build/signoff/gather_engine``). It was killed after 69 minutes, when the machine ran out of
memory during the constrained check's audit of shift mode at SS, and so wrote no report.json. The
lines below are from its console output. It judged 20 checks before it stopped:

===========  ======  ========================================================================
Check        Result  Figure or failing item
===========  ======  ========================================================================
lock         PASS    2 of 2
design       PASS    14 of 14
size         PASS    2 of 2
structure    PASS    7 of 7
crossings    PASS    7 of 7
antenna      N/A     the kit has no antenna rules
equiv        PASS    6 of 6, final netlist equal to the synthesised one
placement    PASS    4 of 4
coverage     ERROR   run test=order does not pass, so coverage is not taken
bench        FAIL    run/test=order: 5 mismatches in the sort window's drain order
rtl          PASS    6 of 6
electrical   FAIL    slew at the cfg_clk and mem_clk mux selects, 0.491 ns against 0.32 ns;
                     415 ports meet logic with no buffer
parasitics   PASS    3 of 3
slack        FAIL    hold/shift at SS, TT and FF, worst -93.5 ps, 61 to 88 endpoints
lvs          PASS    7 of 7
corners      PASS    11 of 11
mutants      OPEN    test=order fails with no mutant on
gatesim      FAIL    synth/test=order and final/test=order, as in bench; 22 other runs pass
power        PASS    6 of 6
drc          PASS    3 of 3, on 88 of 440 windows, 44,246 markers in stock rules only
===========  ======  ========================================================================

Some lines of the output::

   FAIL  electrical   8 of 13 items passed, 1960 s
           fail slew/func/SS: 4 pins over; worst _131595_/A1 0.4911 ns (at most 0.32)
           fail port_buffers: 415 ports meet logic with no buffer or pad between: cfg_adr[0], ...
   FAIL  slack        39 of 42 items passed, 1972 s
           fail hold/shift/SS: -0.09349 ns (at least 0), u_cfg_regs.req_wdat[10]$_DFFE_PP_/QN to
           u_cfg_regs.scratch[10]$_SDFFE_PP0P_/D; 61 of 46324 endpoints miss

Setup passed in both modes at every corner, and hold in functional mode. The test=order failures
come from the bench and RTL of the working tree, not from the layout, since the same run fails on
the RTL. The checks routing, grid, macros, ir, clocks, sdc, constrained, exceptions, goals and
record were not reached. The audit that was running when the run was killed had spent over 60
minutes on shift mode at SS, timing each port in turn.

The layout's three failures were fixed in the fourth route (``route_port_buffers``) and judged
again in ``signoff_fixes``.
