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
