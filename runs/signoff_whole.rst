===================================
First whole sign-off, fifth route
===================================

The first whole run of ``signoff run signoff/gather_engine.toml -j 4 --record`` that ended, on
the fifth route (the layout of commit ``686ed99``, before the ECO took more than one round),
with the pending list of commit ``aeb06b4``. It took 2 h 2 min, with nothing else heavy on the machine
but one ECO trial (3 GB); the sign-off process held 30 GB. The verdict and the failing items, as printed::

    PASS  lock, design, size, structure, equiv, crossings, placement, lvs, coverage, grid,
          rtl, bench, gatesim, drc, parasitics, slack, corners, power, clocks, sdc,
          constrained, exceptions, macros, routing, goals
    FAIL  electrical   11 of 13 items passed, 2658 s
            fail slew/func/SS: 2 pins over; worst _118280_/Y 0.4148 ns (at most 0.32),
                 _112792_/Y 0.3744 ns (at most 0.32)
            fail slew/shift/SS: the same two pins
    OPEN  mutants      1 of 2 items passed, 2934 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent,
                 1 set aside)
    FAIL  ir           2 of 4 items passed, 6586 s
            fail pending/drop/VDD: nothing fails under the pending row
                 gather_engine:ir:drop/VDD: remove the row
            fail pending/drop/VSS: the same for VSS
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row gather_engine:record:
                 remove the row
    SIGNOFF FAIL gather_engine (not signed off): 25 passed; failed: ir, electrical, record;
          open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Figures from its report:

==========================================  ==================
Figure                                      Value
==========================================  ==================
setup slack, func, SS                       +3.6 ps
hold slack, func and shift, FF              +1.5 ps
setup slack, shift, SS                      +343.0 ps
core_clk arrival, func, SS                  299.7 ps
clock skew, port skew                       75.5 ps, 54.8 ps
static IR drop, VDD and VSS                 1.84% (11.6 mV), 1.46% (9.2 mV)
power on the workload, macros               128.1 mW, 90.2 mW
placed cells, utilisation                   113,928, 60.3%
wire length, vias, router violations        898,384 um, 1,243,522, 0
deck markers outside the stock classes      0
line and branch coverage                    99.4%, 99.1%
mutants, all modules and control            76.7% (23 of 30), 95.0%
bench rate, useful indices per line         2.000, 3.821
==========================================  ==================

The IR drop passed: the worst pin is now a standard cell in the east rows (0.618 V), no longer
a macro (``power_grid``). The IR and record checks failed only because their pending rows had
nothing left to cover; the rows were removed (commit ``4c26336``). The two slews are the nets
that the ECO rerouted around a regfile's strap stack after repair had sized their drivers; the
ECO now repeats its round while such a miss remains (commit ``933bead``), and the next whole run
is ``signoff_final``.

Setup at SS binds on the SCRATCH register: the core reset synchroniser's path to its synchronous
reset shares the last gate with the register port's data path, and in shift mode scan_clk
reaches the cfg_clk registers 113 ps before the core_clk ones, so hold repair put seven buffers
(75 ps) after that gate. Balancing scan_clk into the three trees in shift mode would take that
delay off the functional path; it is not done.
