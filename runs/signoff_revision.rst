=========================================
Sign-off of the revised layout, by groups
=========================================

The eighth route (``runs/route_crossings.rst``), the first layout of the revised RTL, was judged
by the sign-off command with every check but the function group (bench, gate-level simulation,
coverage and mutants, which need the machine for longer and run in CI on the RTL):

    signoff run signoff/gather_engine.toml -j 3 --only size,equiv,rtl,structure,crossings,
      placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,
      electrical,sdc,constrained,exceptions --out build/signoff/layout2

A first attempt of the same run (``layout1``) was stopped by the out-of-memory killer while other
runs shared the machine, after six checks had passed.

Results
-------

=============  =======  ===============================================
Check          Verdict  Items
=============  =======  ===============================================
size           PASS     2 of 2
structure      PASS     7 of 7
crossings      PASS     7 of 7
grid           PASS     7 of 7
equiv          PASS     6 of 6
placement      PASS     4 of 4
lvs            PASS     7 of 7
rtl            PASS     6 of 6
power          PASS     6 of 6
drc            PASS     3 of 3
electrical     PASS     13 of 13
parasitics     PASS     3 of 3
slack          PASS     42 of 42
corners        PASS     11 of 11
antenna        N/A      the kit has no antenna rules
=============  =======  ===============================================

The ir, macros, routing, clocks, sdc, constrained and exceptions checks had not finished after 77
minutes and that run was stopped, to free the machine for a rehearsal of CI. They were then run on
the same layout (the eighth route's build) with the machine otherwise idle, together with gate-level
simulation of the synthesised and the final netlists:

    signoff run signoff/gather_engine.toml -j 4 --only ir,macros,routing,clocks,sdc,constrained,
      exceptions,gatesim --out build/signoff/rest

=============  =======  ===============================================
Check          Verdict  Items
=============  =======  ===============================================
ir             PASS     2 of 2 (VDD 1.89%, VSS 1.73%)
macros         PASS     23 of 23
gatesim        PASS     24 of 24 (12 runs on each netlist)
routing        PASS     6 of 6
clocks         PASS     16 of 16
sdc            PASS     23 of 23
constrained    PASS     19 of 19
exceptions     PASS     3 of 3
=============  =======  ===============================================

That run took 73 minutes (the timing checks 4,374 s). Its notes: the nets with a non-default rule
were held to the LEF's spacing rather than to that rule's, and the raw resets are timed by their
set_max_delay alone. With both runs, every check of the layout and netlist groups has passed on
this layout; the early run on the placed DEF of the same flow (``make early``) had passed sdc,
constrained and exceptions before.

Timing as the first path of each of sign-off's setup and hold reports gave it. The slack check of
the whole run on the same layout (``runs/signoff_closing.rst``) finds worse paths: +31.1 ps of
setup at SS and +10.5 ps of hold at FF in func mode. Worst slack in ps (setup and hold, with 5% OCV and the
typical-only macro views derated twice):

=====  ======  ======  ======  =====
Mode   Corner  Setup   Corner  Hold
=====  ======  ======  ======  =====
func   SS      +65.4   FF      +19.0
shift  SS      +246.3  FF      +5.1
=====  ======  ======  ======  =====

The flow's own timing of the same layout read +24.7 ps of setup at SS. As on the seventh route,
sign-off's extraction gives about 40 ps more; the flow's figure is the one the margin was set on.
The worst setup path at SS is a bounded crossing, from the response FIFO's line flags (mem_clk)
through the lookup tag to the waiter pool's claim (core_clk), under its set_max_delay.

Lines from the reports::

    func/SS/setup.rpt    0.0654   slack (MET)
    func/FF/hold.rpt     0.0190   slack (MET)
    shift/FF/hold.rpt    0.0051   slack (MET)
    ir/VDD.log           Percentage drop  : 1.89 %

What was not judged
-------------------

The bench, coverage, mutants, goals, frozen, levels, faults, rebuilt and record checks were not
part of these runs. The bench, coverage, mutants and goals run in CI on the RTL and the placed
layout. No whole run of this layout has been made by these two runs; they judge the same files
by groups.
