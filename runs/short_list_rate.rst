============================================
Short lists: attempts at the 2.0 rate
============================================

The specification's goal is two elements per core cycle on ``+test=sparse``. Its first run (every
third vertex, aligned lists of eight) met it from the start. Its second run (consecutive vertices of
degree 3 with adjacent lists) measured 1.216 on the frozen RTL, and the run was lengthened from
1,400 to 4,096 vertices so that level 1 can fill its 256 slots (review MR-3). Three attempts, each
at a cause that the one before showed, are recorded here, and a fourth, built as an experiment and
not adopted, at the end. The figures are the bench's own, from the
RTL in Verilator; the last column is the bench run of the integrated RTL (``signoff run ... --only
bench``), the others come from runs of each change alone (``signoff run ... --only bench`` or ``make bench-verilator``). The table access
counts and pool figures came from probes that were not committed.

Attempt 1: merge with lines in flight
-------------------------------------

Cause: row-pointer requests were issued before the next vertex could continue them, and a request
for a line already in flight was fetched again. The row-pointer lines were fetched 2.18 times each.

Change: the in-flight line table and the 16-entry waiter pool (a request that meets an open line
attaches to it), the pair stage in parallel with the beat queue head, and the straddled half read
ahead.

Result: fetches fell (row-pointer lines in the sparse test from 1,593 to 1,226; useful indices per
line in the first run from 3.64 to 4.13), but the short-list rate only rose from 1.216 to 1.226. The
pool was full in 73% of the cycles, because each vertex's request took an entry of its own.

Attempt 2: widened waiters, pair buffer, generator hand-off
-----------------------------------------------------------

Cause: one waiter per vertex filled the pool, and the level-2 table took a write and a read for each
vertex.

Change: a request that continues the last waiter of its level widens it; an eight-entry pair buffer
ahead of the level-2 table; a list enters the generator in the cycle its predecessor ends.

Result: pool-full cycles fell to 26% and fetches to about 4.5 useful indices per line, but the rate
stayed at 1.242 (1,400 vertices) and 1.219 (4,096 vertices). Level 1 ran about 200 slots ahead of
the generator, so pairs arrived past the pair buffer and the table still took 1.7 to 1.9 accesses a
vertex against a port that gives one a cycle.

Attempt 3: level 1 held to the generator
----------------------------------------

Cause: the level-1 lead (review MR-3).

Change: level 1 takes no vertex while eight completed pairs wait and the generator's next pair is
among them.

Result: the lead fell from about 195 to 85 slots, table accesses to 0.8 a vertex, and the rate rose
to 1.331 on 4,096 vertices.

==================================  =========  =========  =========  =========
Figure                              frozen     attempt 1  attempt 2  attempt 3
==================================  =========  =========  =========  =========
short list, 1,400 vertices          1.216      1.226      1.242      --
short list, 4,096 vertices          1.202      --         1.219      1.331
sparse, aligned lists of eight      2.000      2.000      2.000      2.000
workload                            2.000      2.000      2.000      2.000
degree 2, 4,096 vertices            0.813      --         0.834      0.924
==================================  =========  =========  =========  =========

What still limits it
--------------------

The response extraction limits both runs. Its pair stage and head stage take beats from one
two-entry queue in arrival order, so a row-pointer beat that waits for the busy pair stage holds
every column and frontier beat behind it, and the read side stops once the queue is full. The two
stages therefore work one after the other for most of the window, and their work per vertex adds
up instead of overlapping.

We measured this with a probe that follows every ROB position and every level-1 slot through the
engine and, in each cycle of the bench's own window, finds where the element the ROB reader needs
next is held. It is built and run with ``make bench-account`` (the bench with
``tb/probes/rate_account.sv`` and ``+test=sparse,degree2 +period_ns=1.0``) on the RTL of commit
999dd70, which this record leaves unchanged. The probe's window is the bench's (5,542 cycles and
7,374 elements, 5,116 cycles and 4,916 elements), and its cause is taken three cycles ahead at the
reader, which matched the elements taken at ``nbr_*`` in every cycle. Every figure below comes from
that run.

Short lists (degree 3), 1,866 of 5,542 cycles short of two elements, 3,710 elements missing:

==========================================================  ======  =====
Where the next element is held                              Cycles  Share
==========================================================  ======  =====
column line in flight, not yet in the response FIFO         438     7.9%
line in the response FIFO, extraction reading earlier       520     9.4%
beats
line in the response FIFO, reads stopped behind a           284     5.1%
row-pointer beat waiting for the pair stage
line in the response FIFO, reads stopped behind the head    3       0.1%
stage
beat read, in the read stage or the beat queue              357     6.4%
beat read, held behind a row-pointer beat                   108     1.9%
beat read, head stage serving earlier records               2       0.0%
word in its ROB bank's write queue                          154     2.8%
total                                                       1,866   33.7%
==========================================================  ======  =====

Degree 2, 2,658 of 5,116 cycles short of two elements, 5,316 elements missing:

==========================================================  ======  =====
Where the next element is held                              Cycles  Share
==========================================================  ======  =====
column line in flight, not yet in the response FIFO         573     11.2%
line in the response FIFO, extraction reading earlier       637     12.5%
beats
line in the response FIFO, reads stopped behind a           460     9.0%
row-pointer beat waiting for the pair stage
line in the response FIFO, reads stopped behind the head    5       0.1%
stage
beat read, in the read stage or the beat queue              558     10.9%
beat read, held behind a row-pointer beat                   107     2.1%
beat read, head stage serving earlier records               14      0.3%
word in its ROB bank's write queue                          304     5.9%
total                                                       2,658   52.0%
==========================================================  ======  =====

In no cycle of either run was the next element held by the frontier, level 1, the level-1 hold,
the pair buffer or the level-2 table, the generator, the level-2 window, issue, the tags, the
waiter pool or the output. The ROB was always allocated ahead of the reader and the element's
column request always issued. A short cycle almost always delivers nothing, because the element
the reader waits for is the first of a line that has not been written yet.

Every stall is thus in extraction or in memory, and the extraction unit is the one that is short
of time. It works in 91% (degree 3) and 85% (degree 2) of the cycles, 13.5 and 12.6 lines wait in
the response FIFO on average, and the response port was held in 670 and 557 mem_clk cycles because
the FIFO was nearly full (the bench's stalled response beats). The probe splits the cycles of
extraction as follows:

=================================================  ==============  ==============
Extraction in the cycle                            Degree 3        Degree 2
=================================================  ==============  ==============
both stages working                                780 (14.1%)     690 (13.5%)
pair stage working, a row-pointer beat waiting     1,843 (33.3%)   1,828 (35.7%)
at the queue front, head stage idle
pair stage working alone otherwise                 377 (6.8%)      366 (7.2%)
head stage working alone                           2,040 (36.8%)   1,438 (28.1%)
idle, lines in the response FIFO                   380 (6.9%)      427 (8.3%)
idle, response FIFO empty                          122 (2.2%)      367 (7.2%)
=================================================  ==============  ==============

The rate follows from these figures. A vertex costs the pair stage 1.22 cycles (degree 3) and 1.19
cycles (degree 2), and the head stage 1.15 and 0.88 cycles. The two overlap for 0.32 and 0.29
cycles, and extraction idles for 0.20 and 0.33 cycles, which gives 2.25 and 2.12 cycles a vertex,
exactly the 0.444 and 0.472 vertices a cycle of the window.

The memory latency shows in the first row of the account because every vertex passes extraction
twice. The mean path of an element read in the window, in core cycles:

============================================  ========  ========
Stage                                         Degree 3  Degree 2
============================================  ========  ========
vertex taken to row-pointer issue             14.8      12.8
row-pointer issue to line in the FIFO         80.3      80.1
row line in the FIFO to pair sent             45.7      45.3
pair sent to allocation                       47.5      40.2
allocation to column issue                    10.4      7.8
column issue to line in the FIFO              81.0      79.8
column line in the FIFO to beat read          37.4      35.5
beat read to ROB write                        3.2       3.2
ROB write to read-out                         17.4      10.0
============================================  ========  ========

The two FIFO waits add 83 and 81 cycles to each vertex, and pairs that leave extraction out of
slot order wait a further 40 to 48 cycles for the generator. A column line that is still in flight
when the reader needs it was issued late on this longer path, because its pair had waited in the
FIFO first. Level 1 held 86.7 and 85.5 slots on average, about the rate times the 188 and 178
cycles from a vertex's entry to its allocation. We did not establish how much of the in-flight
share would remain without the FIFO waits.

Two things were not measured. The in-flight rows were not split between the request FIFO, the
memory and the crossings, and a stage counts as working in every cycle that it holds a beat, also
when it waits for the pair output.

The sign-off bench now runs the degree-2 workload after the two sparse runs in one simulation,
where it measures 0.961; the short-list figure is the same there (1.331).

The goal stays in ``signoff/pending`` with the best figure (1.331) after these three attempts, and
the short-list and degree-2 parts of the bench fail and are listed there.

Cap
~~~

From the structure, eight consecutive vertices of degree 3 need at least nine pair-stage cycles
(seven pairs and two halves) and eight head-stage cycles (one record for each of two frontier
beats and six column beats). With the stages working one after the other that is 17 cycles, or
0.47 vertices and 1.41 elements per cycle. The measured 1.331 is 94% of it. For degree 2 the head
stage needs six cycles (two frontier and four column beats), which gives 15 cycles, 0.53 vertices
and 1.07 elements per cycle, and the measured 0.961 is 90% of it. The measured stage work lies
above these minimums because each row-pointer line was fetched 1.6 times (501 row-pointer fetches
for 2,461 vertices) and some records cost a cycle in a beat where they have no pair.

Some lines of the run:

.. code-block:: text

   ACCOUNT command of 12288 elements: window of 5542 cycles, 7374 elements, 1.331 per cycle
   ACCOUNT 1866 cycles short of two elements, 3710 elements missing, 0 cycles misaligned
   ACCOUNT   extraction, pair stage holds queue     1843    0.333 a cycle    0.75 a vertex
   ACCOUNT command of 8192 elements: window of 5116 cycles, 4916 elements, 0.961 per cycle
   ACCOUNT   extraction, pair stage holds queue     1828    0.357 a cycle    0.76 a vertex

A fourth attempt
~~~~~~~~~~~~~~~~

We propose to keep arrival order within each stage only. A column or frontier beat would then
pass a row-pointer beat that waits for the pair stage, with a queue entry for each stage, and the
read side would stop only when the stage of the beat being read is full. The pair stage keeps its
own order, so word 3 of beat 0 still reaches the pair of words 3 and 4. Extraction would then be
bounded by its busier stage, the pair stage. From the structure that is 0.89 vertices a cycle,
2.67 elements for degree 3 and the vertex path's 1.78 for degree 2, and from the measured pair
work 2.46 and 1.68. The short-list run would then be limited by the level-2 generator (0.80
vertices, 2.4 elements) or by the output itself, and we would expect it near 2.0 if the exposed
latency falls with the FIFO waits. We would expect the degree-2 run near 1.68. Neither figure is
measured, and the RTL was not changed here.

The fourth attempt, built as an experiment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proposal above was built on commit ``4bb50f8`` and measured with ``make bench-account``; it
was not adopted, so the RTL of the release and of this commit is unchanged. The change is kept as
``runs/short_list_rate_attempt4.patch`` (written by ``git diff`` on the experiment, with the probe
brought to the new signal names). Apply it with ``git apply`` and run ``make bench-account`` to
repeat the figures below.

Change: the response extraction keeps a two-entry beat queue for each stage, one for row-pointer
beats (pair stage) and one for frontier and column beats (head stage). Each stage takes the oldest
beat of its own queue or the beat in the read stage, and a read goes out only when its stage's queue
will have room. The pair stage keeps its order, so the straddled pair still meets word 3 of beat 0.
It adds two queue entries of 294 bits each (588 flops).

Result, from one run of the account build (``+test=sparse,degree2``) on each RTL; the release RTL's
column comes from the same probe on commit ``4bb50f8``:

============================================  ===========  ===========
Figure                                        release RTL  attempt 4
============================================  ===========  ===========
short list, elements per cycle                1.331        1.524
degree 2, elements per cycle                  0.961        1.018
vertices a cycle, short list                  0.444        0.508
cycles short of two elements, short list      1,866        1,163
column line in flight, cycles, short list     438          736
level-1 hold, share of cycles, short list     50.4%        42.9%
level-1 lead, slots, short list               86.7         72.3
table reads a vertex, short list              0.49         0.36
pair sent to allocation, mean cycles          47.5         40.0
============================================  ===========  ===========

On the changed RTL, ``make bench-verilator`` passed 15 of its 16 runs; the run with ``+floors`` failed
on the two rates, as it does on the release RTL. Sign-off's bench, mutants and layout were not run on
it.

Separating the stages removed the serialisation: a row-pointer beat that waits for the pair stage
now waits beside the head stage (1,574 cycles of the short-list window) instead of in front of it.
The rate rose by 15% and 6%, far short of 2.0 and 1.78. The element that the reader waits for is
now most often a column line still in flight (736 of 1,163 short cycles). Level 1 is still held in
43% of the cycles (50% on the release RTL): eight or more pairs wait and the generator's next pair is
among them, so the level-2 generator does not keep up for long stretches. Two one-line variants of the hold
bound (``PAIR_BOUND`` in the address generator, 8 in the RTL) were run on top of the change to see
whether the hold now starves the lead:

=========================  ==========  ========  ===================  ==================
Bound                      Short list  Degree 2  Level-1 lead, slots  Pair to allocation
=========================  ==========  ========  ===================  ==================
8 (RTL)                    1.524       1.018     72                   40.0
16                         1.511       0.990     79                   51.6
none (256)                 1.203       0.836     256                  555
=========================  ==========  ========  ===================  ==================

A longer lead only made the pairs wait longer for the generator, as in attempt 2, so the hold is not
what limits the rate now. The level-2 generator is the next place to measure: a pair read
from the level-2 table waits for a cycle without a table write, and no buffered pair goes in the
cycle after a read. That account was not made.
Both goals stay pending with the release RTL's figures.

What follows is reasoned from the RTL and was not measured. Two elements a cycle on degree-3
lists need 0.67 vertices a cycle. The generator sends one chunk a cycle and a degree-3 list at a
random word takes 1.25 chunks, so it gives at most 0.80 vertices a cycle; the pair stage gives at
most 0.89. Both would run at 75 to 85% of their capacity, and the pairs of one row-pointer line
(about eight vertices) arrive together, so the pairs queue in bursts in front of the generator
whatever the hold does. A fifth attempt would widen one of these stages (two chunks a cycle in the
generator, or two pairs a cycle from the pair stage) rather than change the hold, at a cost in
cells that the outline, already at 61% starting utilisation, would have to take.

Attempt 5: the vertex path of revision 1.1
------------------------------------------

Cause: the account of the release RTL left both goals to the vertex path. Extraction's two stages
worked one after the other, the level-1 path sent nine requests for eight vertices on a window port
of one a cycle, the generator sent one line request a cycle (0.80 vertices on degree 3), and the
pairs of one row-pointer line arrived together and went to the level-2 table when they ran ahead of
the generator.

Change, in the address generator, the ROB and the top (with extraction's per-stage queues and
two-lane pair output merged from its own branch):

* Level 1 keeps its PAIRS request back while the vertex behind it continues it (next slot, pair
  starting at the request's last word, same line, not straddled) and widens it by one word. A
  straddled vertex still sends a HEAD and a TAIL request.
* Arriving pairs, on either lane, get their column word and degree formed at once. A pair for one of
  the 44 slots from the generator's next slot waits in a flop buffer at slot mod 44, in two banks
  by parity, in the formed form (column word, 12-bit degree, error flags). A pair further ahead,
  or whose ends differ above the 12 degree bits, takes the level-2 table, and a second such pair in
  one cycle waits in a hold register while the lanes are closed. Pairs in order load straight from
  their lane.
* The generator loads up to two lists a cycle into its current and next list registers. A line
  request covers the current list's words in its line and, when the next list belongs to the same
  command, is not empty and starts at the following word of the same line, the next list's words up
  to the line end.
* The ROB takes an eov bit for each position of an allocation.
* The register block counts at most three merges a cycle, so the joins of both generators wait in a
  count at the top and go out in cycles with a merge input free. The merges register is exact once
  the engine is idle, which is when the bench reads it.

The buffer holds 44 entries because a row-pointer line that returns 40 cycles late leaves about 36
pairs behind it at 0.89 vertices a cycle, plus its own eight. Forming the degree from the low 12 bits
keeps the 65-bit difference off the load decision, and the address generator alone then meets the
909 ps clock at synthesis's estimate (23,750 cells with both lanes).

Result, from ``make bench-account`` on commit ``c79598c`` (the release column as measured above):

============================================  ===========  ===========
Figure                                        release RTL  attempt 5
============================================  ===========  ===========
short list, elements per cycle                1.331        2.000
degree 2, elements per cycle                  0.961        1.703
vertices a cycle, short list                  0.444        0.707
vertices a cycle, degree 2                    0.472        0.868
level-1 requests a vertex, short list         --           0.38
level-1 table accesses a vertex, short list   --           0.24
level-1 table accesses a vertex, degree 2     --           0.25
level-2 table accesses a vertex, both runs    --           0.00
pairs on lane 1 a vertex, degree 2            --           0.37
level-1 lead, slots, short list               86.7         124.5
pair sent to allocation, mean cycles          47.5         18.7
============================================  ===========  ===========

The level-1 table counts are reads and writes of each of the two halves (start and end), added,
and the level-2 table took 10 and 12 accesses a macro in the two windows. On the single-lane
extraction, before the merge, the same changes gave 1.594 and 1.189 (commit ``93f254e``).

``make bench-verilator`` on the merged RTL passed 15 of its 16 runs. The run with ``+floors`` fails
on degree 2 alone; its other figures are sparse 2.000, short lists 2.000, the workload 2.000 at
3.858 useful indices a line, the loop 5 cycles aligned and straddled, and fill reached 16 of 16
entries in both windows. The bench binaries were compiled with the C++ optimiser off, which changes
nothing that is simulated; each make target then ran them as it is written.

The degree-2 window holds 429 short cycles, and every one of them is in extraction or memory. The
read side takes a beat in 96.5% of the cycles, and a vertex costs it 1.11 beats, where one fetch of
each line would cost 1.00 (0.25 frontier, 0.25 row pointer, 0.50 column). The difference is
row-pointer lines fetched twice: 233 of the 549 row-pointer fetches in the window found their line
still open and fetched it again, because the waiter pool was full (in 44% of the cycles). Each
row-pointer line gets three requests (the TAIL of the vertex straddling into it, the joined PAIRS
and the HEAD of the vertex straddling out of it), which cannot merge in the window because their
kinds differ, so two of them need a pool entry each for about 85 cycles. At 0.87 vertices a cycle
that alone is about 0.22 attaches a cycle, more than the 16 entries hold. These counts come from
the probe's new lines for fetches of a line already open, on the same RTL.

Attempt 6: one column request a line, not adopted
-------------------------------------------------

Cause: the waiter pool is full in 44% of the degree-2 window, and row-pointer lines are fetched
again for it. Of the pool's attaches there, 101 were column requests that arrived after their line
had left the window.

Change: the allocation register keeps its request back while the list in the current register
starts at the following word of the same line, and then widens it with that list's chunk (as level 1
does with its PAIRS request), so one request can carry every list of a line. The request is offered
as soon as no such list is ready, so the loop is unchanged.

Result, from ``make bench-account`` on the change (kept as ``runs/short_list_rate_attempt6.patch``,
written by ``git diff`` against commit ``a24dc1f``, probe included):

============================================  ===========  ===========
Figure, degree 2                              attempt 5    attempt 6
============================================  ===========  ===========
elements per cycle                            1.703        1.702
level-2 requests a vertex                     0.66         0.31
level-2 attaches with a waiter of their own   101          18
row-pointer lines fetched again, line open    233          266
pool full, share of cycles                    44%          56%
lines waiting in the response FIFO            6.6          21.1
============================================  ===========  ===========

The short-list run stayed at 2.000 and ``make bench-verilator`` passed 15 of 16 as before, with the
loop at five cycles. The pool freed by the column requests went to longer holds: lines now wait
longer in the response FIFO, so each row-pointer waiter holds its entry longer, and the row-pointer
lines fetched again rose. The level-1 waiters alone need more than the pool holds (two a row-pointer
line for about 85 cycles each), so no change on the column side can free it. The RTL keeps attempt
5's generator.

Attempt 7: no requests for straddled pairs between followers
------------------------------------------------------------

Cause: as attempt 6 showed, each row-pointer line needs two waiters (the TAIL of the vertex that
straddles into it and the HEAD of the one that straddles out), and at 0.87 vertices a cycle they
overfill the pool, so 233 of 549 row-pointer lines in the degree-2 window were fetched twice.

Change, a refinement of the decided design, which still sends a HEAD and a TAIL for every straddled
vertex:

* A straddled vertex whose predecessor has the ID before it (same command) sends no request if the
  vertex after it, with the next ID, is taken in the cycle it leaves level 1. Its pair is then made
  of words that the pairs on either side already bring, because the pair of the vertex before ends
  in word 7 and the pair of the vertex after starts in word 0 of the next line. Its two requests
  count in merges. A straddled vertex without such neighbours (the loop's single vertex among them)
  still sends a HEAD and a TAIL.
* When the pair of the slot before arrives on a lane, its end is written into the level-2 start
  macro at the formed slot, and the start of the pair after into the end macro. An end that finds
  its macro busy waits in a two-entry queue of that macro. The generator reads the formed pair like
  one from the table, once its slot is the next to load.
* Table reads go ahead of writes, and the generator reads the table for its next two slots one a
  cycle into two result registers in slot order. Pairs that find the table busy wait in a two-entry
  hold register, and the lanes close while anything waits.

The first build read one slot at a time and let writes go first. Its short-list run fell to 0.800:
pairs passed the buffer's reach, went to the table, and the reads starved behind their writes.
Reads first fixed the account runs. The extra bench's late-line runs (run here from a copy of that
bench against this RTL, not from this branch) then showed the degree-3 run recovering to only 1.000
after the late line, because the table gave one slot in three cycles; the pipelined reads fixed it.
The same copy also hung once, when the late line was fetched four times while the pool was full:
its delay model keeps held lines in a ring of four whose read and write indices are equal when it is
full, so it loses the fourth. That is a weakness of the bench, not of the RTL, and is reported.

Result, from ``make bench-account`` on commit ``8032fcf``:

============================================  ===========  ===========
Figure                                        attempt 5    attempt 7
============================================  ===========  ===========
short list, elements per cycle                2.000        2.000
degree 2, elements per cycle                  1.703        2.000
vertices a cycle, degree 2                    0.868        1.001
beats read a vertex, degree 2                 1.11         1.00
level-1 requests a vertex, degree 2           0.38         0.13
row-pointer lines fetched again, degree 2     233          0
pool full, share of cycles, degree 2          44%          0%
level-1 table accesses a vertex, degree 2     0.25         0.00
level-2 table accesses a vertex, degree 2     0.00         0.25
level-1 table accesses a vertex, short list   0.24         0.02
level-2 table accesses a vertex, short list   0.00         0.29
============================================  ===========  ===========

Each table count is a macro's accesses (the start and end macros take the same number). In the
degree-2 window 308 straddled pairs were formed (one a row-pointer line) and no HEAD or TAIL was
sent; the window has no cycle short of two elements, and the read side takes a beat every cycle.
``make bench-verilator`` passed 16 of 16: sparse 2.000, short lists 2.000, degree 2 2.000 (4.003
useful indices a line), the workload 2.000 at 3.862, the loop 5 cycles aligned and straddled, and
fill 16 of 16 in both windows. The extra bench's copy gave 2.000 before and 2.000 after the late
line on degree 3, and 2.000 and 1.982 on degree 2.

Synthesis of the address generator alone (the team's settings, the 909 ps clock, ports timed at
120 ps) meets the clock at its estimate. Not checked here: the bench in four states, sign-off's
bench, coverage and mutants, and the layout.

Synthesis of the final RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

A buffered pair's column word first took its command's base from a lookup by slot and then added
it, and synthesis named that path and relaxed the whole clock. The sum is now formed for each of the
four command bases beside the lookup, which picks one. ``make build/flow/synth.v THREADS=2`` on
commit ``a031d6e`` then gave 142,304 cells, 30,266 of them registers, and an area of 26,731.3, and
met the 909 ps clock at its own estimate with 1 ps to spare. The latest path runs within the
generator's current-list register, from ``u_addr_gen.c_list[4]`` to ``u_addr_gen.c_list[63]``, and
the log lines are kept with the revision's other synthesis excerpts under ``tools/``.

The next path runs from ``u_addr_gen.rd_seq`` to ``u_addr_gen.w0`` with 1.9 ps. The netlist has
17,000 cells more than the planned 125,000, most of them in the address generator (about 30,500
cells alone, against 14,800 in the release). On this RTL ``make bench-verilator`` passed 16 of 16,
``make bench-account`` gave 2.000 on both short-list runs, and the extra bench's copy gave 2.000 and
1.982 after the late line. Placement, routing and sign-off were not run.

Extraction: halves in level-1 records
-------------------------------------

With both pair lanes and the joined level-1 requests in place, the degree-2 run is held by the
waiter pool. Each row-pointer line of consecutive vertices carries three level-1 requests (the tail
of the vertex before the line, the joined pairs and the head of the vertex after it), two of them
wait in the pool, and once the pool is full the later requests fetch the line again. Extraction
then reads 0.97 beats a cycle, which is its whole read side.

Extraction therefore takes a level-1 record that carries the straddled halves at its ends. Kind
bit 1 makes word 0 the tail of slot index, with the record's pairs from slot index + 1, and kind
bit 0 makes word 7 the head of the slot after the last pair. The pair stage serves a tail together
with the record's first pair and a head together with its last pair, so the eight vertices of one
line take five pair-stage cycles. A record with a single half keeps its meaning.

We measured it with a test-only change to the address generator of ``a24dc1f``: a straddled vertex
joins the request of the vertex before it, and the vertices after it join its tail request, so that
consecutive vertices make one request a row-pointer line. Both columns below come from builds of
this extraction (``27440cf``) with the generator, ROB and top level of ``a24dc1f``, run through the
16 bench runs and the rate account (``+test=sparse,degree2``) in Verilator. The builds were
compiled at -O0 to save time, which gave the same figures as the project's build on ``3d27d88``.

=========================================  =====================  ==================
Figure                                     generator of a24dc1f   with the half join
=========================================  =====================  ==================
short list, elements per cycle             2.000                  2.000
degree 2, elements per cycle               1.703                  1.777
degree 2, lines fetched (2,050 needed)     2,488                  2,050
degree 2, cycles with the pool full        1,281                  0
degree 2, beats read a cycle               0.965                  0.889
bench runs passed                          15 of 16               16 of 16
loop cycles, aligned and straddled         5 and 5                5 and 5
=========================================  =====================  ==================

The bench reports 1.777 as at or above its floor of 1.78, so there is no margin. Of the 308
degree-2 cycles short of two elements, the next element waited in its ROB bank's write queue in 191
and in extraction's head stage or queue in 101. The generator change is not committed here,
and signoff's bench, mutants and layout were not run on it.

A first build of the record handling lost a pair. A half whose table read went out together with
the record's first pair sent that pair on lane 0, and when ``pair_ready`` was low in the next cycle
the joined pair overwrote it. The generator then waited for the lost slot and the engine stopped.
Only records with a half and pairs can meet this, so the bench on the revision's generator never
did. It showed once the read side was made to wait for a free queue entry (an experiment), on
``+test=random,shared +seed=1`` with the half join. The joined pair now takes lane 1 in that case.
With the fix both builds print the same figures as above, and ``+test=random,shared`` and
``+test=shared`` with seeds 3 to 12 pass with the half join, with and without the slower read side.

The generator took another route instead (``aa42d8f``): a straddled vertex whose neighbours follow
it sends no half request, and its pair is formed from the pairs on either side, which gives 2.000 on
degree 2. Extraction then meets only single halves, so its record handling for halves beside pairs
was taken out again, and with it the fault above. On the RTL of ``ad52b2d`` with this extraction the
16 bench runs pass (2.000, 2.000 and 2.000 for sparse, short lists and degree 2, the loop 5 and 5),
and the rate account prints the same lines as with the extraction of ``ba89d9a``.

Model of the formed pair
~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model (``model/pipeline.m``) now carries attempt 7's level 2 as the address generator
builds it: the captures of the neighbours' ends with their formed-flag masks, the table's priority
(read, then a pair from the hold register or a lane, then an end), the hold register and the two end
queues, the read pipeline for the next two slots with its two result registers, and two loads a
cycle into the list registers. Level 1 forms vertex 3 (word 3 standing for word 7) when vertex 4 is
taken with it. Two scenarios drive the lanes freely instead of through extraction, so that both ends
of a formed pair can arrive in one cycle, in either order and late. The model checks ownership of
every table word, queue and result entry, that a formed pair is exactly its neighbours' words, slot
order and data at every load, one access a cycle per macro, and that the path drains.

The model fails. Its counterexample (scenario 6, vertices 2 3 4 5 6, free lanes):

#. Level 1 takes vertex 2 into slot 0 and then pauses for a cycle.
#. Vertex 2's pair arrives and is loaded. Slot 1 is l1_seq, so its formed flag is masked and the
   pair's end word is not captured.
#. Level 1 takes vertices 3 and 4 together, and slot 1 becomes a formed slot.
#. Vertex 4's pair arrives, its start is written into the end macro at slot 1 and the slot is done.
#. With rd_seq at slot 1 and the start macro's queue empty, the slot is read. Its start word was
   never written, so the read returns whatever the macro last held there.

In the RTL the pause is any gap between the acceptance of the vertex before a formed one and the
formed vertex itself (fv_valid, slot_free or l1_hold low) that is longer than the round trip of the
vertex before. That vertex's request leaves level 1 while the formed vertex has not been taken, and
``derive`` only needs the vertex after to be taken in the cycle the formed vertex leaves s1. A
full-size stimulus: one command with a row-pointer base that is a multiple of 8, vertices 6, 7 and 8
in that order, a stall of the vertex stream after vertex 6 longer than its pair's round trip
(vertex 6's line already fetched by an earlier vertex shortens it), and no stall between 7 and 8.
Vertex 7's list then starts from a stale word. The extra bench's ``+test=formed_pause`` runs this
stimulus and gave wrong lists on the RTL before the fix (run record formed_pause).

The RTL now forms a pair only when the vertex before was taken in the cycle before, and the model
takes the same rule (``took_last``). With it ``make model`` passes with early pairs as well:

=================  =========  =========  ================================================
Model              States     Time       Result
=================  =========  =========  ================================================
pipeline           630,923    110 s      no error
pipeline_ordered   630,035    111 s      no error
=================  =========  =========  ================================================

The table below gives the run of the model before that rule.

A copy of the model in which no pair arrives before level 1 has taken the vertex behind it
(``EARLY_PAIRS`` false, made by ``model/model.mk``) passes. ``make -k model`` gave:

=================  =========  =========  ================================================
Model              States     Time       Result
=================  =========  =========  ================================================
tags               1,623,501  103 s      no error
pipeline_ordered   581,137    102 s      no error
pipeline           7,597      0 s        table read before both words of its slot are
                                         written
=================  =========  =========  ================================================

Each new check was seen to fail once on a fault planted in a copy without early pairs
(``model/faults.sh build/faults``, one fault a copy):

=====================================================  ==============================================
Fault                                                  What failed
=====================================================  ==============================================
an end queue that is written but never popped          read of a dead queue entry when its slot is
                                                       freed
a formed slot done on its start word                   table read before both words of its slot are
                                                       written
the start of the pair before captured as the start     pair at the generator carries words of another
                                                       vertex
lane 0's pair loaded for a hit on lane 1               pairs reach the generator out of slot order
a pair written to the table beside a read              two accesses to a level-2 macro in one cycle
ends kept from the table while rd_seq is formed        liveness, the pipeline drains
(writes starved)
a queued end dropped                                   liveness, the pipeline drains
the slot after a pair not checked against l1_seq       formed start captured twice (a flag of the
                                                       round before)
=====================================================  ==============================================

The verifier's ``stuck`` deadlock check never fires, because the cycle rule is always enabled, so a
hang shows only as a failed liveness property. A cover that is not hit counts as an error and the
verifier then skips liveness, so the fault copies are made without covers. At these sizes two ends
never wait in one macro's queue, no end waits while a read goes first or behind the hold register,
and no formed slot sits beside a slot loaded from a table result, so those rules are not checked. An
end written beside a read was planted once and was not found in the 450,000 states explored before
that run was stopped.
