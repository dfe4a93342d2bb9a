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

A run for mutant 29
-------------------

The reading above was incomplete. With ``rd_seq`` even, the changed compare matches the formed
pair's slot against ``rd_seq`` as well as the true ``part_at0`` does, so when the formed pair loads
as the first slot, the second slot loads the same list, unless its own pair is ready earlier in
the load order (pair buffer, result registers, its own lane). The slot after a formed pair has its
pair in hand by then, because that pair brings one end of the formed pair, except where it does
not fit the pair buffer's form. Such a pair goes to the level-2 table, which is read in slot order,
and a formed pair in the register is never read, so while the formed slot is ``rd_seq`` no read
goes out for the slot after it (Gather engine specification, Address generation). The mutant then loads the
formed pair's list into that slot, and the output carries the wrong elements.

The extra bench's new run ``formed_table`` builds this case. Each round takes vertices 8a+6, 8a+7
and 8a+8 in one command. The pair of 8a+7 straddles lines a and a+1 and is formed from its
neighbours' pairs. The list of 8a+8 starts at rp = 4095 and has three elements, so it crosses
4096 and its pair goes to the table. One of the two lines is held until the other has come back
and 60 cycles have passed. Slots count from 0 after reset, one for each vertex, so the four rounds
put 8a+7 on slots 1, 4, 7 and 10, with the head line a first in rounds 0 and 1 and the tail line
a+1 first in rounds 2 and 3. The scoreboard checks every element, and the run checks that the held line came back
second. Both checks fail on a planted input in ``make bench-extra-plants``, which caught 25 of 25:

==============  ===========  =========================================================
Run             Plant        Message
==============  ===========  =========================================================
formed_table    element      slot 0 got keep 1 eov 0 data ...40, expected ...41
formed_table    swapped      round 0, the tail line of vertex 23 came back first
==============  ===========  =========================================================

``swapped`` holds the line that should come back first. All eleven runs pass in ``make
bench-extra``, ``formed_table`` in 0.05 s.

We built the extra bench of commit 677728d on the netlist of the sign-off run ``mutants_before``
below (the run folder's build command with our own object folder) and ran ``formed_table`` with
``+verilator+seed+1 +verilator+rand+reset+1`` as the mutant check does:

=====================  ===========================================================================
``+signoff_mutant``    ``formed_table``
=====================  ===========================================================================
29                     fails in round 1 (slot 4, line a first), where the list of 8a+8 carries
                       the five elements of 8a+7 (8 mismatches, element counter 38 against 36)
150 (none)             passes
7, 11, 18, 26          pass
=====================  ===========================================================================

A hand-made RTL copy with the same change fails the same way, with every mismatch in round 1. Rounds
0 and 2 put the formed pair on an odd slot, where the mutant only delays it by a cycle, which the
run does not see. In round 3 the pair of 8a+6 completes the formed pair while ``rd_seq`` is still
the odd slot before it, so the changed compare is not used.

Sign-off runs on the frozen RTL, each with
``signoff run signoff/gather_engine.toml -j 3 --only design,mutants --out build/signoff/NAME``:

==============  =======  ==================  ==================  ========  =======
NAME            Commit   All modules         Control             Time      Verdict
==============  =======  ==================  ==================  ========  =======
mutants_before  32eb0b6  25 of 30 (83.3 %)   17 of 20 (85.0 %)   1,719 s   OPEN
mutants_after   2aa129e  26 of 30 (86.7 %)   17 of 20 (85.0 %)   1,711 s   FAIL
==============  =======  ==================  ==================  ========  =======

``mutants_before`` confirmed that 29 is the formed-pair compare:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1719 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   note: survivor 29 (all): rtl/addr_gen.sv:806: u_addr_gen.rd_seq1[0] stuck at 0 in
         'part_seq == rd_seq1[SLOT_W-1:0]', in the logic of u_addr_gen.part_at1

``mutants_after`` caught it with ``gather_engine_extra_tb.test=formed_table``, and its only
failure is the pending row that no longer has a miss under it:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1711 s
           fail pending/all: nothing fails under the pending row gather_engine:mutants:all: remove the row
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

Its items read ``all``: 86.667 % (at least 85), 26 of 30 caught, and ``control``: 85 % (at least
70), 17 of 20 caught. The survivors are 7, 11, 18 and 26 (all) and 92, 101 and 103 (control). The
row ``gather_engine:mutants:all`` must be taken out of ``signoff/pending`` with this change. Some
of the other mutants were decided by another run of the locked bench in the second run, or moved
between hung and failed, and none of them survived.

Not checked
-----------

``window_merge`` and ``queued_waiter`` were not run in the four-state simulator (``make
bench-extra-four-state``). ``formed_table`` was run there alone with the extra bench's files and
passed. Mutant 26's reasoning and mutant 7's were not proved. No run sees the odd-slot delay of
mutant 29, so a change that only delays a formed pair by a cycle would still survive. From the
ports, ``formed_table`` does not check that the pair of 8a+7 was formed. The mutant's failure in
round 1 shows that it was on this RTL. The control draw was not changed by the new runs.
