==============================================
Whole sign-off of the revision, clean checkout
==============================================

The closing commit of the revised RTL, ``40f5f1e`` (the RTL and flow of ``28500bd``, the bench
with the every-tag merge case, and the pending list without the mutant row), was cloned into an
empty folder and signed off as a whole, with nothing else running on the machine and an empty
HOME:

    git clone main release && git checkout 40f5f1e
    make signoff SIGNOFF_FLAGS=--record

The target built the flow from synthesis to GDS (614 s with eight threads) and then ran every
check with four jobs. The flow gave the same synthesised netlist, final netlist and final DEF as
the eighth route's build (equal checksums), which an earlier clean rebuild of ``be443a5`` had
also matched, so the layout judged here is the one of ``runs/signoff_revision.rst``.

Results
-------

The run ended ``SIGNOFF OPEN gather_engine (not signed off): 26 passed; open: goals; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. Its longest check, routing,
took 8,880 s, and the whole target took 9,620 s with the flow and the project's own checks, which
``make signoff`` runs after the sign-off. One of them failed, so the target exited with an error.

=============  =======  ==========  =====================================================
Check          Verdict  Items       Note
=============  =======  ==========  =====================================================
design         PASS     14 of 14
bench          PASS     18 of 18    12 runs
coverage       PASS     3 of 3
mutants        PASS     2 of 2      26 of 30 over all modules, 17 of 20 in control
gatesim        PASS     24 of 24    12 runs on each netlist
size           PASS     2 of 2      125,392 cells at synthesis
equiv          PASS     6 of 6
rtl            PASS     6 of 6
structure      PASS     7 of 7
crossings      PASS     7 of 7
placement      PASS     4 of 4
macros         PASS     23 of 23
grid           PASS     7 of 7
routing        PASS     6 of 6
power          PASS     6 of 6      135.4 mW
ir             PASS     2 of 2      VDD 1.89%, VSS 1.73%
drc            PASS     3 of 3
lvs            PASS     7 of 7
corners        PASS     11 of 11
parasitics     PASS     3 of 3
slack          PASS     42 of 42
clocks         PASS     16 of 16
electrical     PASS     13 of 13
sdc            PASS     23 of 23
constrained    PASS     19 of 19
exceptions     PASS     3 of 3
goals          OPEN     5 of 7      the short-list and degree-2 rates, both pending
record         N/A                  29 figures written to ``runs/signoff.csv``
lock           N/A                  see the notes below
frozen         N/A                  nothing is frozen
antenna        N/A                  the kit has no antenna rules
rebuilt        N/A                  no committed view is compared
levels         N/A                  one level
faults         N/A                  no project fault is listed
=============  =======  ==========  =====================================================

The two goals that are open are the ones in ``signoff/pending``: 1.331 elements per cycle on short
lists (goal 2.0) and 0.961 on lists of degree 2 (floor 1.78), whose limit is accounted for in
``runs/short_list_rate.rst``. The die area, 41,817.5 um2, met its goal.

Timing as the slack check gave it, worst slack in ps (5% OCV, typical-only macro views derated):

=====  ======  =========================================================  ======
Mode   Corner  Setup                                                      Hold
=====  ======  =========================================================  ======
func   SS      +31.1 (``u_rsp_extract.pair_end[0]`` to ``u_addr_gen``)     +36.1
func   TT      +193.0                                                     +21.8
func   FF      +227.1                                                     +10.5
shift  SS      +3,570                                                     +36.1
shift  FF      +3,759                                                     +5.1
=====  ======  =========================================================  ======

The worst hold paths at FF end on scan inputs (``SI``): a response FIFO flag to a command intake
register in func mode (+10.5 ps) and ``scan_in[0]`` to an in-flight line register in shift mode
(+5.1 ps). Recovery at SS is +246 ps, on the core reset.

These slacks correct two figures of the run by groups (``runs/signoff_revision.rst``), which took
the first path of each setup and hold report (+65.4 ps setup at SS and +19.0 ps hold at FF in func
mode); the slack check's worst paths are +31.1 ps and +10.5 ps on the same layout. The flow's own
setup figure at SS, +24.7 ps, stays the lower one.

Lines from the run::

    PASS  slack        42 of 42 items passed, 4235 s
    setup/func/SS   0.031132 ns (at least 0), u_rsp_extract.pair_end[0]$_SDFFE_PP0P_/QN to u_addr_gen.c_rem[50]$_SDFFE_PP0P_/D
    hold/func/FF    0.010512 ns (at least 0), u_rsp_extract.queue_beat[1][7]$_SDFFE_PP0P_/QN to u_cmd_intake.fb_id[605]$_SDFFE_PP0P_/SI
    hold/shift/FF   0.005132 ns (at least 0), scan_in[0] to u_req_issue.flight_line[61][24]$_SDFFE_PP0P_/SI
    ir/VDD.log      Percentage drop  : 1.89 %
    ir/VSS.log      Percentage drop  : 1.73 %
    SIGNOFF OPEN gather_engine (not signed off): 26 passed; open: goals

The bench's figures in this run: workload 2.000 elements per cycle at 3.859 useful indices per
line (12,646 cycles), sparse 2.000 at 3.990, short lists 1.331 at 4.178, degree 2 0.961 at 3.196.
The mutant check caught 26 of 30 over all modules (24 caught and 2 hung) and 17 of 20 in control;
the survivors are 6, 11, 18 and 26 over all modules and 91, 99 and 101 in control, as the README
reads them.

Notes that the run printed
--------------------------

- The macros have typical-only timing views, so paths through them are estimates, and their power
  is Liberty's plus ``power.macro_mw``, so power and IR drop are estimates too.
- The DRC deck ran on 88 of the die's 440 windows, and 81,066 markers in 15 rules that stock
  blocks also break were not judged.
- Activity comes from a simulation without cell delays, so glitch power is left out.
- Crossings inside the register-file macro that takes two clocks are not seen.
- lock was N/A, because the locked originals were not beside the clone for the check to compare
  with; the project's copies of them are unchanged in this commit.

Own checks
----------

``make own-checks`` ran after the sign-off in the same target, on the same build:

================  =======  ==========================================================
Check             Result   Figures
================  =======  ==========================================================
own-scan          PASS     27,177 scan flops on 8 chains, 96 of 96 bits on each
own-reset-x       PASS     6,894 samples of the control outputs, none unknown
own-clock-tree    PASS     routed, SS: insertion 343.8 ps (limit 350), skew 39.3 ps
own-offsets       PASS     8 entries, worst error 4.9 ps (limit 10)
own-hold-buffers  PASS     4,474 hold buffers, 1.72% of cell area; SLVT 4.67%
own-outline       FAIL     starting utilisation 61.11% against 53% +- 1%
own-clock-slew    NOT RUN  neither SDC limits clock-pin slew
================  =======  ==========================================================

The outline check fails as it did on the eighth route: the revised netlist fills the outline
that was frozen with the RTL at 53% to 61.1%. It stays a listed miss. The clock-slew check has no
limit to compare with and reports itself as not checked.

What was not run
----------------

The release run (``signoff run ... --release``) of this checkout was started after the target
ended and stopped at once, since it could not finish within the working session; it is not
recorded. It was run later in the same checkout, on the same build, and is recorded in
``runs/release.rst``.
