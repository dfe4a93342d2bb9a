===========================================
Short lists: three attempts at the 2.0 rate
===========================================

The specification's goal is two elements per core cycle on ``+test=sparse``. Its first run (every
third vertex, aligned lists of eight) met it from the start. Its second run (consecutive vertices of
degree 3 with adjacent lists) measured 1.216 on the frozen RTL, and the run was lengthened from
1,400 to 4,096 vertices so that level 1 can fill its 256 slots (review MR-3). Three attempts, each
at a cause that the one before showed, are recorded here. The figures are the bench's own, from the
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

Not established. With fetches at about 4.5 useful indices a line the response port is no longer
the limit, and the extraction head and pair stage were each busy about 46% of the cycles in
attempt 2. The rate moved by up to 10% with small changes of timing in attempt 3, which points at
stalls that come and go with the order of responses rather than a fixed bottleneck. The vertex path
(one level-1 request per vertex, a ninth for each straddled pair) bounds degree 2 at about 1.78; the
degree-2 run reaches half of that, which is also unexplained.

The sign-off bench now runs the degree-2 workload after the two sparse runs in one simulation,
where it measures 0.961; the short-list figure is the same there (1.331).

The goal stays in ``signoff/pending`` with the best figure (1.331) after these three attempts, and
the short-list and degree-2 parts of the bench fail and are listed there.
