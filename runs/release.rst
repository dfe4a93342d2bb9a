=========================================
Release 1.0: the release run of 40f5f1e
=========================================

Release 1.0 is commit ``40f5f1e``. It is **not signed off**: the release run ended SIGNOFF FAIL on
the two rate goals, which a release may not leave open. This record gives both runs that the
release takes, in one clean checkout of that commit, and what each found.

The checkout
------------

Commit ``40f5f1e`` was cloned into an empty folder outside the repository, and both runs ran in it
with an empty HOME, eight threads for the flow and four sign-off jobs. The checkout was not touched between the runs, except that the first run's
``--record`` rewrote its ``runs/signoff.csv``; that file is the one committed later in ``22c5edd``
(compared with ``diff``: equal).

1. ``make signoff SIGNOFF_FLAGS=--record``, alone on the machine: the flow from synthesis to GDS,
   the whole sign-off run and the project's own checks. Its record is ``runs/signoff_closing.rst``.
2. ``signoff run signoff/gather_engine.toml -j 4 --release --out build/signoff/release``, on the
   build of step 1. For this run the locked originals were placed beside the checkout, so the lock
   was compared, which step 1 could not do. Simulation builds of the experiment in
   ``runs/short_list_rate.rst`` shared the machine for about 70 of its 169 minutes; they change no
   input of the run, only its time.

Step 1: the whole run
---------------------

``SIGNOFF OPEN gather_engine (not signed off): 26 passed; open: goals; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record``, 9,620 s with the flow (614 s) and the own
checks. The open goals were the two pending rates. Lock was not applicable because no locked
originals lay beside the checkout, and record because ``--record`` wrote the figures rather than
comparing them. Of the own checks, ``own-outline`` failed (starting utilisation 0.6111 against
0.53), so the target exited with an error; scan, four-state reset, clock tree, offsets and hold
buffers passed, and the clock-slew check did not run, because neither SDC limits clock-pin slew.

Step 2: the release run
-----------------------

Verdict, the last line of the run (exit 1, 10,132 s):

.. code-block:: text

   SIGNOFF FAIL gather_engine (not signed off): 28 passed; failed: goals; not applicable: frozen,
   antenna, rebuilt, levels, faults

=============  =======  ======  =======  ===================================================
Check          Verdict  Items   Seconds  Note
=============  =======  ======  =======  ===================================================
lock           PASS     2/2     0        compared with the locked originals
design         PASS     14/14   2
size           PASS     2/2     72       125,392 cells at synthesis
structure      PASS     7/7     84
equiv          PASS     6/6     368      compared with scan_en = 0
grid           PASS     7/7     423
lvs            PASS     7/7     489      the kit has no LVS deck; metal and vias traced
placement      PASS     4/4     595
crossings      PASS     7/7     740
coverage       PASS     3/3     1,850
rtl            PASS     6/6     1,877    compared with scan_en = 0
bench          PASS     18/18   2,246    12 runs
gatesim        PASS     24/24   3,081    12 runs on each netlist
power          PASS     6/6     3,460    135.4 mW
drc            PASS     3/3     3,793    88 of 440 windows
electrical     PASS     13/13   4,414
parasitics     PASS     3/3     4,421
slack          PASS     42/42   4,431    setup +31.1 ps, hold +5.1 ps
corners        PASS     11/11   4,431
mutants        PASS     2/2     4,526    26 of 30 over all modules, 17 of 20 in control
exceptions     PASS     3/3     9,257
clocks         PASS     16/16   9,258
constrained    PASS     19/19   9,259
sdc            PASS     23/23   9,259
ir             PASS     2/2     9,619    VDD 1.89%, VSS 1.73%
routing        PASS     6/6     10,030
macros         PASS     23/23   10,034
goals          FAIL     5/7     0        the short-list and degree-2 rates
record         PASS     31/31   0        every figure within its tolerance of the record
frozen         N/A                       the configuration freezes nothing
antenna        N/A                       the kit has no antenna rules
rebuilt        N/A                       no committed view is compared
levels         N/A                       one level, no hardened block inside
faults         N/A                       no fault is listed
=============  =======  ======  =======  ===================================================

The seconds are the time from the start of the run at which each check reported; checks ran four
at a time. The goals that failed, as the run printed them (the reasons, cut here, are the pending
rows of the release commit):

.. code-block:: text

   FAIL  goals        5 of 7 items passed, 0 s
           fail bench_short_elements_per_cycle: 1.331 (at least 2) [open: 1.331 elements per ...]
           fail bench_degree2_elements_per_cycle: 0.961 (at least 1.78) [open: 0.961 elements ...]

The two runs judged the same build: all 35 inputs that the report lists (the RTL, the SDC of both
modes, ``design.json``, the synthesised netlist, final DEF and GDS among them) have equal checksums in
both reports, and of the 138 figures only ``rtl_simulation_s`` differs (7.065 s and 9.672 s). The
verdicts differ in three checks: lock and record pass here and were not applicable in step 1, and
goals fails here where step 1 left it open, because the release bars allow no pending item.

What the release misses
-----------------------

- Short-list rate: 1.331 elements per cycle against the goal of 2.0. Cause: the response
  extraction's pair and head stages work one after the other behind one in-order beat queue (a
  cap of 1.41); with a queue for each stage, built as an experiment and not adopted, the rate is
  1.524, and the level-2 generator and exposed column latency limit it next
  (``runs/short_list_rate.rst``).
- Degree-2 rate: 0.961 against the specification's floor of 1.78; same cause (a cap of 1.07), and
  1.018 with the experiment.
- Starting utilisation: 61.1% in the frozen outline against 53% (``make own-outline`` fails); the
  revised netlist has 125,392 cells at synthesis against a plan of about 100,000.
- The own clock-slew check does not run, because neither SDC limits clock-pin slew. The sign-off's
  clocks check bounds it (30.1 ps at TT on 27,191 clock pins, against 60 ps, in both modes).

Figures that the release run made equal those of step 1, and the README's targets table gives
them: setup +31.1 ps (func, SS), hold +10.5 ps (func, FF) and +5.1 ps (shift, FF), IR drop 1.89%
(VDD) and 1.73% (VSS), 135.4 mW of which 90.2 mW in the macros, die 41,817.5 um2, 125,392 cells at
synthesis and 140,383 placed.

The hand-off records were made on this layout: the release checkout's ``build/flow/final.odb`` has
sha256 ``a0375ae231ec...``, the database of ``runs/hold_buffers.rst`` (hold buffers 1.72% at FF)
and of the second read-back in ``runs/views_check.rst``.
