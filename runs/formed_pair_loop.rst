Dependent loop of a formed pair
===============================

In revision 1.1 a straddled vertex whose neighbours in the command have the IDs on either side of
it sends no row-pointer request. Its pair is formed in the level-2 table from the end of the
previous vertex's pair and the start of the next one's, and the generator reads it back. The
bench's own loop run takes a single vertex, which never forms its pair, so it does not time this
path. The statement of work allows at most five core cycles from a pair leaving the response FIFO
to its first column request entering the level-2 window, without contention, for straddled pairs
too (Dependent loop).

We measured the path with ``formed_loop`` in the extra bench, built with the probes by ``make
bench-formed`` (commits 8dacfe5 and 02abe49 on top of ebd3a00, RTL unchanged).

Set-up
------

Row pointers have degrees 1 to 5 in a fixed pattern, and the column array starts at word 3. Vertex
8a+7 straddles line L (word 7) and line L+1 (word 0). Each case sends 8a+6, 8a+7 and 8a+8 in one
command to an idle engine, holds both row-pointer lines in the delay wrapper until both have
arrived, and then lets them out in the given order, the second 1 to 9 core cycles (plus 0, 0.3 or
0.6 ns) after the first, or 200 cycles after it. Each case takes a new vertex, so no line of an
earlier case is in flight. ``formed_loop_single`` repeats every case with 8a+7 alone.

A case counts from the regfile read (``rl_rd_en``, its line known from the read tag and
``read_beat``) of the later half, beat 1 of L or beat 0 of L+1, to the level-2 window's take
(``in_valid`` and ``in_ready``) of the first request whose line and word range hold the vertex's
first column word. The run fails if a three-vertex case did not form its pair (``derive``), if a
single one did, or if 0 to 7 idle mem_clk cycles between the two lines were not all seen in both
orders. Each of these checks was seen to fail on a planted input (``make bench-formed-plants``,
four of four caught).

Result
------

From ``make bench-formed`` at 1.0 ns::

  FAIL  test=formed_loop           0.34 s  build/tb/formed/runs/test=formed_loop.log
  pass  test=formed_loop_single    0.36 s
  FIGURE formed_loop_cycles 8
  FIGURE formed_loop_single_cycles 5
  MISMATCH at 17706.800 ns: formed_loop: dependent loop of a straddled pair takes 8 cycles, more than 5

==================  ===========  =====================  =====  ============  ============
Pair                Line first   Idle mem_clk cycles    Cases  Halves read   Cycles
==================  ===========  =====================  =====  ============  ============
formed (3 vertices) L            0 to 9                 27     2 to 10 apart 8 in each
formed (3 vertices) L            218                    1      200 apart     8
formed (3 vertices) L+1          0 to 9                 27     2 to 10 apart 8 in each
formed (3 vertices) L+1          218                    1      200 apart     8
alone               L            0 to 9                 27     1 to 10 apart 5 in each
alone               L            218                    1      200 apart     5
alone               L+1          0 to 9                 27     1 to 10 apart 5 in each
alone               L+1          218                    1      200 apart     5
==================  ===========  =====================  =====  ============  ============

The worst formed pair takes 8 cycles, three over the limit, in every order and spacing. The lone
straddled vertex still takes 5. The same ``formed_loop`` run in the four-state simulator gave 8 in
all 56 cases. ``formed_loop`` stays in and fails on its figure as a listed miss.

Cause
-----

The cycle trace of each case (``+trace``) shows one pattern per order. Cycles count from the
later half's regfile read.

=====  ===========================================  ============================================
Cycle  Alone                                        Formed
=====  ===========================================  ============================================
0      regfile read of the later beat               regfile read of the later beat
1, 2   read and pair stages of the extractor        read and pair stages of the extractor
3      pair on a lane, loaded into ``c_list``       half on a lane, written into the start or end
       (``lane_hit0``)                              macro (``half_write``), slot done
4      ``c_list`` to the allocation register        table read of the formed slot (``read_go``)
       (``chunk_go``)
5      window takes the request                     table output formed into a list, into
                                                    ``r_list`` (``t_valid``)
6                                                   ``r_list`` loaded into ``c_list`` (``r_hit0``)
7                                                   ``c_list`` to the allocation register
8                                                   window takes the request
=====  ===========================================  ============================================

The three extra cycles are the table write in place of the lane load, the table read, and the
result register. A formed pair never loads from a lane, because its other half is only in the
table.

Nothing else stands ahead of the vertex. With L first, 8a+6's request leaves the window by
cycle 3, before the last half arrives. With L+1 first, the start half comes at cycle 3 on the lane
with 8a+6's pair, which loads at once and leaves at cycle 5, in the allocation register while the
formed slot is in the table. The slot becomes the next to load (``rd_seq``) in the same cycle its
half is written, and the read cannot go earlier, so the rule that a formed pair is read only as
``rd_seq`` costs nothing here. In every case the vertex waits on its own pair's path alone.

Smallest change, not made
-------------------------

Forward the arriving half beside the table read. The generator would read the stored half of a
formed slot as soon as that half is in and the slot is ``rd_seq`` or ``rd_seq + 1`` (``rd_done``,
``rd1_done``, ``read_go``), and keep the result in ``r_list`` marked as missing its other half.
When that half comes on a lane (``cap_start`` or ``cap_end`` for the slot), the list would be
formed from the lane word and the stored half with ``near_cbase``, as ``lane_list`` is, and loaded
through the lane path (``new0``, ``new1``, ``r_pop``), while the half's table write is dropped
(``half_write``, ``slot_done``, ``pairs_waiting``). The load then comes at cycle 3 and the take at
5. The halves of a formed pair were read at least two cycles apart in every case, which leaves the
early read time to finish. Halves one cycle apart would also need the first half's lane word held
in a register for a cycle. A pair whose ends differ above the buffer's degree bits would keep the table path, as a
lane pair does. With L+1 first, the vertex's request would then follow 8a+6's by a cycle unless
the two join, which is contention that the limit excludes.

Not checked
-----------

The change above was neither made nor simulated. The bench's own loop run (``make
bench-verilator``) was not rerun, and the single-vertex figure here comes from
``formed_loop_single``. Only one graph, one core period (1.0 ns) and an otherwise idle engine were
run, and sign-off was not run.

Fix
---

The early table read described above does not reach five cycles when the halves are read two
cycles apart: the first half is written in C1, read in C2 and registered in C4, a cycle after the
other half is on its lane. We therefore keep the first end of a formed pair out of the table
altogether. ``addr_gen`` has one formed-pair register (``part_*``) and a flag per slot
(``slot_half``) that tells a first end from a second one. While the register is free, a first
end that is the only end of its cycle goes into it, with the slot whose pair will bring the other
end and the command's column base. When that pair arrives, the end on its lane completes the pair.
It loads in the same cycle through ``new0`` or ``new1``, formed as a lane pair with ``near_cbase``
and a 12-bit degree, or else waits formed in the register (full 64-bit degree) and loads from there.
Neither end is written into the table, so the slot never sets ``done`` and is never read. Ends that
find the register busy, or that share their cycle with another end, keep the table path and its
three extra cycles. Two simulation assertions check that the completing end is one the table path
would have taken and that a slot held in the register is never read from the table; each was seen
to fail on a planted wrong slot or wrong end in ``formed_loop``.

The extra bench now also counts the level-2 requests that the window takes after the later half is
read and before the vertex's request, and prints the worst loop over the cases with none
(``formed_loop_free_cycles``).

From ``make bench-formed`` at 1.0 ns on the fixed RTL::

  FAIL  test=formed_loop
  pass  test=formed_loop_single
  FIGURE formed_loop_cycles 6
  FIGURE formed_loop_free_cycles 5
  FIGURE formed_loop_single_cycles 5
  FIGURE formed_loop_single_free_cycles 5

==================  ===========  =====  ======  =====  ===========================
Pair                Line first   Cases  Before  After  Requests taken ahead, after
==================  ===========  =====  ======  =====  ===========================
formed (3 vertices) L            28     8       5      none in 14, one in 14
formed (3 vertices) L+1          17     8       5      none
formed (3 vertices) L+1          11     8       6      one, 8a+6's last line
alone               L or L+1     56     5       5      none
==================  ===========  =====  ======  =====  ===========================

With line L+1 first, 8a+6's pair and the formed pair's start come on one lane in C3, and both load
together. In the 11 cases that still take 6 cycles, 8a+6's list ends at word 7 of its line
(``+trace``: words 3-7 or 4-7 taken in C5) and the formed pair starts the next line, so the two
requests cannot join and the window takes 8a+6's request first. This is contention by the
specification's terms, but the run judges the worst case over all cases, so ``formed_loop``
still fails on its figure and stays in as a listed miss.

On the fixed RTL ``make bench-verilator`` passed 16 of 16 (``loop_cycles_aligned`` and
``loop_cycles_straddled`` 5, fill 16 of 16 in both windows, short 2.000 and degree 2 1.998
elements per cycle with ``+floors``). ``make bench-account`` gave 2.000 for the short list and 1.998
for degree 2, and its table account saw 2 accesses on each level-2 macro in the window of 420
vertices (0.005 a vertex), where formed pairs are budgeted at 0.25. ``make bench-extra`` passed 7 of
7 (2.000 and 1.984 after the late line on degree 3 and 2), ``make bench-extra-plants`` caught 16 of
16 and ``make bench-formed-plants`` 4 of 4.

``make build/flow/synth.v THREADS=4`` gave 147,118 cells, 30,763 of them registers, and an area of
27,261.8, and met the 909 ps clock at its own estimate with 1 ps to spare (0.619 ps). The latest
path now runs within the command intake, from ``u_cmd_intake.fb_tail[2]`` to
``u_cmd_intake.fb_last[60]``. The fix costs 4,626 cells over the 142,492 of the RTL before it,
which we did not break down. By synthesis's timing before repair (ideal clock) the worst endpoint
is now ``u_addr_gen.part_match[7]`` at -205.6 ps, so the register's capture select, which follows
the formed and half flags' lookups, is the first place to look if the clock is lost later. The log lines are kept with the revision's other
synthesis excerpts under ``tools/``.

A copy of the RTL with counters, outside the repository, showed that the extra bench reaches all
three ways a formed pair loads. ``late_line`` took 261 first ends into the register, loaded 157
pairs from their lanes and 104 from the register's stored form, and read 205 formed pairs from the
table. ``table_burst`` gave 109, 15 and 84, and ``formed_loop`` 56 from the lanes and none from the
table. In the main bench, ``+test=sparse,degree2 +floors`` gave 638, 122 and 234, and the two
``random,shared`` seeds 25, 31 and 44 and 24, 28 and 27, all passing against the reference model.

Not checked: the four-state bench, sign-off's bench, coverage and mutants, the layout and
sign-off. Formed pairs that take the table path because the register is busy were not timed, and
no run is aimed at the register's stored form.
