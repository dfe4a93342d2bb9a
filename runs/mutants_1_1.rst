=================================
Mutants on the revision 1.1 RTL
=================================

The first mutant run on the revision 1.1 RTL caught 25 of the 30 mutants drawn over all modules,
one short of the bar of 26, and 17 of the 20 drawn in control logic, against a bar of 14. We
added two runs to the extra bench (``tb/gather_engine_extra_tb.sv``), which now has nine. The
design and the draw are unchanged.

The extra bench can now close the memory request port. It holds the engine's ``mem_req_ready``
and the model's ``mem_req_valid`` low from a mem_clk edge on, which the engine sees as a
controller that takes no requests and the model sees as no request.

New runs
--------

``window_merge`` fills the waiter pool before a level-1 continuation reaches the window. Nineteen
requests for one vertex in row-pointer line L, which is held at the memory, give one fetch,
sixteen waiters and two fetches again. The port is then closed, and the fillers (one vertex in
each of 44 to 54 further lines) fill the request FIFO, so issue stops with a filler presented and
the rest in the window. Vertex u of command P and vertex u + 1 of command Q then reach the window
60 cycles apart, and Q's request continues P's (next slot, first word at P's last word, same
line M). The run checks that L is fetched three times, which shows the pool was full, and that M
is fetched exactly once, since the window must merge Q into P's entry (Gather engine
specification, Sort windows and Issue and tracker). Left apart, the second request finds M in
flight and no free pool entry, and M is fetched twice. Each of the eight rounds has its own filler
count, so P's entry differs between rounds, and with 51 fillers P takes entry 15.

``queued_waiter`` puts a level-1 waiter in pool entry 0 and sends its beat through the pair
stage's beat queue. Command A asks twice for vertex 8x + w, so the second request attaches to
line X in entry 0. Command B fetches line Y with four waiters of its own, which keep the pair
stage busy. Y and X are held and let out back to back. Round 0 queues X's beat 0 in the second
queue entry, round 1 its beat 1, and round 2 its beat 0 in the first entry behind a Y with beat 0
alone. The scoreboard checks every element, and the run checks that X followed Y at the next
edge.

Each new check fails on a planted input in ``make bench-extra-plants``, which caught 21 of 21:

==============  ===========  =========================================================
Run             Plant        Message
==============  ===========  =========================================================
window_merge    element      slot 0 got keep 1 eov 1 data ...e7, expected ...e6
window_merge    open_port    44 fillers, line M was fetched 2 times, expected once
window_merge    pool_open    44 fillers, line L was fetched 1 times, expected 3
queued_waiter   element      slot 1 got keep 1 eov 0 data ...13, expected ...12
queued_waiter   spaced       round 0, line X did not follow line Y back to back
==============  ===========  =========================================================

``open_port`` leaves the port open, so P is issued before Q arrives. ``pool_open`` sends 12
requests for L, so the pool keeps free entries. All nine runs pass in ``make bench-extra``, the
longest (window_merge) in 0.23 s.

Mutants
-------

The sign-off netlist of the first run in this record marks each mutant at one cell. Mutant 30 is
the compare of entry 15 alone, and mutant 26 is the write of ``g_queue[1].beat[1]`` in the branch
where entry 0 leaves. We built the extra bench of commit d159300 on that netlist (the run
folder's build command with our own object folder) and ran each survivor with
``+signoff_mutant=N``:

=======  ========================================  ==========  =====================================
Mutant   Change                                    First run   Extra bench of d159300
=======  ========================================  ==========  =====================================
30       level-1 merge compare of entry 15 at 0    survived    window_merge fails, M fetched 2 times
26       waiter bit 0 lost on entry 1 write        survived    passes
7        tracker bank 1 written when idle          survived    passes
18       ROB bank 7 write enable at 1              survived    passes
11       reset value of a read-pointer sync flop   survived    passes
=======  ========================================  ==========  =====================================

The same netlist with no mutant (``+signoff_mutant=150``) passes window_merge. A hand-made RTL
copy with the entry-15 compare at 0 was caught at 51 fillers too, in a trial with rounds of 44 to
51 fillers.

We read the RTL for the survivors that no run catches:

- 26: the mutated write keeps a beat only when a beat enters the row-pointer queue while both
  entries are full and entry 0 leaves. The read side reads a beat only when
  ``valid[0] + valid[1] + q_in <= depart + 1``, so that state is never reached and the written
  entry is never valid. Hand-made copies that clear the bit on every write of entry 1, or on every
  write of entry 0 from the read stage, hang queued_waiter, so the run covers the reachable writes.
- 7: when no fetch is granted, the tracker write tag is the offered free tag of the bank chosen,
  and bank 1 is chosen only while its offer is valid. The extra write goes to a free tag's row,
  which is written again at its issue before any read.
- 18: the ROB macro returns a row's old contents on a write, so a read of bank 7 still gives the
  right data and the write lands in the row just read, which is free until it is allocated and
  written again.
- 11: the wrong reset value lasts until the synchroniser's first two core_clk edges after reset,
  before any request can reach the request FIFO.

In control, 92 (ROB bank 2 always enabled) adds reads whose data the read stage never samples,
101 (the level-1 window's ``out_hit`` loaded in every cycle) changes only the ``row_hits``
counter, and 103 (the pair stage never takes a beat in the cycle it finishes one) costs a cycle
per row-pointer beat. No bench checks ``row_hits`` against a model, and no rate run is sensitive
to 103. Both are weaknesses of the benches, not of the design.

Sign-off
--------

``signoff run signoff/gather_engine.toml -j 3 --only design,mutants --out build/signoff/mutants``
on commit a4af483 (before the filler rounds), 1,684 s:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1684 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

Its survivors were 7, 11, 18, 26 and 30 (all) and 92, 101 and 103 (control). That run's
window_merge had one filler count, which left P in a low entry and missed mutant 30.

The same command with ``--out build/signoff/mutants_2`` on commit d159300, 1,627 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1627 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

Mutant 30 is now caught, so the all draw has 26 of 30 and control keeps 17 of 20. The survivors
are 7, 11, 18 and 26 (all) and 92, 101 and 103 (control).

On the frozen RTL
-----------------

Both runs above judged the RTL of commit 85f9b49, before extraction's timing work, the formed-pair
register and the pause fix. The draw comes from each expression's text, and on the frozen RTL it
drew a new mutant at the formed-pair register, so the CI rehearsal of commit ``cbe5c32`` (the
function step of ``make ci``, ``--only lock,design,bench,coverage,mutants,goals``, 1,098 s)
gave:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1098 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

``window_merge`` still catches the level-1 window's merge compare (now number 31). The new
survivor, 29, holds bit 0 of ``rd_seq1`` at 0 in the register's compare with the generator's
second slot (``part_at1`` in the address generator). By our reading it only moves a formed pair
that waits in the register for an odd second slot to the cycle in which that slot becomes the
first, one cycle later, and on an even first slot it also raises the second slot's hit, which the
first slot's load goes ahead of. No run of the sign-off benches resolves one cycle of a formed
pair, and ``make bench-formed``, which does, is a probe build that the mutant check does not run.
The row ``gather_engine:mutants:all`` in ``signoff/pending`` holds the miss with this figure. The
other survivors are 7, 11, 18 and 26 (all) and 92, 101 and 103 (control), as before.

Not checked
-----------

The new runs were not run in the four-state simulator (``make bench-extra-four-state``). Mutant 26's
reasoning, mutant 7's and mutant 29's were not proved, and no test for mutant 29 was written. The control draw was not changed by the new runs.
