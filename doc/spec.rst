===========================
Gather engine specification
===========================

The gather engine serves one memory channel of a near-memory graph processor.
It takes a gather command that names a frontier list, a CSR row-pointer array
and a column-index array. For each frontier vertex it reads the vertex's
row-pointer pair, then the column indices of its neighbour list, and it
returns the lists in command order, two 64-bit indices per core cycle.

The block is hardened flat as ``gather_engine`` in ASAP7 for 1.0 GHz at SS
(0.63 V, 100 C) with OCV and holds 19 SRAM macros. Revision 1.1 is planned at
about 125,000 standard cells, and synthesis of its final RTL gave 142,304
cells (run record short-list rate, Synthesis of the final RTL). Release 1.0
was planned at about 100,000 cells. Its outline was frozen from the trial
synthesis at ``WINDOW_DEPTH`` 16 (102,034 cells) at a die of 214.218 x
195.210 um, and the released RTL synthesised to 125,392 cells (run record
Release 1.0). We keep one level because the dependent
loop and the reorder buffer's crossbar both span the block, and a partition
boundary would only add budgets to the paths that are hardest to close.

Data flow
=========

Addresses are kept as 37-bit word addresses (8-byte words). A line is 64
bytes, or eight words, and its address is bits [36:3] of a word address (34
bits). The memory takes a line as two 256-bit beats. Beat 0 holds words 0 to
3, with word 0 in bits [63:0], and beat 1 holds words 4 to 7.

A command carries a frontier base ``fbase``, a row-pointer base ``rpbase``, a
column-index base ``cbase`` and a vertex count. Frontier entry i is the word
at fbase + i. Vertex v has its pair (rp[v], rp[v+1]) in the words at rpbase +
v and rpbase + v + 1, and neighbour j of v is the word at cbase + rp[v] + j.
Values are 64-bit little-endian words, and address sums are taken modulo 2^37.

A command passes through the units in this order:

1. ``cmd_intake`` queues the command, fetches its frontier lines and fills the
   frontier buffer with vertex IDs.
2. ``addr_gen`` level 1 gives each vertex a slot (0 to 255) and requests the
   line or lines that hold its row-pointer pair. The pairs of consecutive
   vertices that continue one another in one line are joined into one
   request, and a vertex whose pair straddles two lines between two such
   neighbours sends no request at all.
3. The level-1 ``sort_window`` orders these requests by DRAM bank and row and
   merges those that continue one another. Frontier requests bypass the
   windows.
4. ``req_issue`` takes one request per cycle. A request for a line that is
   already in flight attaches to it as a waiter in the ``waiter_pool``, or
   widens the waiter it continues. Any other request gets a tag and a record
   in the ``line_tracker`` and is pushed into the request FIFO.
5. Responses come back through the response FIFO in any order. ``rsp_extract``
   reads the record and the waiters of each line and sends the useful words of
   each to the frontier buffer, to pair completion or to the reorder buffer.
6. ``addr_gen`` level 2 takes completed pairs in slot order, up to two per
   cycle, and builds the pairs of straddled vertices that sent no request
   from the ends of their neighbours' pairs. It allocates reorder-buffer
   positions and requests the column-index lines through the level-2 window. A list that starts in the line where the
   list before it ends shares that list's request.
7. The ``rob`` collects the column indices in output order and streams them
   out on ``nbr_*``.

A line is fetched once while its requests overlap. A request merges with any
request for the same line that is still pending, either in its sort window or
in flight (issued, with its data not yet looked up by extraction). In the
window it extends an entry that it continues. At issue it widens the waiter
last written for its level if it continues that waiter, and otherwise it
attaches to the line as a waiter of its own. The 16 waiter entries are shared
by all lines, and a line is fetched a second time only when they are all in
use.

The sort windows have ``WINDOW_DEPTH`` entries each, and every entry can be
allocated. The block is built with 16, the depth of the plan, and the
parameter accepts 16 to 48. The depth changes the row-hit rate but none of the
rates below.

Ports
=====

Each port is registered at the block edge, with at most a mux between the pin
and its flop. cfg_cyc and cfg_stb also reach the register port's acknowledge
and withdrawal flops through two gates (Registers). The budget is the external
input and output delay. The signals, the command and beat formats, the memory
protocol and the register map are given in the Gather engine interface.

================  =====  ========  =====================  =================
Interface         Side   Clock     Signals                Budget
================  =====  ========  =====================  =================
Command in        west   core_clk  ``cmd_*``              400 ps
Neighbour stream  west   core_clk  ``nbr_*``              400 ps
Memory request    east   mem_clk   ``mem_req_*``          500 ps
Memory response   east   mem_clk   ``mem_rsp_*``          500 ps
Registers         north  cfg_clk   ``cfg_*``              5 ns
Scan              south  scan_clk  ``scan_*``             4 ns, shift only
================  =====  ========  =====================  =================

Rates
=====

The response port takes one beat per mem_clk cycle. At 1.1 GHz that is 1.1
beats, or 0.55 lines, per core cycle, and it is the narrowest point of the
engine.

We read the throughput condition as follows. Two output elements per core
cycle, at an average of four useful elements per fetched line, need 0.5 lines
and 1.0 beat per core cycle, which is 91% of the port. Useful elements are
counted over the lines of all three levels (frontier, row-pointer and
column-index), not over column-index lines alone.

At 0.5 lines per cycle, with a tag in use for one round trip, 64 tags cover a
round trip of 128 core cycles. About 13 of these go to the crossings and the
port flops, which leaves about 115 cycles of memory latency. The workload run
(``+test=workload``) is made with a memory latency of 60 ns, from a request
taken at ``mem_req_*`` to the first beat of its response offered at
``mem_rsp_*``, with the memory free to return any of the four oldest ready
lines first. At this rate the tracker sees 0.5 issue writes and 0.5
extraction reads per cycle.

The frontier buffer must hold the vertex IDs of the frontier lines in flight
for a round trip, plus the line being consumed. At two elements per cycle and
a mean degree d, vertices pass at 2/d per cycle:

===========  ==================  =============  ==============
Mean degree  Vertices per cycle  IDs in flight  Entries needed
===========  ==================  =============  ==============
8            0.25                32             40
3            0.67                85             93
===========  ==================  =============  ==============

We use 128 entries, which carry up to 0.94 vertices per cycle at a round
trip of 128 cycles. At the round trip of the rate runs, about 80 cycles
(Level-1 slots), they carry one vertex per cycle, the rate at which the
buffer pops.

Vertex path
-----------

Short lists load the vertex path most. Two elements per cycle need 0.67
vertices per cycle at degree 3 and one vertex per cycle at degree 2.
The eight pairs of one row-pointer line arrive together, so pair forming and
level-2 generation take two per cycle, and the queues in front of them drain
between lines.

Consecutive vertices with adjacent lists are the case we size for. Eight such
vertices share one frontier line and one row-pointer line. At degree 3 their
24 column indices fill three lines, and at degree 2 their 16 fill two, with
the lists on even words as in ``+test=degree2``. Level 1 joins the pairs of
the seven vertices whose pairs lie in the line into one request of words 0 to
7. The pair of the eighth starts in word 7 and straddles into the next line.
Its neighbours' requests bring both of its words, so it sends no request, and
its pair is formed in the level-2 table (Address generation). The generator
joins a list with the next one where the next starts in the same line, which
gives six column requests at degree 3 and four at degree 2. The capacities
below, in vertices per cycle, follow from the structure of the RTL:

=====================  ========================================  ============  ============
Unit                   Work for eight vertices                   Degree 3      Degree 2
=====================  ========================================  ============  ============
level-1 generator      eight vertices, one per cycle             1.00          1.00
level-1 window         one request, an output taken every        4.00          4.00
                       second cycle
pair stage             seven pairs of one record, two per cycle  2.00          2.00
                       in four cycles
level-1 half table     no access                                 no limit      no limit
pair buffer            every pair within its reach, no table     no limit      no limit
                       access
level-2 table          one write on each macro and one read of   4.00          4.00
                       both for the formed pair
level-2 generator      six or four column requests, one per      1.33          2.00
                       cycle, up to two lists each
level-2 window         six or four requests, an output taken     0.67 to 1.33  1.00 to 2.00
                       every second cycle, three or two outputs
                       when continuations merge in the window
ROB allocation         one allocation per column request         1.33          2.00
issue                  one frontier, one row-pointer and six     1.00 to 1.60  1.33 to 2.00
                       or four column takes, three or two when
                       continuations merge in the window
response port          five or four lines at 0.55 per cycle      0.88          1.10
extraction read side   ten or eight useful beats, one per cycle  0.80          1.00
extraction head stage  two frontier and six or four column       0.80 to 1.00  1.33
                       beats, eight to ten records at degree 3
=====================  ========================================  ============  ============

These are the capacities of the path on these lists. The level-2 window is
the narrowest unit at degree 3. An output of either window is taken from its
second cycle in the output register on (Issue and tracker), so a window gives
at most one output every second cycle. Six column requests for eight vertices
then carry exactly the 0.67 vertices per cycle that two elements per cycle
need, and more where a request merges in the window into the entry it
continues, which it does while that entry still waits there. At degree 2 the
four requests carry 1.0. We keep the output as it is while the rate runs hold
their floors (Design review, RR-3).

A straddled vertex whose pair is not formed sends a head and a tail request
from the one request register, and the vertex after it enters the register
only with the tail (Address generation). Each such vertex costs level 1 one
cycle and the pair stage one cycle for each half, and its pair costs the half
table one write and one read. Eight consecutive vertices of this kind would
pass level 1 at 0.89 vertices per cycle (eight in nine cycles), the level-1
window at 1.33 (three requests), the pair stage at 1.33 (seven pairs and two
halves in six cycles) and the half table at 4.00. The formed pair removes all
of these costs on consecutive vertices.

The level-2 table sees only the formed pairs while the other pairs stay within
the pair buffer's reach. A pair further ahead costs a write and a read on each
of the table's two single-port macros, which would hold such lists to 0.5
vertices per cycle, so the pair buffer and the level-1 hold (Address
generation) keep the pairs within reach.

The stages that carry lines rather than vertices (issue, the response port,
the read side and the head stage) carry what the fetched lines need. At
degree 3 two elements per cycle need 0.83 beats per cycle against the read
side's one. Extraction's read side takes a beat in every cycle in which the
response FIFO holds one and the beat's own stage can take it, so no beat waits
behind a beat of the other stage (Extraction).

Adjacent lists of degree 2 use both beats of every line they fetch and give
exactly four useful indices per line. Two elements per cycle there would need
one beat per cycle, the whole capacity of the read side, and at the same time
every tag (0.5 lines per cycle over the 128-cycle round trip) and every slot
(one vertex per cycle over 256 cycles). These lists meet the throughput
condition exactly, so their floor is 2.0. The read side then has no cycle to
spare, so a cycle that the output loses is never won back.

The widening leaves the ordering rules as they are: the merge rule and the
waiter pool (Issue and tracker), the tag rule, the ROB order, every sort
window entry usable, and the dependent loop of at most five cycles for one
pair without contention (Dependent loop).

Level-1 slots
-------------

Level 1 holds 256 slots. At one vertex per cycle they allow a mean lifetime
of 256 cycles, and we budget the whole path of a vertex within it, from its entry at level 1 to the read-out of its last element. A
slot itself is given back once its last column request is allocated (Address
generation), before the column round trip, which is therefore margin in the
budget.

The path holds two memory round trips. The memory model of the testbench
adds the run's latency, 60 ns in every rate run, to the falling mem_clk edge
at which it sees the request, just before the edge that takes it, and it
offers a line at the first falling edge at or after that time. Since 66
mem_clk cycles are 59.994 ns, the first beat is taken 67 mem_clk cycles
(60.9 ns, 61 core cycles) after the request, and the second beat one mem_clk
cycle later. The request FIFO, the port flops and the response FIFO's pointer
crossing add about 13 core cycles, and the response port's queue (any of the
four oldest ready lines, two beats each, at up to 91% of the port) adds the
rest. The rate account measured 80.3 and 80.1 core cycles from issue to the
line in the response FIFO on the short-list and degree-2 runs of release 1.0
(run record short-list rate), and we take 80.

Two round trips take about 160 cycles, which leaves about 96 for every
pipeline stage and queue on the path: level 1 and its window, issue, the
response FIFO waits, the pair stage, the pair buffer, the generator, the
level-2 window and the ROB. At the 128-cycle round trip that the tags cover
only 32 cycles would remain, and the slots would bound degree 2, so the slot
budget holds at the latency of the rate runs and not at the limit of the
tags.

After a late line
-----------------

A row-pointer line that returns about 40 cycles late (a row miss) holds the
pairs of its vertices while level 1 goes on. The level-1 hold does not stop
level 1 while the generator's next pair is the late one, so at up to one
vertex per cycle about 40 pairs arrive behind it, and with the late line's
own eight that is 48 slots against the pair buffer's 44. The pairs within
reach wait in the buffer in flops and cost no table access. The few beyond it
are written to the level-2 table, one per cycle, and a second such pair in a
cycle waits in the table's hold register with the pair lanes closed (Address
generation). Once the line arrives the generator takes the buffered pairs at
up to two lists per cycle and reads the others from the table one per cycle
for its next two slots, faster than new pairs arrive. A table round trip for every
pair would pass only 0.5 vertices per cycle, and the backlog would never
drain (Design review, VR-3 and RR-2).

Rate runs
---------

The workload run measures two figures over a steady-state window. The window
lies inside one long command, with ``nbr_ready`` held high. It opens when 20%
of the command's elements have been taken at ``nbr_*`` and closes when 80%
have been taken, which leaves out the fill at the start and the drain at the
end.

===========================  =============  ===================================
Figure                       Goal           Definition
===========================  =============  ===================================
``elements_per_cycle``       at least 2.0   kept elements taken at ``nbr_*`` in
                                            the window, divided by the core
                                            cycles of the window
``useful_indices_per_line``  at most 4.0    kept elements taken in the window,
                                            divided by the lines of all levels
                                            taken at ``mem_req_*`` in the
                                            window
fill latency                 reported only  core cycles from the command taken
                                            at ``cmd_*`` to its first element
                                            taken at ``nbr_*``
===========================  =============  ===================================

The fill latency is kept apart because the three dependent round trips before
the first element would otherwise pull a long command below 2.0. The other
rate runs report the same two figures under their own names over the same
window, and each fails below its floor.

All rate runs use a memory latency of 60 ns. ``+test=workload`` takes 1,536
frontier vertices drawn at random from 4M IDs, no two adjacent, each of a
degree drawn from 12 to 20 and its list starting at a random word of a column
array of 2^28 words. Run 1 of ``+test=sparse`` takes every third vertex with
aligned lists of eight. Its run 2 (short lists) and
``+test=degree2`` take 4,096 consecutive vertices of degree 3 and 2 with
adjacent lists. The floors are these, and the measured values stand in the
README and the run records:

=======================  =================================  ===========
Run                      Figure                             Floor
=======================  =================================  ===========
``+test=workload``       ``elements_per_cycle``             2.0
``+test=workload``       ``useful_indices_per_line``        at most 4.0
``+test=sparse``, run 1  ``sparse_elements_per_cycle``      2.0
``+test=sparse``, run 2  ``short_elements_per_cycle``       2.0
``+test=degree2``        ``degree2_elements_per_cycle``     2.0
``+test=loop``           ``loop_cycles_aligned``            at most 5
``+test=loop``           ``loop_cycles_straddled``          at most 5
=======================  =================================  ===========

The late-line runs of the project's own bench (``late_line`` and
``late_line_degree2``) take the same 4,096 consecutive vertices of degree 3
and 2, and the memory returns the row-pointer line that holds rp[2048] 40 core
cycles later than the run's latency. Their rate is taken over 1,024 cycles
that open 256 cycles after the elements of the last vertex whose pair lies in
that line have been taken, not over the 20% to 80% window of the other runs.
Their floors are the specification's own, 2.0 at degree 3 and 1.78 at
degree 2.

The rate account (``make bench-account``, the short-list and degree-2 runs
with a probe) measures the level-1 and level-2 table accesses per vertex,
counted for each macro. The half table is budgeted at one write and one read
for each straddled pair that sends halves, and at none on consecutive vertices
whose straddled pairs are formed. The level-2 table is budgeted at one write
and one read on each macro for each formed pair, 0.25 accesses per vertex on
consecutive vertices, and a write and a read for each pair beyond the pair
buffer's reach. No macro of either table may see more than one access per
cycle.

Release 1.0 missed the short-list and degree-2 floors (run record short-list
rate). Its cycle account found
extraction's pair and head stages serialised behind one in-order beat queue,
a pair stage of 0.89 vertices per cycle and a level-2 generator of 0.80, with
the eight pairs of one row-pointer line arriving together. Revision 1.1
widens the vertex path to the figures above (Design review, Review of
revision 1.1).

Units
=====

Command intake
--------------

``cmd_intake`` registers ``cmd_*`` and drives ``cmd_ready`` from a flop.
``cmd_ready`` is low during reset, while the engine awaits the marker line
(see Resets), and whenever one more command could overflow the queue.

The command queue has four entries, each holding fbase, rpbase, cbase, the
count and an abort flag. The frontier fetch walks the queued commands in
order. It splits the words fbase to fbase + count - 1 into line chunks, the
first chunk starting at word fbase[2:0]. A chunk needs as many free
frontier-buffer entries as it has words. It reserves them at the buffer's tail
and sends one level-0 request whose index is the buffer index of its first
word. A command of count 0 reserves one entry, marked valid as a token, and
sends no request.

The frontier buffer has ``FB_DEPTH`` = 128 entries in flops. Each entry holds
valid, id[36:0], bad, token, cmd and last. The cmd, last and token fields are
written at reservation, and id, bad and valid when extraction writes the
frontier words. These writes are always taken, because their entries were
reserved. A vertex whose ID has any of bits [63:37] set is marked bad. The
buffer pops in order into the vertex stream, one entry per cycle.

Address generation
------------------

Level 1 takes up to one vertex per cycle into its accept register while a
slot is free, that is while l1_seq - l2_seq is below 256, the level-1 hold
(below) is off, and the accept register is empty or passes its vertex on. The
slot is l1_seq mod 256, and its command index, last flag and kind (normal,
empty or token) are kept in flops in two banks by slot parity, where the
generator reads them without a table access. The pair's word address is
rpbase + id, and w = word[2:0]:

* For w up to 6 the pair lies in words w and w + 1 of one line (kind 0).
* For w = 7 the pair straddles two lines. Unless the pair is formed (below),
  the vertex sends a head request (kind 1) on line L with first = last = 7
  and then a tail request (kind 2) on line L + 1 with first = last = 0.
* A bad vertex or a token sends nothing. Its slot completes at once as empty
  or as a token, flagged in flops, with no table write.

Level 1 has one request register. A kind-0 request is kept back while the
vertex in the accept register continues it, that is while that vertex has
the ID after the vertex before it in the same command, both are good, and
the pair before ends before word 7. The vertex then joins the request, whose
last word becomes w + 1, and the join counts as a merge. A request of n
vertices thus carries words first to first + n and slots index to
index + n - 1, the form that the window's merge rule and extraction already
take. The register is offered to the level-1 window as soon as the vertex in
the accept register does not continue it or no vertex waits, and a request
that ends in word 7 is never kept back.

A straddled vertex whose pair is formed sends no request. That is the case
when it has the ID after the vertex before it and the vertex with the next ID
is taken into the accept register in the cycle the straddled vertex leaves
it, all three good and in one command. The pair before then ends in word 7 of
line L with rp[v], and the pair after starts in word 0 of line L + 1 with
rp[v + 1]. The slot is marked formed, its pair is built in the level-2 table
(below), and its two saved requests count in merges. Eight consecutive
vertices thus make one request, the seven joined pairs of their line (Design
review, VR-1). Every other straddled vertex, the loop's single vertex among
them, sends its halves. The head goes out from the request register and the
tail from a register of its own in the next cycle in which the request
register is free. The vertex after the straddled one passes into the request
register only in the cycle the tail is taken, so a straddled vertex with
halves costs level 1 one cycle (Design review, RR-5).

Level 2 takes slots in order of rd_seq, the next slot to load into the
generator, up to two per cycle. The flags of rd_seq and rd_seq + 1 are looked
up a cycle ahead. Completed pairs arrive from extraction in any order, up to
two per cycle, one on each lane. Each pair has its column word cbase + start,
its degree and its flags formed as it arrives, and it goes to one of three
places:

* A pair for rd_seq or rd_seq + 1 loads straight from its lane into the
  generator (the bypass) when the list registers have room, so pairs that
  arrive in slot order never wait. The bypass takes its column base from a
  register that follows rd_seq's command one cycle late, so it is refused for
  one cycle after rd_seq enters a new command, and for rd_seq + 1 while that
  slot belongs to another command than rd_seq. The pair then loads from the
  pair buffer in a later cycle.
* Any other pair for one of the 44 slots rd_seq to rd_seq + 43 goes into the
  pair buffer if it fits its form (below).
* A pair for a slot further ahead, or one that does not fit the buffer's
  form, is written into the level-2 table (two ``sram_256x64``, start and
  end, at address slot), and done[slot] is set.

The pair buffer holds 44 entries in flops, in two banks of 22 by entry
parity. A slot's entry is its distance from rd_seq added to the entry of
rd_seq, modulo 44, so the entries of rd_seq and rd_seq + 1 always lie in
different banks and both can load in one cycle. An entry holds a valid flag
and the pair as the generator loads it: the column word cbase + start (37
bits), the low 12 bits of end - start as the degree, and the flags order (end
below start), none (end equal to start) and wrap (a carry out of the column
word, or a start with any of bits [63:37] set). A pair whose start and end
differ in any bit above bit 11 does not fit this form. It goes to the table
like a pair further ahead, also when it is for rd_seq, which keeps the 64-bit
difference off the load decision. That is every list of 4,096 elements or
more and any shorter list that crosses a multiple of 4,096 in rp. The
buffer's reach of 44 slots holds the pairs behind a row-pointer line that
returns 40 cycles late at 0.89 vertices per cycle, about 36, and the late
line's own eight. At one vertex per cycle a few more arrive, and they take
the table (Rates, After a late line).

The level-2 table also collects the two ends of each formed pair. When a pair
arrives whose next slot is formed, its end is that slot's start and is
written into the start macro at the formed slot. When a pair arrives whose
previous slot is formed, its start is that slot's end and is written into the
end macro there, which sets done. A formed flag counts only for a slot of the
current round of slot numbers, so the slot after a pair must not be l1_seq,
and the slot before it is checked only when the pair's slot is not l2_seq.

While the formed-pair register is free, the first end of a formed pair to
arrive goes into it instead, when it is the only end in its cycle, and the
pair is completed from the lane that brings the other end. Neither end is
then written into the table, and the pair loads from that lane like a lane's
own pair (column word from the bypass register, 12-bit degree) or, when it
does not fit that form or cannot load, waits formed in the register.

Each macro has one port and serves one access per cycle, in this order:

1. the generator's read,
2. a pair write, from the hold register if it holds a pair, else from a lane,
3. the macro's write of a formed pair's end, from its write queue if that
   holds one, else from a lane.

A table-bound pair that finds the table busy, and the second of two such
pairs in one cycle, wait in a two-entry hold register. An end that finds its
macro busy waits in that macro's two-entry write queue. ``pair_ready`` is low
while the hold register or either write queue holds anything, so the lanes
close, each of these fills from the two lanes of one cycle at most, and the
table never has two writes for one cycle (Design review, RR-2 and PM-1).

The generator reads the table for rd_seq and then for rd_seq + 1, one read
per cycle and in slot order, into two result registers that hold their lists
formed, and it reads only while those registers have room. A slot is read
once done is set. A formed pair is read only as rd_seq and only once the
start macro's write queue is empty, because its start came with the pair
before, which the generator has taken by then.

A counter follows the pairs that wait in the buffer, the hold register or the
table: a pair kept from a lane adds one, and a take from the buffer or a read
of a pair from the table removes one. Level 1 takes no vertex while 16 or more
pairs wait and the pair for rd_seq is already in the buffer, the table or a
result register. This keeps level 1's lead over rd_seq close to the vertices
in flight, so that arriving pairs fall within the buffer. Pairs waiting behind
a pair that has not arrived do not hold level 1, because that would only
starve the generator a round trip later. The hold reaches the vertex input
through a flop, so it does not lengthen the dependent loop. It cannot
deadlock, because it holds only while the generator has its next pair in hand,
and neither the ROB nor the level-2 window waits for level 1. A simulation
assertion compares the count with the buffer's valid flags, the done flags of
slots that are not formed and the hold register.

The generator holds the current list and the next list and loads up to two
lists per cycle, from the buffer, a result register, a lane or the
formed-pair register, or with no pair for an empty or token slot. One list
may enter as its predecessor sends its last request, and two may enter
together.

The generator sends at most one column request per cycle. A request covers
the current list's words in the current line, n0 = min(8 - w0, remaining)
words from word w0. When the next list belongs to the same command, is not
empty and starts at word w0 + n0 of the same line, the request also covers
its first n1 = min(8 - w0 - n0, degree) words, and n = n0 + n1. Otherwise n
= n0. For each request the generator allocates its n ROB positions and, in
the same cycle, sends a level-2 request with index = alloc_pos, first = w0
and last = w0 + n - 1. The
positions of the two lists follow each other, so word first + k still maps to
position index + k. ``alloc_eov`` is a mask with one bit per allocated
position, set on the last element of each list that ends inside the request,
and ``alloc_eoc`` marks the last position of the command's last vertex. A
slot is freed, and l2_seq advances, when its last request has been allocated
and sent, by two in a cycle in which a request ends both lists. Each list
joined into the request of the list before it counts as a merge.

Adjacent lists of degree 3 then take six requests for eight vertices, and
lists of degree 2 on even words take four, each covering two lists.

An empty list, a bad vertex and a pair out of order each take one position
alone, allocated as written with keep 0 and eov 1. A count-0 token takes one
position alone with keep 0, eov 0 and eoc 1. None of them is joined with
another list.

Sort windows
------------

Each ``sort_window`` holds its entries in flops: valid, line, record, stamp
(allocation time), age (8 bits, saturating, one step per cycle) and a
registered row-hit flag, formed from the open-row table when the entry is
written and in every cycle after. An age matrix gives exact oldest selection.

A request merges into an entry for the same line when it continues that
entry:

* Level 2: in.first = e.last + 1 and
  in.index = e.index + (e.last - e.first) + 1 (mod 1024).
* Level 1: both of kind 0, in.first = e.last and
  in.index[7:0] = e.index[7:0] + (e.last - e.first).

The entry's last word then becomes in.last, and the entry is still one word
range, one slot range and one position range. Where several entries qualify
the lowest-numbered entry takes the merge. The word compare does not wrap, so
a level-2 entry that ends in word 7 takes no merge, and neither does a level-1
half. A request that continues an entry always merges into it, unless that
entry is moved into the output register in the cycle of the compare.

Any other request for the line takes an entry of its own. It meets the line
again when issue takes it, and it attaches to the line if the line is then in
flight (see Issue and tracker). Of two entries for one line, the one issued
second therefore shares the fetch of the first while that is pending.

Each cycle the window moves one entry into its one-entry output register when
that register is empty or being taken. The candidates are the entries whose
age has reached ``age_limit`` if there are any, else the entries that hit an
open row if there are any, else all entries. The oldest candidate wins. An
entry that a later request could still continue is not held back for it. The
window's ``MERGE_HOLD`` parameter would keep such an entry out of the choice
until it is that many cycles old, unless it is aged. The block is built with
0, which generates no logic.

The bank is the 3 bits of the byte address starting at ``bank_lsb``, and the
row the 14 bits starting at ``row_lsb``. Bits below 6 and above 39 read as 0.
An open-row table of eight banks, each a 14-bit row and a valid bit, follows
the broadcast of each fetched request, of all levels, and the hit flags follow
the table. An attach sends nothing to memory and is not broadcast.

The hit flags lag the issue. The table takes in a fetched request a few cycles
after its grant, and the next entry is chosen in the cycle the presented one
is issued. With issues five or more cycles apart, the choice therefore sees
the rows opened by every earlier request except the one being issued.
``row_hits`` counts, for each window request fetched at issue, the flag as it
stood when the entry was moved into the output register. Ages saturate at 255,
so an entry that has waited 255 cycles is aged under any ``age_limit``.

``in_ready`` is registered. It is high while fewer than ``WINDOW_DEPTH``
entries are in use or reserved by requests already accepted, and a request
that merges gives its reservation back. Every entry can therefore be
allocated, and an accepted request always finds a free entry, which a
simulation assertion checks at each allocation. A full window holds
``WINDOW_DEPTH`` entries, the oldest requests that are neither issued nor
presented. A request reaches the window a few cycles after an entry is freed,
so a choice made during a steady drain may miss the one or two newest
requests.

Issue and tracker
-----------------

``req_issue`` takes at most one request per cycle. Frontier requests come
first, then the window whose presented entry is older (smaller stamp, ties to
level 1). A request that issue takes is fetched, attached to a line in flight
or used to widen a waiter, and none of these happens while the marker is
pending.

A window output is taken from its second cycle in the output register on,
because the compares that decide its outcome are registered (see below). The
next output is loaded in the cycle of the take, so each window gives at most
one output every second cycle. The stamp order of the two outputs is
registered too, so while the older output is in its first cycle the younger
one may go first.

A fetch needs a free tag in the tracker bank that extraction is not reading in
that cycle and room in the request FIFO. It pushes {line, tag} into the
request FIFO, writes the tracker record and is broadcast to both windows'
open-row tables.

The free list holds the 64 tags and hands them out by bank parity. Each bank
offers one free tag from a register, so a tag freed in cycle n can be issued
again from cycle n + 2. A tag is freed when extraction pops its line. The
tracker record (``rec_t``, 28 bits) is written at issue into bank tag[0], row
tag[5:1]. Each ``fakeram7_64x28`` therefore uses its lower 32 rows only.

===========  =====  ==========================================================
Field        Bits   Content
===========  =====  ==========================================================
level        2      0 frontier, 1 row pointer, 2 column index
kind         2      level 1 only: 0 pairs, 1 head half, 2 tail half
index        10     frontier-buffer index, slot or ROB position of word
                    ``first``
first, last  3 + 3  first and last useful word of the line
spare        8      written as 0
===========  =====  ==========================================================

The in-flight line table holds, per tag in flops, the line (34 bits), its
level (row pointer or column index) and an open flag. Open is set when a
level-1 or level-2 line is fetched because no open line matched, never for a
frontier line. It is cleared at the end of the cycle in which extraction looks
the tag up in the tracker. A line is therefore open from its issue until
extraction looks it up, and a request for it after the lookup is fetched
again. A line fetched a second time because the waiter pool was full does not
open its tag, so a line has at most one open tag and each hit vector below is
one-hot.

Each window output is compared in every cycle with every open line of its own
level, and the result and the hit tag are registered. The take uses the
result registered in the cycle before. A tag looked up in the cycle of the
compare is left out of it, and the request is fetched again. A tag looked up
in the cycle of the take is still open, and the lookup claims the new waiter
together with the others (see the waiter pool below). Nothing else can make
the registered result stale, because only a level's own output opens or joins
lines of that level and an output is never taken in its first cycle.

When issue takes a request that hits, the request attaches to the hit tag. Its
record, without the level and spare bits, is written into the waiter pool with
that tag, and nothing goes to the request FIFO, the tracker or the open-row
tables. An attach needs a free pool entry, but neither a free tag nor room in
the request FIFO. A request that hits while no pool entry is free is fetched
like any other, unless it widens a waiter. Frontier requests never attach, and
nothing attaches to a frontier line.

Issue keeps, for each level, the waiter it last wrote: its tag, pool entry,
line, and the index and first word that a continuation would start at. A
request for the same line that continues that waiter, by the window's rules
(see Sort windows), widens it instead of taking an entry. The waiter's last
word becomes the request's last word through a separate pool port, and no
free entry is needed. The compare is registered with the in-flight compare. A
waiter is not widened in the cycle in which its tag is looked up, because the
lookup has already counted the beats it needs, and the request then attaches
as a waiter of its own. The register is cleared at the end of the cycle in
which extraction looks its tag up, so a waiter is widened only while its line
is open. The tag that the request hits is then the waiter's own, because a
line has at most one open tag. Without the clear, a request that hits a later
fetch of the same line could widen a waiter that has already been served and
freed, and its words would never be delivered (Design review, RR-1). A waiter
written in the cycle of its tag's lookup is claimed at once and is never
widened. Level-1 halves and level-2 waiters that end in word 7 are not widened
either.

``waiter_pool`` holds 16 entries in flops, shared by all lines:

===========  =====  ==========================================================
Field        Bits   Content
===========  =====  ==========================================================
valid        1      the entry holds a waiter
claimed      1      the line has been looked up, and the entry belongs to it
tag          6      tag of the line
kind         2      as in the tracker record
index        10     as in the tracker record
first, last  3 + 3  as in the tracker record
===========  =====  ==========================================================

A waiter takes its level from the line that serves it. The pool takes one
attach per cycle, into a free entry that it offers from a register, and its
ready flag is registered too. The next offer is formed both with and without
the current entry before the cycle's attach is known, and the attach only
picks between them. An entry freed in cycle n can therefore take an attach
from cycle n + 2.

In the cycle extraction looks up tag t, every valid and unclaimed entry with
tag t becomes claimed, and so does an entry that attaches to t in that cycle.
The lookup returns the mask of the entries it claimed and whether any of them
has words in beat 0 or beat 1. Each beat of the line is read with the part of
that mask that has words in it, and only those entries are served from it
(see Extraction). A line that is freed and whose tag is issued again can
therefore never serve the waiters of the new line, and the new line's lookup
claims only entries that are still unclaimed.

The pool bounds the waiters of a line at 16, and all lines share it. The
waiters are held in flops, so the tracker still sees one write per fetched
line and one read per extracted line, and a tag keeps one 28-bit record
(Design review, DR-7). An attach and a widening count as merges, not as lines
fetched.

The pool's load is the rate of attaches times the cycles an entry is held. An
entry is held from its attach until the last beat it uses is served, about
one round trip (80 cycles, Level-1 slots) and the line's wait in the response
FIFO. The row-pointer waiters of the rate runs were held about 85 cycles (run
record short-list rate, attempt 5), so 16 entries carry about 0.19 attaches
per cycle. A widening takes no entry. The loads at the design points are
these:

* Level 1 attaches nothing on consecutive vertices, because each row-pointer
  line gets one request, the joined pairs, which fetches it.
* A straddled vertex with halves adds two attaches, since its head and tail
  meet the lines fetched for its neighbours. One such vertex per row-pointer
  line at 0.89 vertices per cycle would need 0.22 attaches per cycle, more
  than the pool carries, which is why the formed pair matters to the pool as
  much as to level 1.
* A column line gets up to two requests at both design points, and the second
  continues the first. It attaches only when it missed the first in the
  window and cannot widen it, at most 0.25 per cycle (three per eight
  vertices at 0.67 per cycle, two per eight at 1.0).

The pool is therefore sized for formed straddled pairs and for column
continuations that mostly merge in the window. A request refused for a full
pool is fetched again, which costs a line and never changes the data (Design
review, RR-4).

Extraction
----------

``rsp_extract`` reads lines in FIFO order. Each line is looked up one line
ahead (S0 to S1), which does not hold up the data read. The lookup reads the
line's record from the tracker, called its primary record below, and claims
the line's waiters in the pool.

A line reads only its useful beats. Beat 0 is useful when the primary record
or a claimed waiter has first at 3 or less, and beat 1 when one of them has
last at 4 or more. A beat with no useful word costs no cycle, and a beat may be
read for waiters alone. Each beat is read together with its line's primary
record and a 16-bit mask of the claimed waiters that have words in it. The
mask is fixed when the beat is read, before any waiter of the line has been
served or freed, and it travels with the beat through its stage's beat queue.
The tag is freed when the line's last useful beat is read.

Each stage has a two-entry beat queue of its own, the pair stage for
row-pointer beats and the head stage for frontier and column beats. The read
side takes one beat in every cycle in which the response FIFO holds a useful
beat and the queue of that beat's stage will have room, with a regfile read
latency of one cycle. Each stage takes the oldest beat of its own queue, or
the beat in the read stage when its queue is empty. A beat of one stage can
therefore pass a beat of the other, and no beat waits behind a beat of the
other stage. Each stage keeps arrival order among its own beats, so word 3 of
beat 0 still reaches the pair of words 3 and 4 in beat 1. Each stage holds
one beat with its beat number, primary record and mask, and works through its
records while the other stage goes on. The two stages select their waiters
from the pool through a port each.

Each beat serves its records in order. The primary record comes first, if it
has words in the beat, and then each waiter in the beat's mask, lowest entry
first. The head stage serves one record per cycle. A waiter is freed once it
has been served in the last beat it uses. The words are sent by level:

* level 0 to the frontier buffer at index + (w - first). Frontier lines have
  no waiters.
* level 2 to the ROB at position index + (w - first). A record writes only its
  own consecutive words, so the up to four writes of one cycle always go to
  four different banks.
* level 1 to the pair stage.

The pair stage sends up to two pairs per cycle on ``pair_*``, on two lanes.
For kind 0, pair j (slot index + j, j from 0 to last - first - 1) is word
first + j with word first + j + 1, and it belongs to the beat of its upper
word. A pair of words 3 and 4 uses the copy of word 3 held from beat 0 of the
same line, also when that beat was read for waiters alone. In a cycle the two
lanes carry two consecutive pairs of one record, lane 0 the first of them, or
a straddled pair joined from a half on lane 0 alone. Lane 1 is valid only
with lane 0. Both lanes are taken in a cycle with ``pair_ready`` high, which
address generation drives low while its level-2 table has writes waiting
(Address generation).

==============  ======  =======================================================
Signal          Bits    Content
==============  ======  =======================================================
pair_valid      2       lane 1 is valid only while lane 0 is
pair_ready      1       every valid lane is taken in a cycle with it high,
                        low while the level-2 table's hold register or
                        either write queue holds anything
pair_slot       2 x 8   slot of each lane
pair_start      2 x 64  rp[v] of each lane
pair_end        2 x 64  rp[v + 1] of each lane
==============  ======  =======================================================

Kinds 1 and 2 are halves of a straddled pair and meet in the level-1 half
table (two ``sram_256x64`` at address slot, A holding starts from heads and B
ends from tails) with head_valid[256] and tail_valid[256] in flops. The pair
stage handles one half per cycle. If the other half is present, the pair is
sent and the other flag is cleared. Otherwise the half is written and its own
flag set. The flags are updated in the cycle of the write, so a half that
follows in the next cycle finds the first (Design review, DR-8). Pairs of
kind 0 and formed pairs never use the table. It sees one write and one read
for each straddled pair with halves, and at most one access per cycle on
each macro (Design review, VR-2).

The stored half is read ahead, so that a straddled pair leaves on ``pair_*``
in the cycle an aligned pair of the same beat would:

* When the primary record is a half, the beat that carries it is read from
  the register file in C0, and its data arrives in C1. If the other half's
  flag is set in C1, the other half's macro is read at the slot in that cycle,
  and the word is on the macro output when the beat enters the pair stage in
  C2. This covers a half written up to and including C0.
* A half written in C1 is forwarded. The pair stage keeps the slot and word of
  the half it stored in the previous cycle in a store register, and a half
  that finds its slot there takes the word from it.
* A half whose other half is present but was neither read ahead nor
  forwarded, such as one that waited in the queue, reads the table when the
  pair stage serves it, and its pair leaves one cycle later. A waiter's half
  is never read ahead.

Each macro of the half table has one port, shared by the read ahead and the
pair stage, which writes a half or reads the other half of one that was not
read ahead. The pair stage goes first. A read ahead that meets it on the same
macro is not made, and its half is read in the pair stage.

A word read ahead must stay on its macro's output until its half has been
served, because a later read ahead on that macro would replace it with
another slot's word. The RTL keeps this as follows:

* A read ahead is made only for the line's own record, never for a waiter,
  and the own record is the first record its beat serves. The word is used
  only if the beat enters the pair stage in the next cycle straight from the
  read stage. Otherwise the half reads the table when the pair stage serves
  it.
* The half is then served in the first cycle with room on the pair output.
  While it waits for that room, no read ahead is made on either macro.

A half whose word was read ahead thus never waits behind another record of
its beat, and the word is held until the half is served (Design review,
PM-2).

A line whose tag is not busy is dropped with UNKNOWN_TAG. A line whose framing
flag is set is dropped with FRAMING, and the waiters that its lookup claimed
are freed without being served, so their requests go unanswered like its own.
The marker line clears ``await_marker``. A low ``rw_ready`` stalls the head,
and a low ``pair_ready`` the pair stage.

Reorder buffer
--------------

The ROB has 1,024 positions, allocated at the tail in output order before the
line is requested. The oldest element always has room, and responses do not
wait for space. ``alloc_ready`` is registered and high while at least eight
positions are free. Each position has written, keep and eov flags in flops.
An allocation covers up to eight positions of one column request, which may
hold the ends of two lists. It sets keep for list elements, sets written for
an empty position at once, and sets eov on each position that its
``alloc_eov`` mask marks, one bit per allocated position. A four-entry queue
of command last positions gives eoc.

Position p lives in bank p[2:0] at row p[9:3], and the up to four words of one
line land in four banks. Each bank has a four-entry write queue. Per cycle a
bank serves a read if the reader wants one, else its oldest queued write, and
a position's written flag is set when its write reaches the macro.
``rw_ready`` is registered and high while each bank queue has room for one
more write.

The reader takes two consecutive written positions per cycle from the head.
It takes the head alone only when the head is a command's last position,
which ends the beat, so every beat of a command but its last carries two
slots. Otherwise a written head waits for the position after it. Read data is
registered, then passes a two-entry skid buffer and the ``nbr`` output
register. The output register is reset by the core reset alone, and the rest
of the ROB by either reset.

After a memory reset the ROB closes the aborted commands. Whenever the oldest
queued command is aborted and nothing else is pending in the ROB pipeline, it
emits one closing beat (keep 00, eov 00, eoc 1). Each eoc beat taken at
``nbr_*`` retires the oldest queue entry.

FIFOs
-----

The response FIFO holds 32 lines of two beats in four ``regfile_64x64`` side
by side (256 bits). The mem side registers ``mem_rsp_*`` at the edge and
writes beat 0 and beat 1 of a line into rows {line, 0} and {line, 1}. The
line's flags (tag, marker, framing_err) are kept in flops, and framing_err
records a framing fault as defined in the Gather engine interface, section
Memory port. The write pointer is a 6-bit Gray count of lines and advances
after the second beat. ``mem_rsp_ready`` is a flop, held high only while at
least four lines are free or while the side drains.

The request FIFO holds 32 entries of {line, tag} (40 bits, with the upper 6
bits of the 46-bit regfile written as 0) under Gray pointers. Its full flag
is a flop, set when the FIFO will hold 32 entries after the cycle's push, as
seen through the synchronised read pointer. The fill is formed from the
registered pointers, and the push only selects between the two outcomes. The
mem side moves the head into the ``mem_req`` output register when that
register is empty or being taken and the side is not in DRAIN.

The mem side counts a line as outstanding from the cycle its request is loaded
into the output register until the second beat of its response arrives. The
count is reset by ``mem_rst_n`` alone. It drives the drain and the marker
described under Resets.

Registers
---------

``cfg_regs`` holds the registers and counters on core_clk and a Wishbone slave
on cfg_clk. The two meet through a four-phase handshake:

* The cfg side, in IDLE, latches adr, we, sel and wdat on cfg_cyc and cfg_stb,
  raises req and waits in WAIT_ACK. These held fields have no reset, so that a
  cfg reset leaves them as they are while the core may still use them.
* The core side sees req through a synchroniser. When req is high, ack is low
  and the core is out of reset, it performs the access in one cycle, holds the
  read data and sets ack.
* When the cfg side sees ack it gives ``cfg_ack`` for one cycle with the held
  read data, unless the access was withdrawn, drops req and waits in WAIT_LOW
  until ack falls.
* The core clears ack once req is low.

The cfg side reads cfg_cyc and cfg_stb at the pins, besides their input
register, at every edge from the latch to the acknowledge. If either is low at
one of these edges the access is marked withdrawn, and the acknowledge is
given only while both are high. One edge of cfg_stb low therefore ends an
access, and the next access never takes its acknowledge. The core may still
perform a withdrawn access.

The core's ack flop is reset by the core reset and by the cfg reset, and its
read-data hold register by neither. The cfg side sees the core reset as
core_busy_rst registered once on cfg_clk. If it sees the core in reset while
in WAIT_ACK, it drops req, goes to RETRY_LOW and waits for ack to fall.
It then goes to RETRY_REL and waits for the core reset to end, and raises req
again as it returns to WAIT_ACK. An access that was pending at the core reset
is therefore performed once more after it and acknowledged only then. The
request is dropped during the retry so that a core already out of reset, which
may have performed the access and raised ack, lowers ack again.

Dependent loop
==============

The loop runs from a row-pointer pair leaving the response FIFO to its first
column-index request entering the level-2 window. When the generator is
waiting for that slot and nothing contends, it takes five core cycles, for an
aligned pair and for a straddled one alike. The cycles are counted from C0,
the regfile read of the beat that carries the pair, or of the beat that
carries the later half of a straddled pair.

=====  ===========  ==========================================================
Cycle  Unit         Work
=====  ===========  ==========================================================
C0     rsp_extract  regfile read of the beat, with the line popped after its
                    last useful beat
C1     rsp_extract  beat data from the regfile, registered into the pair
                    stage, and the stored half read ahead for a straddled
                    pair
C2     rsp_extract  pair words picked, joined with the stored half (from the
                    macro output or the store register), and registered on
                    ``pair_*``
C3     addr_gen     ``pair_valid``, the pair taken by the bypass, column word
                    and degree registered in the current-list register
C4     addr_gen     first column request formed, its positions allocated
                    (with ``rob``) and registered in the allocation register
C5     sort_window  level-2 request on ``in_valid``, taken by the window with
                    its merge compare
=====  ===========  ==========================================================

The window then takes two more cycles (its compare and write stages) before
the entry can be chosen, and issue takes it from its second cycle in the
output register. The loop starts at the data read, because the line's
record and its waiters have been looked up one line ahead. A pair from a
waiter's record leaves after the records served ahead of it in its beat.

The five cycles hold for one pair without contention. The other pairs of the
same beat leave with it on the second lane or after it, and they wait behind
it at the generator, which is contention (Design review, VR-4). So does a
pair whose beat waits in its stage's queue.

A formed pair counts from C0 of the beat that carries the later of its
neighbours' pairs. When its first end waits in the formed-pair register, the
pair loads from the lane of the later end in C3 and keeps the five cycles.
When that beat also carries the pair before and that pair's list ends at
word 7, the two requests cannot join, and the formed pair's request follows
the other by a cycle, which is contention.
A formed pair whose ends took the table path takes three cycles more (the
table write, the table read and the result register).

The testbench measures both loops on an idle engine, as the cycle in which
the level-2 window takes the vertex's first column request (``in_valid`` and
``in_ready``) minus the cycle of C0 (``rl_rd_en`` of that beat):

=========================  =========  =========================================
Figure                     Goal       Pair
=========================  =========  =========================================
``loop_cycles_aligned``    at most 5  both words in one row-pointer line
``loop_cycles_straddled``  at most 5  pair starting in word 7, the worst case
                                      over both orders in which its lines
                                      return, with 0 to 7 idle mem_clk cycles
                                      between them
=========================  =========  =========================================

Both are measured by ``+test=loop``. Release 1.0 gave 5 cycles for both, the
straddled pair with its later half read from the regfile 1 to 8 cycles after
the earlier one.

The extra bench's ``formed_loop`` run (``make bench-formed``) measures formed
pairs in the same way. It gave 5 cycles in all 28 cases with line L first,
and with line L + 1 first 5 in 17 cases and 6 in the 11 cases in which the
pair before took the window the cycle ahead (``formed_loop_free_cycles`` 5).

Memories
========

Each macro is instantiated through a wrapper. The kit's views are typical only
(218 ps clock to output, 50 ps setup and hold). Timing carries a 10% derate on
them, and all SRAM timing figures in this document and in the run records are
estimates.

==================  =================  =====  ===============================
Use                 Macro              Count  Content
==================  =================  =====  ===============================
level-1 half table  fakeram_256x64     2      starts from heads (A) and ends
                                              from tails (B), row slot
level-2 table       fakeram_256x64     2      start and end of completed
                                              pairs beyond the pair buffer's
                                              reach and of formed pairs, row
                                              slot
ROB banks           fakeram7_128x64    8      column indices, bank p[2:0],
                                              row p[9:3]
line tracker        fakeram7_64x28     2      tag records, bank tag[0], row
                                              tag[5:1], rows 0 to 31
response FIFO       fakeregfile_64x64  4      32 lines of two beats, row
                                              {line, beat}, one word per macro
request FIFO        fakeregfile_32x46  1      {line, tag} of 32 requests
==================  =================  =====  ===============================

The SRAMs have one port. Their arbitration is:

* level-1 half table: only straddled halves use it. The pair stage goes
  first with a write of its own half or a read of the other, and a read ahead
  that meets it on the same macro is not made, nor one while a half whose
  word was read ahead waits for room on the pair output,
* level-2 table: the generator's read goes first, then a pair write, then
  the macro's write of a formed pair's end. A write that waits goes into the
  hold register or the macro's write queue, and the pair lanes close while
  either holds anything,
* ROB banks: the reader goes first, and a write waits in its bank's queue,
* tracker: the extraction read goes first, and issue takes only a tag of the
  other bank.

The regfiles have a write port and a read port on different clocks and need no
arbitration. A regfile row is not read on the edge that writes it, because the
read side sees a line only after its write pointer has crossed.

Crossings
=========

Only these signals cross between clock domains:

* the Gray write and read pointers of the response FIFO and the request FIFO,
  each through a two-flop synchroniser (``sync_2ff``). The line flags and the
  regfile data are read only behind a pointer that has crossed.
* req and ack of the register handshake, each through a two-flop synchroniser.
  The cfg side holds adr, we, sel and wdat while req is high, and the core
  holds the read data while ack is high.
* the raw resets, each through a ``reset_sync`` in each domain that uses it.

No other signal, status bit or counter crosses.

Resets
======

The three reset pins are active low and asynchronous. Each domain builds its
resets from them in a ``reset_sync`` (asynchronous assertion, two-flop
release, active-high output). All other flops have a synchronous reset,
because no ASAP7 scan flop has an asynchronous one.

An asserting reset reaches the flops of one register at different times, so
a register that it clears may take part of an update at the first edge, and
is cleared at the next. A register that it steers without clearing could keep
such a mix. That logic therefore reads the reset registered once in its own
domain (``rst_copy`` of the ``reset_sync``), which changes only at a clock
edge, and acts one edge later:

* pipe_rst: the ``nbr`` output register and its valid, the command queue's
  abort flags, ``cmd_ready``, the MEM_RESET flag and the merges counter's
  joins,
* memfifo_rst: the request output register, the outstanding count and
  ``mem_rsp_ready``,
* core_rst: the read-data hold register of the handshake,
* cfg_rst: the latch of the handshake's held fields,
* core_busy_rst: the cfg side's state, req, ``cfg_ack`` and ``cfg_rdat``.

The held adr, we, sel and wdat of the handshake and the read-data hold
register have no reset, so that no reset changes them while the other side
may still read them. The edge at which each port stops is given in the Gather
engine interface, section Resets at the ports.

=============  ======  =======================  ==============================
Reset          Domain  Asserted by              Clears
=============  ======  =======================  ==============================
core_rst       core    core_rst_n               command queue, ``nbr`` output
                                                register, command bookkeeping,
                                                registers and counters, the
                                                core's ack flop
pipe_rst       core    core_rst_n or mem_rst_n  frontier fetch and buffer,
                                                address generation, windows,
                                                issue, tags, tracker state,
                                                waiter pool, extraction, ROB
                                                contents, core halves of both
                                                FIFOs
cfgh_rst       core    cfg_rst_n                core half of the handshake
mem_rst        mem     mem_rst_n                port flops, outstanding count,
                                                drain state
memfifo_rst    mem     core_rst_n or mem_rst_n  mem halves of both FIFOs, and
                                                it starts DRAIN
cfg_rst        cfg     cfg_rst_n                Wishbone side and cfg half of
                                                the handshake
core_busy_rst  cfg     core_rst_n               nothing, its registered copy
                                                tells the cfg side that the
                                                core is in reset
=============  ======  =======================  ==============================

Each reset alone
----------------

* A core reset clears the whole core domain and both FIFOs. The mem side's
  port logic keeps its state. A request on offer at ``mem_req_*`` stays on
  offer until taken, and the outstanding count is kept.
* A memory reset clears the mem side, both FIFOs, the tracker and the gather
  pipeline, because the lines in flight are lost. The command queue, the
  ``nbr`` output register, the command bookkeeping and the registers are kept.
  The beat on offer at ``nbr_*`` completes. Each accepted command whose last
  beat has not been offered is then closed by one beat of keep 00, eov 00 and
  eoc 1, including a command that was partly output, and MEM_RESET is set. A
  command whose last beat was on offer completes with that beat and gets no
  closing beat.
* A cfg reset clears the Wishbone side and both halves of the handshake. The
  registers keep their values.

Resets together act as the union of the above. A core reset with a memory
reset leaves no command to close, since the queue is cleared. MEM_RESET is set
when the gather pipeline is reset while the registers are not. It stays clear
after a core reset alone and after a memory reset that lies wholly inside a
core reset.

From the edge that the Gather engine interface gives for it under Resets at the
ports, no port accepts a transfer while the logic behind it is in reset. The
response port keeps taking beats during a core reset because the logic that takes them,
the outstanding count and the drain, is reset by ``mem_rst_n`` alone. The
outcome at each port is listed in the Gather engine interface, section Resets
at the ports.

Marker
------

The lines that the controller owes survive a core reset, and a request on
offer stays there. We resynchronise the two sides through a marker line:

* Whenever ``memfifo_rst`` has been asserted, the mem side enters DRAIN. It
  takes and drops response beats, still counting them down, and loads no
  request.
* Once ``memfifo_rst`` is released, the count is zero and no request is on
  offer, the mem side writes one marker line into the response FIFO and leaves
  DRAIN.
* ``pipe_rst`` sets AWAIT_MARKER in the core. While it is set, ``cmd_ready``
  is low and issue sends nothing. It clears when extraction pops the marker.
* A further reset of either kind restarts both the drain and the wait.

Because the count starts when a request is offered, a request held on offer
through a core reset is waited for like any taken one. After a memory reset
the count is zero and the marker follows as soon as the reset is released. If
the controller loses requests, only ``mem_rst_n`` clears the count.

Minimum length
--------------

Each reset must be held low for at least 60 ns, six cfg_clk cycles. That is
60 core_clk and 66 mem_clk cycles, far more than the two-flop release of each
``reset_sync`` and the synchronous clear of the pipelines need. The memory and
cfg resets take the same minimum.

The longest chain that a reset starts is the retry of a register access under
a core reset. The cfg side sees the core in reset through its own
``reset_sync`` and the registered copy, which release three cfg_clk cycles
after the pin, so near the
end of a reset the core may already have performed the access and raised ack.
Because the cfg side drops req on entering RETRY_LOW, the core lowers ack, and
the retry completes for a core reset of any length. With req held high it
could wait in RETRY_LOW for good, but only after a core reset shorter than one
cfg_clk cycle.

The run ``+test=reset_edge`` checks the port at the minimum length. It offers
a read of ID and a write of SCRATCH, read back, at each of the three cfg_clk
edges before and the three after the end of the reset. The end is placed at
11 points across the cfg_clk cycle, at three phases between cfg_clk and
core_clk, 396 accesses in all. Every access must be acknowledged within 16
cfg_clk cycles of its offer, with the right data.

Modes
=====

=====  =========  =======  ===================================================
Mode   scan_mode  scan_en  Clocks
=====  =========  =======  ===================================================
func   0          0        core_clk, mem_clk and cfg_clk
shift  1          1        scan_clk in all three domains
=====  =========  =======  ===================================================

Each functional clock passes a ``clock_mux`` (scan_mode selects scan_clk). The
mode changes only while the clocks are stopped, because the muxes are not
glitch-free. Constraints are written for both modes.

Errors
======

Six sticky bits in the ERROR register record faults. None of them stops the
engine.

===  ============  ======================  ===================================
Bit  Name          Effect                  Cause
===  ============  ======================  ===================================
0    PAIR_ORDER    empty list              a pair with end below start
                                           (unsigned)
1    ADDR_WRAP     fetch goes on at the    a word-address sum that a fetch
                   wrapped address         uses and that wraps modulo 2^37,
                                           including an rp[v] with any of
                                           bits [63:37] set. An empty list or
                                           a pair out of order sets none,
                                           also when its rp[v] has bits
                                           [63:37] set or cbase + rp[v]
                                           wraps
2    VERTEX_RANGE  empty list, no fetch    a vertex ID with any of bits
                                           [63:37] set
3    UNKNOWN_TAG   line dropped            a response line whose tag is not
                                           in flight
4    FRAMING       line dropped            a line with a framing fault (see
                                           Gather engine interface, Memory
                                           port)
5    MEM_RESET     open commands closed    a memory reset while the registers
                                           are out of reset
===  ============  ======================  ===================================

Note that a dropped framing line leaves its request unanswered. The command
that waits for it stalls until a memory reset closes it.

Size
====

The 19 macros take 6,912 um2: four fakeram_256x64 of 16.72 x 42.0 um (2,809
um2), eight fakeram7_128x64 of 16.72 x 21.6 um (2,889 um2), two fakeram7_64x28
of 14.63 x 6.0 um (176 um2), four fakeregfile_64x64 of 8.36 x 28.0 um (936
um2) and one fakeregfile_32x46 of 6.08 x 16.8 um (102 um2).

Revision 1.1 is planned at about 125,000 cells. Synthesis of its final RTL
gave 142,304 cells, 30,266 of them registers, which is 17,304 cells above the
plan, most of them in address generation (run record short-list rate,
Synthesis of the final RTL). Release 1.0 was planned at about 100,000 cells.
Its trial synthesis at ``WINDOW_DEPTH`` 16 gave 102,034 cells, 22,519 of them
registers. The release outline was frozen from it, with cells and macros at
53% starting utilization and the core at 1.1:1, as a core of 209.898 x
190.890 um (40,067 um2) in a die of 214.218 x 195.210 um.

The large flop groups, counted from the widths in this document, are:

===============================  ======  =====================================
Group                            Flops   Count
===============================  ======  =====================================
sort window entries              2,816   2 x 16 x 88 (valid, line, record,
                                         stamp, age, hit)
sort window age matrices         240     2 x 120
frontier buffer                  5,504   128 x 43
ROB position flags               3,072   1,024 x 3
ROB write queues                 2,304   8 x 4 x 72 (valid, row, word)
level-1 slot records             1,280   256 x 5
done, head_valid, tail_valid     768     3 x 256
in-flight line table             2,304   64 x 36 (line, level, open)
waiter pool                      416     16 x 26
level-2 pair buffer              1,032   8 x 129 (valid, start, end)
pair stage                       314     256 + 58 (beat, beat number,
                                         record, two waiter masks, pair
                                         position, read-ahead flag)
total of these groups            20,050
===============================  ======  =====================================

The last four groups came with the merge in flight and are not in the trial
synthesis. They add 4,066 flops and their logic, which must place in the
frozen outline.

The table counts release 1.0. Revision 1.1 replaces the eight-entry pair
buffer with one of 44 entries of 53 bits (valid, column word, 12-bit degree
and three flags), 2,332 flops. It adds the level-2 table's hold register and
write queues, its two result registers, a second beat queue in extraction, a
second pair lane and the generator's next-list register. Their flops are in
the revision's synthesis figure above, and every macro keeps its size.

Floorplan
=========

::

                              north: cfg_*
          +---------------------------------------------------------+
          | registers        L1A   L1B   L2A   L2B        RF    P  |
          |                                               RF    P  |
   west   | output  ROB ROB                               RF    P  |   east
   cmd_*  | skid    ROB ROB   windows, issue   TRK TRK    RF    P  |   mem_req_*
   nbr_*  |         ROB ROB   extraction                  RQ    P  |   mem_rsp_*
          | intake  ROB ROB   address generation                P  |
          +---------------------------------------------------------+
          core_clk (southwest corner)           south: scan_*

   L1A, L1B, L2A, L2B   level-1 half table and level-2 table (fakeram_256x64)
   ROB                  reorder buffer banks (fakeram7_128x64)
   TRK                  line tracker banks (fakeram7_64x28)
   RF, RQ               response and request FIFO regfiles
   P                    mem_clk port flops

The placement follows the data flow:

* The regfiles stand in a column near the east edge, pins facing west, behind
  a band of mem_clk port flops along the edge.
* The tracker and the four descriptor tables sit near the extraction logic in
  the east half, because the dependent loop runs through them.
* The ROB banks form a 2 x 4 block west of centre, between extraction and the
  west output.
* The pins follow the sides given under Ports, with each clock pin on the side
  of its interface. core_clk enters at the southwest corner, where the tile's
  clock grid sets it.

The macros have their pins on the west edge on M4 and block M1 to M4.
Signals cross them on M5 and above. Each macro keeps a halo and a channel wide
enough for its pins. Rows beside a macro are at least 14 um tall or blocked,
because shorter rows get no tap cells.

Clocking
========

========  ======  ================  =================  =======================
Clock     Period  Entry             Setup uncertainty  Reaches
========  ======  ================  =================  =======================
core_clk  1.0 ns  southwest corner  30 ps              core domain, macro
                                                       clock pins, regfile
                                                       read sides
mem_clk   909 ps  east edge         27 ps              FIFO mem sides and port
                                                       flops only
cfg_clk   10 ns   north edge        300 ps             Wishbone side of the
                                                       registers
scan_clk  10 ns   south edge        300 ps             the clock mux of each
                                                       domain
========  ======  ================  =================  =======================

Hold uncertainty is 8 ps on all clocks. All targets hold at SS with OCV, and
hold is also met at FF.

core_clk runs from its mux in the southwest corner along a trunk on upper
layers with a non-default rule and feeds the register tree. Insertion delay is
at most 350 ps from the port, because the neighbours' trees are balanced to
it, and skew is at most 80 ps across flops that carry no scheduled offset.

The macro clock pins lie mostly east, far from the entry, and would clock
late. They hang on a short branch of their own and are scheduled early by up
to 100 ps, which gains read time after the 218 ps clock-to-output and hold
margin at their inputs. Offsets are allowed only at macro pins and loop
registers, each within 100 ps of the balanced arrival. Each offset goes into
the offset table with its endpoint, the path it closes and that path's slack
with and without it, and the routed tree must match each entry within 10 ps.

Hold buffers must stay under 10% of the cell area at the fast corner, and SLVT
cells at most 25% of the cells.

Power
=====

The grid has M1 and M2 rails, sparse M5 and M6 straps and a mesh on M7, M8 and
M9. M8 and M9 carry power only, and the block's power pins are on M9. Signals
route on M1 to M7.

=====  ==============================  ==========================================
Layer  Core grid                       Over each macro and its 1 um halo
=====  ==============================  ==========================================
M1-M2  rails along the rows            (none; the macros block M1 to M4)
M5     0.12 um straps, 10.8 um pitch   0.12 um straps, 2.16 um pitch, to M4 pins
M6     0.288 um straps, 10.8 um pitch  0.288 um straps, 1.35 um pitch
M7     0.544 um straps, 10.8 um pitch  0.544 um straps, 2.16 um pitch, to M8
M8     1.6 um straps, 5.6 um pitch     (core grid passes over)
M9     1.6 um straps, 10.8 um pitch,   (core grid passes over)
       the block's supply pins
=====  ==============================  ==========================================

The pitch is that of a VDD and VSS pair. The macros' supply pins run along M4,
and a narrow macro (a 6 um wide regfile, a 6 um tall tracker bank) falls
between two core straps on M7, so each macro has its own stack of straps up to
M8, and M8 is dense enough that a VDD and a VSS strap cross every macro.

Static IR drop must stay within 3% per rail at SS, which is 18.9 mV at 0.63 V.
For this analysis the 256x64 macros take 1.5 mW each and the other 15 macros
1.0 mW each, 21 mW in all. The sign-off command adds these figures to each
macro's Liberty power under the workload, so its analysis carries 90 mW of
macro power; the grid meets the limit with that.

Scan
====

Scan is inserted after the floorplan. The RTL ties ``scan_out`` to 0 and
leaves ``scan_in`` and ``scan_en`` unread.

* The flops are swapped to SDFH scan flops after the floorplan and stitched by
  placement after a first global placement.
* There are eight chains, split by domain, and no chain crosses a clock tree.
  Chains 0 to 5 are on core_clk, chain 6 on mem_clk and chain 7 on cfg_clk.
* No chain ends on the first stage of a synchroniser, to keep that stage's
  output loaded by its second stage alone.
* The two flops of each ``reset_sync`` stay as they are, since they have an
  asynchronous reset.
* Any clock gate takes ``scan_en`` on its test pin.

A shift simulation through all eight chains checks the stitching.
