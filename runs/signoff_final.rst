==================================
Whole sign-off of the final layout
==================================

``make signoff SIGNOFF_FLAGS=--record`` on the final layout: the fifth route with the ECO in
rounds (flow of commit ``933bead``), with the pending list of commit ``4c26336``. The ECO took two
rounds: the first left the two slews of ``signoff_whole``, the second mended them and raised FF
hold to +10.6 ps in the flow's timing (90 nets rerouted). The sign-off run took about 1 h 13 min and wrote
``runs/signoff.csv``. Its verdict, as printed::

    PASS  lock, design, size, structure, equiv, crossings, placement, lvs, grid, parasitics,
          electrical, slack, corners, coverage, power, bench, rtl, gatesim, drc, clocks,
          exceptions, sdc, constrained, ir, macros, routing, goals
    OPEN  mutants      1 of 2 items passed, 4377 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent,
                 1 set aside)
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN gather_engine (not signed off): 27 passed; open: mutants; not applicable:
          frozen, antenna, rebuilt, levels, faults, record

Every check but the mutant bar passes; the mutants stand in ``signoff/pending``, so the verdict
is OPEN and the design is not signed off.

==========================================  ==================================================
Figure                                      Value
==========================================  ==================================================
setup slack, func, SS                       +3.6 ps, u_core_rst.rst to u_cfg_regs.scratch[22]/D
hold slack, func and shift, FF              +9.1 ps
hold slack, func, SS                        +44.7 ps
setup slack, shift, SS                      +342.0 ps
core_clk arrival, func, SS (mean)           299.7 ps
clock skew, port skew                       75.5 ps, 54.8 ps
largest clock slew                          33.4 ps
static IR drop, VDD                         1.84% (11.6 mV) at a standard cell in the east rows
static IR drop, VSS                         1.45% (9.1 mV) at a port buffer on the east edge
power on the workload, macros               128.1 mW, 90.2 mW
placed cells, utilisation                   113,961, 60.3%
wire length, vias, router violations        898,214 um, 1,243,611, 0
deck markers outside the stock classes      0
line and branch coverage                    99.4%, 99.1%
mutants, all modules and control            76.7% (23 of 30), 95.0%
bench rate, useful indices per line         2.000, 3.821
==========================================  ==================================================

The own checks ran after it in the same ``make signoff``. All passed but the offset table, which
still held the fourth route's offsets; the table was filled again from this layout (commit
``750f44a``), and ``make own-checks`` then passed. Their figures on the final layout: core_clk
insertion 344.1 ps at SS (late, from the port; limit 350) and skew 35.4 ps over the flops
without an offset; hold buffers 1.74% of the cell area; SLVT 2.57% of the cells; all eight
scan chains shift 96 of 96 bits; no control output unknown after reset; offsets within 0.1 ps
of the table.

Setup at SS binds on the path described in ``signoff_whole``: the core reset synchroniser's
output shares its last gate with the SCRATCH register's data from the register port, and the
seven hold buffers that shift mode needs there (scan_clk reaches the cfg_clk registers 113 ps
before the core_clk ones) sit after that gate. The margin is 3.6 ps.
