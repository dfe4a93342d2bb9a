===============================================
Whole sign-off of revision 1.1, clean checkout
===============================================

The closing commit of revision 1.1, ``7d78d3b``, was cloned into an empty folder beside the
locked originals and signed off as a whole, with nothing else running on the machine and an
empty HOME::

    git clone main rel11
    make signoff SIGNOFF_FLAGS=--record

The target built the flow from synthesis to GDS with eight threads (run D of
``runs/closure_1_1.rst``), then ran every check with four jobs, and then the project's own
checks. The flow took about 15 minutes and the sign-off started at about 07:48. The run had not
ended when the session had to close, 4 h 40 min after the flow: the sign-off's audit of the
constraints ran single-threaded for about 64 minutes in shift mode and again about 64 minutes in
func mode while the other checks waited, and the routing check had just started on its tiles.
The run was then stopped, so it has no verdict, no
``runs/signoff.csv`` was written, and the project's own checks, which ``make signoff`` runs after
the sign-off, did not run on this layout. The memory of the run peaked at 43.9 GB of the
machine's 47.

Results
-------

Every check that reported passed; nine had not reported when the run was stopped. The lines
as printed, in the order they reported, with the seconds from the start of the sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 1575 s
    PASS  mutants      2 of 2 items passed, 5455 s
    PASS  electrical   13 of 13 items passed, 8683 s
    PASS  slack        42 of 42 items passed, 8705 s
    PASS  ir           2 of 2 items passed, 12731 s

=============  =======  ==========  =====================================================
Check          Verdict  Items       Note
=============  =======  ==========  =====================================================
lock           PASS     3 of 3      compared with the locked originals
design         PASS     14 of 14
size           PASS     2 of 2      145,702 cells at synthesis
structure      PASS     7 of 7
equiv          PASS     6 of 6      compared with scan_en = 0
coverage       PASS     3 of 3      99.3% lines, 98.6% branches by the locked bench alone
bench          PASS     18 of 18
lvs            PASS     7 of 7      the kit has no LVS deck; metal and vias traced
rtl            PASS     6 of 6
gatesim        PASS     24 of 24
crossings      PASS     7 of 7
drc            PASS     3 of 3
mutants        PASS     2 of 2      26 of 30 over all modules, 17 of 20 in control
power          PASS     6 of 6
grid           PASS     7 of 7
electrical     PASS     13 of 13    every input now has its port buffer
parasitics     PASS     3 of 3
slack          PASS     42 of 42    setup +15.5 ps at SS, hold +0.3 ps at FF in shift mode
placement      PASS     4 of 4
corners        PASS     11 of 11
ir             PASS     2 of 2      ideal supplies on the 22 M9 pin shapes of each rail
macros         --                   had not reported
routing        --                   had not reported (running on its tiles)
clocks         --                   had not reported
sdc            --                   had not reported (both audits had ended)
constrained    --                   had not reported
exceptions     --                   had not reported
goals          --                   had not reported
faults         --                   had not reported
record         --                   had not reported
rebuilt        N/A                  no [[rebuilt]] view is listed
frozen         N/A                  the configuration freezes nothing
antenna        N/A                  the kit has no antenna rules
=============  =======  ==========  =====================================================

The same layout was not judged by the checks that had not reported. On run B, which differs
from run D in the port nets and the ECO's hold buffers, the sign-off by groups had passed
placement, grid, LVS and DRC as well, and it had not reached macros, routing, clocks or the
constraint checks either (``runs/closure_1_1.rst``).

Figures
-------

==========================================  ==================================================
Figure                                      Value
==========================================  ==================================================
setup slack, func, SS                       +15.5 ps, u_window_l2.place_target[4] to out_rec[4]
hold slack, func, FF                        +14.0 ps, into the response FIFO's second RAM
hold slack, shift, FF                       +0.3 ps, u_req_fifo.read_gray[3] to u_read_sync.meta[3]
hold slack, func, SS                        +39.3 ps
setup slack, shift, SS                      +3,762.9 ps
static drop, VDD and VSS                    16.4 mV (2.60%) and 15.7 mV (2.50%)
synthesised netlist sha256                  fd153d9b7c84, the frozen netlist
==========================================  ==================================================

The slacks are the worst rows of ``timing/MODE/CORNER/sta.tsv`` in the run folder. The drops are
the lowest VDD and highest VSS node voltage in ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
against 0.63 V, read from the run's own output because the report that would state the figures is
written at the end of the run.

Margins
-------

Setup at SS closes by +15.5 ps in sign-off's timing against +11.1 ps in the flow's, on the
level-2 window path of ``runs/closure_1_1.rst`` (``u_window_l2.place_target[4]`` to
``out_rec[4]``). Hold closes by +14.0 ps at FF in func mode, into the response FIFO's second
RAM, and by +0.3 ps at FF in shift mode, where the ECO read +15.1 ps.

The shift-mode path runs from the request FIFO's read pointer (``u_req_fifo.read_gray[3]``, in
the mem_clk tree) to its synchroniser (``u_read_sync.meta[3]``, in the core_clk tree). Shift
mode clocks both from scan_clk, and at FF the mem_clk branch reaches the launch flop at 217 ps
and the core_clk branch the capture flop at 322 ps, so four hold buffers (67 ps) carry the path.
The ECO balances the branches' scan_clk arrivals at SS only, and times every scene in one
session, where it read this path about 15 ps better than sign-off, which times each corner
alone. The 5 ps added to the ECO's hold margin after run B therefore did not reach it: the gap
was 8.8 ps on run B and 14.8 ps here. The fix, not made in this release, is to time the shift
scenes at FF in a session of their own in the ECO, or to balance scan_clk at FF as well.
