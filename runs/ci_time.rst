==============================
CI with its steps side by side
==============================

CI ran its steps one after another: the flow through placement, one sign-off run of the function
checks with the placement check and the goals on the placed DEF, the bench's own build with its
fill and loop runs, the equivalence proof of the placed netlist, the floorplan and scan check and
the early sign-off. The function checks were judged on the placed DEF only because the die-area
goal was measured on its outline. The revision 1.1 limits have no die-area goal (the outline is
derived again at RTL freeze), so the function checks need only the sources.

Before
------

We timed each step of the old ``make ci`` alone on commit 257c794, with ``THREADS=4`` and
``-j 4``, under ``/usr/bin/time -v``. The machine was shared with seven other jobs (load 11 to
14 on 15 cores), so these times are inflated. The bench's own build was not run again in the old
form, and its figure comes from the CI log of commit b037beb, whose RTL, bench and flow are those
of this commit. That log, with the file times of its build folder, also gives the steps at ``THREADS=8``.

==========================================  ============  ===========  ===================
Step                                        Wall (s)      CPU (s)      Wall, b037beb (s)
==========================================  ============  ===========  ===================
Flow through placement                      102           293          66
Function checks, placement check, goals     1,533         4,983        863
Bench's own build, fill and loop runs       (1,221)       --           1,221
Equivalence proof                           56            139          40
Floorplan and scan check                    4             5            4
Early sign-off                              1,088         2,127        676
Total, one after another                    4,004         --           2,870
==========================================  ============  ===========  ===================

In the function run, the mutants check ended at 1,532 s (862 s at ``THREADS=8``). The CI of
commit 4bb50f8 took 2,967 s.

The bench's own build
---------------------

The bench's own build took 1,219 s of compilation in the b037beb log, and 1,173 to 1,297 s in
three other builds of the bench left on this machine. Nearly all of it is one C++ file of 26 MB,
the bench's main initial block, which Verilator makes into one coroutine that it cannot split,
compiled at -O1. The sign-off bench build compiles the same block without optimisation and took
about 2 minutes. The bench's own build now moves every generated file above 8 MB into the group
built without optimisation, and keeps the design's code at -O1 (commit b661d6f). The build with
the fill and loop runs then took 188 s wall and 235 s CPU alone on the shared machine (4 jobs),
and both runs passed.

After
-----

``make ci`` now starts seven steps, each under ``/usr/bin/time -v`` with its log, timing and result
in ``build/ci``, and prints a table of them at the end (``build/ci/times.txt``). Every step runs
even when another fails, except those after a failed placement, which are listed as not run. A
failed step fails CI and prints the last 40 lines of its log. Thread counts are pinned so that the
steps that can overlap add up to 15.

=============================================  ===============  =================  ================
Step                                           Starts           Threads, run 1     Threads, now
=============================================  ===============  =================  ================
Function checks (lock, design, bench,          at once          -j 7               -j 7
coverage, mutants, goals)
Bench's own build, fill and loop runs          at once          2                  1
Flow through placement                         at once          6                  7
Placement check on the placed DEF              after placement  -j 1               -j 1
Equivalence proof of the placed netlist        after placement  1                  1
Floorplan and scan check                       after placement  1                  1
Early sign-off on the placed DEF               after placement  -j 3               -j 4
=============================================  ===============  =================  ================

Run 1
~~~~~

We ran ``taskset -c 11-14 /usr/bin/time -v make ci`` in the work tree at commit 20d1f38, after
removing the flow's and the bench build's folders. The 15 threads were held to 4 processors of the
shared machine. Every step passed, and the function run ended ``SIGNOFF PARTIAL`` with the goals
open on the two pending rates alone, as before. From ``build/ci/times.txt``:

.. code-block:: text

   step         start_s  wall_s   cpu_s  rss_gb  result
   function           0    1791    4822     8.0  passed
   probes             0     322     218     3.0  passed
   place              0     210     245     1.5  passed
   placement        210      54      27     0.6  passed
   equivalence      210     241     130     1.9  passed
   floorplan        210       6       3     0.5  passed
   early            210    2090    1976     1.7  passed
   ci wall 2301 s

The rss column is the largest single process of a step. The summed memory of all CI processes,
sampled every 5 seconds, peaked at 22.1 GB, when two proofs of the mutants check (7.5 GB each)
overlapped the early sign-off's timing sessions. The whole run took 2,301 s of wall time and
7,420 s of CPU time, against 4,004 s for the same steps one after another on the same machine.

The early sign-off was the longest step. At ``-j 3`` it ran its two audits (func and shift, at SS)
one after the other, 12 and 14 minutes. In three early runs left on this machine with 4 or more
jobs (judged by how many timing sessions started together) the audits ran side by side, and in one
with 2 jobs one after the other. Commit 510968c therefore gives it 4 jobs, takes one from the bench
build and gives the flow 7.

Run 2
~~~~~

The same command at commit 510968c, with the load on the machine higher (15 to 17 on 15 cores).
Every step passed, with the same verdicts, and the placement read the same slack.

.. code-block:: text

   step         start_s  wall_s   cpu_s  rss_gb  result
   function           1    2045    5092     8.0  passed
   probes             1     546     282     3.0  passed
   place              1     256     310     1.5  passed
   placement        257      62      31     0.6  passed
   equivalence      257     311     161     1.9  passed
   floorplan        257       9       4     0.5  passed
   early            257    1863    2127     1.7  passed
   ci wall 2120 s

The early sign-off now ran its two audits side by side, and the function checks became the longest
step. The whole run took 2,120 s of wall time and 8,009 s of CPU time, and the summed memory
peaked at 21.4 GB.

On a quiet machine we expect the function checks to set the time. At ``THREADS=8`` they took
863 s, and the flow with the early sign-off 742 s, so CI should take about 15 to 16 minutes at
``-j 7``. This is an estimate from the b037beb log, not a measurement.

Failure handling
----------------

The step commands are make variables (``CI_COMMAND_<step>``), so we ran ``make ci`` with stand-in
commands to see failures handled. With the equivalence step replaced by one that exits 2, CI
printed ``ci: equivalence FAILED (exit 2)`` with the end of its log, ran every other step, and
exited 2. With the placement step failing, the four steps after it were listed as ``not run`` and
CI failed. A real tool failing inside a step was not tried.

What was shared and what is unchecked
-------------------------------------

- Every time above was taken on a machine shared with seven other jobs. The new structure's
  figures are for 15 threads held to 4 processors, and say that it works end to end, not how fast
  it is. The quiet timing is still to be made, as ``/usr/bin/time -v bash .ci/run`` in a fresh
  clone, whose ``build/ci/times.txt`` then gives the steps.
- The old form of the bench's own build was not timed on this commit.
- The new build recipe was run only for the fill and loop runs. The sign-off faults check, which
  runs the merge run in the bench's own build, and ``make bench-account`` were not run with it.
- The early sign-off is the longest step after placement, because one audit of the shift mode at
  SS runs alone for about 9 minutes of the 11 at ``THREADS=8``. More jobs for it do not shorten
  that audit.

On a quiet machine, revision 1.1
--------------------------------

We ran ``/usr/bin/time -v bash .ci/run`` in fresh clones of the revision 1.1 branch, with an empty
environment apart from ``PATH``, on a machine with no other job. The first clone, of commit
``cbe5c32``, failed two steps: the mutant bar (25 of 30 over all modules, since listed in
``signoff/pending``) and the equivalence proof, which ended without an answer after 1,526 s. The
proof then got ``golden_x: dont_care`` (``tools/flow.mk``, with its reason), and the second clone,
of commit ``2f4ba32``, passed in 1,421 s of ``make ci`` and 23 min 40 s in all:

=============  =========  ========  =======  ===========  ==========
Step           Start (s)  Wall (s)  CPU (s)  Largest GB   Result
=============  =========  ========  =======  ===========  ==========
function       1          1,216     5,899    8.2          passed
probes         1          261       260      3.0          passed
place          1          94        372      1.8          passed
placement      95         33        34       0.6          passed
equivalence    95         247       265      3.6          passed
floorplan      95         4         4        0.5          passed
early          95         1,326     2,617    1.9          passed
=============  =========  ========  =======  ===========  ==========

The function step ended OPEN on the pending mutant row and passed for CI. The early sign-off sets
the time now, with the function checks 110 s behind it, so CI takes about 24 minutes against the
aim of 20 and the 49 of the release. Its shift-mode audit, which runs alone, and the mutants check
are the two long steps; neither was shortened here.
