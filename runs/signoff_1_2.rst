=====================================
Sign-off of revision 1.2 by groups
=====================================

Revision 1.2's layouts were judged by the sign-off command in groups, with ``--only`` and an
output folder for each. Runs G and H were judged in the working tree. Run I, the layout of the
revision, was judged from a clean clone of commit ``7ec62a0``: a whole run was started and
stopped, groups judged the checks that it had not reached, and a second whole run, of commit
``2027eb7`` on the same build, was stopped too. A group's verdict is SIGNOFF
PARTIAL by definition, so none of these is a sign-off.

Run G
-----

Run G's layout (commit ``b05e179``, ``runs/closure_1_2.rst``) was judged by two groups side by side,
each with ``-j 4``, and a third that the machine's memory killed (the function group's runner held
29 GB during the ``rtl`` check). The lines as printed, with the seconds from each group's start::

    function:  PASS lock, design, size (108 s), structure (128 s), equiv (1457 s), coverage (1520 s),
               bench (1668 s), gatesim (2125 s), rtl (2169 s), mutants (3066 s); goals open
    timing:    PASS crossings (365 s), parasitics (3426 s), slack (3436 s), corners (3437 s)
               FAIL electrical (3413 s): slew/func/SS and slew/shift/SS, 9 pins over,
                    worst rebuffer703/A 0.333 ns (at most 0.32)
    layout:    PASS placement (223 s), grid (322 s); N/A antenna; the rest killed

The function group ended::

    SIGNOFF PARTIAL gather_engine (not signed off): 10 passed; open: goals

==========================================  ======================================================
Figure (sign-off, run G)                    Value
==========================================  ======================================================
setup WNS, func, SS / TT / FF               +31.5 / +179.3 / +217.4 ps
hold WNS, func, SS / TT / FF                +47.2 / +29.2 / +14.6 ps
setup WNS, shift, SS / TT / FF              +408.5 / +594.4 / +697.8 ps
hold WNS, shift, SS / TT / FF               +35.2 / +29.5 / +13.2 ps
worst shift hold at FF                      u_rsp_fifo.write_gray[3] to u_rsp_fifo.u_write_sync.meta[3]
coverage, lines / branches                  99.3% / 98.5% (locked bench alone)
mutants, all modules / control              26 of 30 (86.7%), 18 of 20 (90%)
mutants by the design's own bench alone     80.0% all, 85.0% control
degree-2 rate (goal)                        1.998 against 2.0, on the pending list
cells at synthesis                          145,254
==========================================  ======================================================

The shift-mode hold at FF has +13.2 ps at sign-off where revision 1.1's closing layout had +0.3 ps.
Its worst path is a synchroniser that the flow's shift-hold stage had padded to +29.9 ps in its
own timing, so sign-off still reads these paths about 17 ps below the flow, and the padding,
not the flow's timing, supplies the margin.

The mutant survivors are 7 (tracker bank 1's write enable held at 1), 10 (a reset bit of the
request FIFO's read-pointer synchroniser), 18 (ROB bank 7's write enable held at 1) and 26
(extraction's second queue entry written with waiter bit 0 cleared) over all modules, and 92 (an
extra enable on an idle ROB bank) and 103 (the pair stage's free term) in control, the same kinds
as on revision 1.1. Revision 1.1's control survivor 101, the level-1 output hit flag reloaded every
cycle, is now caught, by the extra bench's ``row_hits``.

The electrical failure is the scan_en buffer tree. scan_en is held constant in both modes, so the
flow's timer gave the tree no slew and never repaired it, and sign-off judged it all the same.
Commit ``1076099`` lifts the case analysis on scan_en around the ECO's repair_design.

Run H
-----

Run H's layout (commit ``1076099``, ``runs/closure_1_2.rst``) was judged by a timing group
(``-j 4``: slack, electrical, clocks, corners, parasitics, sdc, constrained, exceptions,
crossings) and a layout group (``-j 3``: placement, macros, grid, routing, antenna, power, ir,
drc, lvs) side by side, and later by a group of drc and routing alone (``-j 8``) beside them,
because the layout group took its DRC windows three at a time. The function group of run G
stands for the RTL checks (lock, design, bench, coverage, mutants, goals), whose inputs run H does
not change, and a last group (``-j 4``) judged run H's netlist with size, structure, equiv, rtl and
gatesim. The lines as printed::

    timing:    PASS crossings (494 s), electrical 13 of 13 (3278 s), parasitics (3283 s),
               slack 42 of 42 (3294 s), corners (3294 s)
    layout:    PASS placement (366 s), grid (459 s), lvs 7 of 7 (877 s), power (2242 s),
               macros 23 of 23 (2697 s), ir (2746 s); N/A antenna (the kit has no antenna rules)
               FAIL routing 5 of 6 (4990 s): rules/Lef58CutSpacingTable/V5: 1, _026283_ at
                    224.076 126.320 um
               PASS drc 3 of 3 (6224 s)
    timing:    ERROR sdc, exceptions, constrained, clocks (6870 s): openroad had not finished
                    after 60 minutes (patience = 3 triples every time-out)
    decks:     PASS drc 3 of 3 (2222 s); FAIL routing 5 of 6 (2571 s), the same fault
    netlist:   PASS size (87 s), structure (135 s), equiv 6 of 6 (269 s), gatesim 24 of 24
               (1612 s), rtl 6 of 6 (1904 s)

==========================================  ======================================================
Figure (sign-off, run H)                    Value
==========================================  ======================================================
setup WNS, func, SS / TT / FF               +30.8 / +179.3 / +217.4 ps
hold WNS, func, SS / TT / FF                +47.2 / +29.2 / +14.6 ps
setup WNS, shift, SS / TT / FF              +409.4 / +594.9 / +698.2 ps
hold WNS, shift, SS / TT / FF               +35.1 / +29.5 / +13.2 ps
worst setup, func, SS                       u_rsp_fifo.u_write_sync.q[4] to u_rsp_fifo.rl_flags_0[4]
worst hold, func, FF                        cfg_wdat[17] to u_cfg_regs.wdat_q[17]
worst hold, shift, FF                       u_rsp_fifo.write_gray[3] to u_rsp_fifo.u_write_sync.meta[3]
slew, capacitance                           within the limits (the scan_en tree repaired)
static IR drop, VDD / VSS                   2.77% / 2.46% of 0.63 V (limit 3%), ideal supplies on
                                            the 22 M9 pin shapes of each net
==========================================  ======================================================

The IR figures are the largest drop in ``ir/VDD.voltage.csv`` and the largest rise in
``ir/VSS.voltage.csv`` against 0.63 V. VDD's drop rose from revision 1.1's 2.60%, which leaves the
top 0.23% of the limit; the cause was not traced.

The routing check found one cut-spacing fault on V5, within net ``_026283_`` near the east
column of FIFO macros (224.064, 126.304 to 224.088, 126.336 um), which the router's own check
had not reported. It is not mended: the fix is an ECO stage on the routed database that removes
that net's wires and routes it again, followed by the checks that read the wires.

The four constraint checks share one audit session for each mode, which ran single-threaded and
had not ended after 60 minutes in either mode, the time-out at the default patience. Revision
1.1's whole run spent about 64 minutes a mode in the same audit before it was stopped. The
configuration now sets ``patience = 6``, which allows each tool session 360 minutes.

Run I
-----

Run I's layout (commit ``7ec62a0``, ``runs/closure_1_2.rst``) is run H's with the routing fault
rerouted. In a clean clone of that commit, with an empty HOME and the build folder of run I, ``make
signoff SIGNOFF_FLAGS=--record`` started the whole run (``-j 4``). After 2 h 36 min it had passed
15 checks, and it was stopped. Its runner then held 35 GB (40 GB at its peak), which left room for
one tool at a time, and the timing sessions, the routing tiles, the macros, power and IR, and the
two constraint audits would still have run one after another for several hours, past the end of
the session. Three groups then ran side by side from the same clone and build folder, each in its
own output folder. The lines as printed, with the seconds from each run's start::

    whole:     PASS lock, design, size (125 s), structure (143 s), equiv 6 of 6 (240 s),
               bench 18 of 18 (2109 s), crossings 7 of 7 (2212 s), coverage (3641 s), rtl (4053 s),
               gatesim 24 of 24 (4808 s), lvs 7 of 7 (4877 s), drc 3 of 3 (6312 s),
               placement (6620 s), mutants (7262 s), grid 7 of 7 (7945 s); N/A antenna, frozen,
               rebuilt; stopped
    layout:    PASS power 6 of 6 (2588 s), ir (3215 s), macros 23 of 23 (3224 s),
               routing 6 of 6 (3368 s)
    timing:    PASS electrical 13 of 13 (3389 s), parasitics (3396 s), slack 42 of 42 (3404 s),
               corners 11 of 11 (3405 s)
    project:   PASS bench (233 s), faults 2 of 2 (404 s); N/A levels; OPEN goals 4 of 5
               (bench_degree2_elements_per_cycle 1.998, at least 2)

==========================================  ======================================================
Figure (sign-off, run I)                    Value
==========================================  ======================================================
setup WNS, func, SS / TT / FF               +30.8 / +179.3 / +217.4 ps
hold WNS, func, SS / TT / FF                +47.2 / +29.2 / +14.6 ps
setup WNS, shift, SS / TT / FF              +409.4 / +594.9 / +698.2 ps
hold WNS, shift, SS / TT / FF               +35.1 / +29.5 / +13.3 ps
worst hold, shift, FF                       u_rsp_fifo.write_gray[3] to u_rsp_fifo.u_write_sync.meta[3]
routing                                     0 faults, 1,306,234 um of wire, 0 opens or shorts
power, workload at SS                       141 mW
static IR drop, VDD / VSS                   2.77% / 2.46% of 0.63 V (limit 3%)
mutants, all modules / control              26 of 30, 18 of 20 (survivors 7, 10, 18, 26; 92, 103)
coverage, lines / branches                  99.3% / 98.5% (locked bench alone)
==========================================  ======================================================

The slack figures are the worst slack in each ``timing/MODE/CORNER`` setup and hold report of the
timing group. They equal run H's but for shift hold at FF, +13.3 ps against +13.2 ps.

The timing group's four constraint checks (clocks, sdc, constrained, exceptions) wait for one
audit session a mode. The func session started at about 3,400 s, alone, and the shift session had not
started when the group was stopped at about 8,300 s to land the revision. The func session had
then run for 81 minutes, single-threaded, with 2.5 GB. None
of the four checks reported in this group. The shift session waited because the group ran with
``-j 3``: the runner hands the six timing sessions to as many workers as ``-j`` gives, in order,
and the three func sessions took all three workers, each waiting on the one func audit. Run I's
constraint group below, with ``-j 8``, ran both audits side by side.

Run I, constraint checks and the record
----------------------------------------

Two more groups judged run I's layout from a clean clone of commit ``e8cd821``, whose flow and
configuration are those of ``7ec62a0`` but for documents, with an empty HOME and the build folder
of run I, each in its own output folder and each with ``--record``::

    signoff run signoff/gather_engine.toml -j 8 --record \
        --only clocks,sdc,constrained,exceptions,slack --out build/signoff/constraints_k
    signoff run signoff/gather_engine.toml -j 6 --record \
        --only bench,size,placement,routing,power --out build/signoff/record_k

They started together; the record group ended after 32 minutes, and the constraint group ran alone
after that. Its six timing sessions ended after 57 minutes, and the two audit sessions then
started side by side: the func audit ran 2 h 4 min and the shift audit about 2 h 55 min, each
single-threaded with 2.7 GB. The lines as printed, with the seconds from each run's start::

    record:      PASS size (91 s), placement 4 of 4 (174 s), bench 18 of 18 (196 s),
                 power 6 of 6 (1781 s), routing 6 of 6 (1936 s);
                 N/A record (22 figures were written to runs/signoff.csv, not compared)
    constraints: PASS slack 42 of 42 (3439 s), exceptions 3 of 3 (13902 s),
                 clocks 16 of 16 (13904 s), sdc 23 of 23 (13905 s),
                 constrained 19 of 19 (13905 s);
                 N/A record (7 figures were written to runs/signoff.csv, not compared)

The notes printed with them: slack, paths that touch the SRAM macros are estimates, since
their timing views are typical only; sdc, the flow's SDC names the shift-mode SDC, which the
func mode does not list; constrained, the three reset inputs are timed by ``set_max_delay`` alone,
with no port budget; routing, nets with a non-default rule were held to the LEF's spacing.

==========================================  ======================================================
Figure (sign-off, run I, constraint group)  Value
==========================================  ======================================================
setup / hold WNS over modes and corners     +30.8 ps / +13.3 ps (as the timing group's)
timed endpoints                             126,570
path exceptions / excepted endpoints        36 / 3,398
largest set_max_delay                       5.909 ns
==========================================  ======================================================

With these two groups, every check of the sign-off has passed on run I in one run or another
(the stopped whole run, the groups above and these two), but goals, which is open on the
degree-2 rate, and record, which has not been compared. ``runs/signoff.csv`` now holds the
29 figures that these two groups wrote, in place of release 1.0's, so a later whole run compares
with them. No whole run has ended: with its runner
above 35 GB, a whole run takes its tool sessions one at a time, and the two audits alone took
2 h 4 min and 2 h 55 min.

Run I, a second whole run
-------------------------

A second whole run judged run I's layout from a clean clone of commit ``2027eb7``, whose flow and
configuration are those of ``7ec62a0`` but for documents and comments, with an empty HOME and the
build folder of run I, in which every flow stage was up to date::

    make signoff SIGNOFF_JOBS=8 THREADS=8

It ran without ``--record``, so that its record check would compare its figures with the 29
that run I's groups wrote. It started at 16:19. With eight workers where the first whole run had
four, the 15 checks that the first whole run passed before it was stopped had all passed after
51 minutes, where that run took 2 h 12 min. The lines as printed, with the seconds from the
run's start::

    whole:     PASS lock, design, size (131 s), structure (180 s), bench 18 of 18 (243 s),
               equiv 6 of 6 (482 s), coverage (492 s), crossings 7 of 7 (515 s),
               placement 4 of 4 (675 s), grid 7 of 7 (778 s), lvs 7 of 7 (1135 s),
               gatesim 24 of 24 (2060 s), rtl 6 of 6 (2186 s), drc 3 of 3 (2671 s),
               mutants 2 of 2 (3038 s), electrical 13 of 13 (6807 s), parasitics 3 of 3 (6811 s),
               slack 42 of 42 (6820 s), corners 11 of 11 (6821 s); N/A rebuilt, frozen, antenna

The runner's resident memory reached 34 GB 25 minutes after the start, during the ``rtl`` check,
and stayed there; the machine's use peaked at 42 GB of 47. The sign-off command lets a tool
session on the database start beside others only while its own memory and their estimates fit
80% of the machine (about 38 GB), and it estimates each such session of this layout at 7.3 GB
(22 times its 334 MB database). So from 16:32 on those sessions ran one at a time, each on one
core, and once the simulations and the DRC windows had ended (17:10) the machine's load stayed
near 1: the six timing sessions and the clock power session from 16:32 to 18:13 (13 to 18
minutes each), a routing tile, and then the constraint audits. The shift-mode audit ran from
18:14 to 20:57 (2 h 42 min; 2 h 55 min beside the func audit in run I's constraint group), and
the func-mode audit started at 20:57 (2 h 4 min there). The remaining power, IR, macro and
routing sessions, and the four checks that read the audits (clocks, sdc, constrained,
exceptions), wait for it.

At 21:40, 5 h 21 min after the start, the run was stopped to land the revision's records within
the session, with 18 checks passed and none failed; it printed no verdict, and the project's own
checks, which the target starts after it, were stopped at their first step. Power, ir, macros, routing, clocks, sdc,
constrained, exceptions, goals, faults and record had not reported, so the record check has
still not compared a run's figures with ``runs/signoff.csv``. Had it gone on, the func audit
alone would have needed about two hours more, and the power, IR, macro and routing sessions
would have followed one at a time, past the end of the session.

The slack figures of this run equal run I's groups' in every mode and corner (setup +30.8 ps at
func SS, hold +14.6 ps at func FF and +13.3 ps at shift FF), and so do the mutant survivors (7, 10,
18 and 26 over all modules, 92 and 103 in control) and coverage (99.3% of lines, 98.5% of
branches, by the locked bench alone).
