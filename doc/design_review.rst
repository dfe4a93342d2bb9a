=============
Design review
=============

The specification was reviewed three times by reviewers who had only the
requirements and the specification and who worked concrete cases through it.
The first two reviews came before any RTL was written. The first gave DR-1 to
DR-10 and the second SR-1 to SR-5. The first also checked, and found
consistent, the macro sizes and timing against their views, the macro pins on
the west edge on M4, the command word's field widths, the 28-bit tracker
record, the eight-beat response threshold and the core area against the
outline. The third review, of the specification as revised for merging with
lines in flight, gave MR-1 to MR-5. The plan of revision 1.1 was then
reviewed against its budgets, which gave VR-1 to VR-5 (Review of revision
1.1, below).

Two limits are open on release 1.0: the level-2 table's single port under
short lists (SR-4, MR-3) and the vertex path's rate under lists of degree 2
(MR-5). Their runs report the figure and fail. Revision 1.1 widens the vertex
path for both.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 31 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With useful indices counted over column lines only, a degree-7 workload at 4.0 needs 0.86 lines a cycle against the port's 0.55, and the output stops near 1.3 elements a cycle.
     - high
     - Useful indices are counted over lines of all levels. The design point is 0.5 lines and 1.0 beat a cycle, and 64 tags cover about 115 cycles of memory latency, the latency of the workload run.
     - +test=workload, +test=random with the response port at its limit
   * - DR-2
     - A 16-entry frontier buffer keeps two lines in flight, 0.16 vertices a cycle, or about 1.1 elements a cycle at degree 7.
     - high
     - The buffer is sized from vertex rate times round trip plus one line, now 128 entries (see SR-4).
     - +test=workload, +test=sparse
   * - DR-3
     - A core reset with 63 tags out. A reissued tag meets the old line's response, which is read as the wrong level, and the free list ends with 65 entries.
     - high
     - The mem side counts outstanding lines under the memory reset only, drops beats until the count is zero and then writes a marker. The core issues nothing and holds cmd_ready low until it reads the marker.
     - +test=reset_core
   * - DR-4
     - A core reset after an odd number of register transfers clears one half of a toggle handshake. The last write is then replayed, or an acknowledge comes one transfer late.
     - high
     - Replaced by the four-phase handshake of SR-5. cfg_ack is not given while the core is in reset.
     - +test=reset_core, +test=regs
   * - DR-5
     - A memory reset while a command streams with nbr_ready low and two more are queued. nbr_valid falls without a transfer, and the three commands never end.
     - high
     - Queue, output register and command bookkeeping stay under the core reset. The beat on offer completes, each open command gets one closing beat with eoc, and MEM_RESET is set.
     - +test=reset_mem
   * - DR-6
     - Degrees 3, 0, 2. The empty list gets no position, or one that nothing writes, and the reader stops. Count-0 commands and decreasing pairs fail alike.
     - high
     - Written, keep and eov flags per position and a queue of command last positions. Such cases take one position, written at allocation with keep 0.
     - +test=corner, +test=errors
   * - DR-7
     - Merged waiters need about 2.5 tracker accesses a cycle against 2.0, and a merged column line with unrelated positions sends two words of one beat to one ROB bank.
     - high
     - A tag has one 28-bit record, and the waiters of a line are held in a pool of flops, so the tracker sees one write per fetched line and one read per extracted line. The tracker is banked by tag parity, and each record writes only its own consecutive words, which land in four different banks.
     - Murphi models (make model), +test=random, +test=sparse
   * - DR-8
     - A straddled pair whose two lines return back to back. The second half is looked up before the first is written, both are stored, and the engine deadlocks once the slots fill.
     - medium
     - The half table's flags are flops updated in the cycle of the write, and one half is handled per cycle. The later half always finds the first.
     - Murphi models (make model), +test=corner
   * - DR-9
     - A whole-run element rate includes about 340 cycles of fill and holds a 28,672-element command to 1.95.
     - medium
     - Measured over a steady-state window, with the fill latency reported apart.
     - +test=workload
   * - DR-10
     - The IR limit was taken as 21 mV at 0.7 V. At SS, 3% of 0.63 V is 18.9 mV.
     - medium
     - The limit and the power analysis are taken at SS.
     - sign-off power and IR checks at SS
   * - SR-1
     - After a core reset, a request held on offer with mem_req_ready low is missed by the drain, because the count covered only taken lines, and its line later answers a reissued tag.
     - high
     - The count starts when a request is offered, and the marker waits until that request has been taken and answered.
     - +test=reset_core
   * - SR-2
     - A memory reset while the engine recovers from a core reset loses the marker, and the engine hangs.
     - high
     - The mem side writes a marker after either reset once nothing is outstanding. The core waits for a marker after either reset and restarts the wait on another.
     - +test=reset_mem, +test=reset_min
   * - SR-3
     - A frontier of every third vertex with aligned lists of eight fetches each row-pointer line three times, 18 lines for 64 elements, which caps the output near 1.78 elements a cycle.
     - medium
     - Fixed. A request merges with every pending request for its line, in its window or in flight, where it attaches to the line as a waiter or widens the last waiter of its level. The first sparse run measures 2.000 elements a cycle.
     - +test=sparse
   * - SR-4
     - Consecutive vertices of degree 3 need 0.67 vertices a cycle, more than a 48-entry frontier buffer and single-port descriptor tables give.
     - medium
     - Fixed for the buffer, now 128 entries. The level-2 table is relieved by the pair buffer and the level-1 hold (see MR-3); the short-list run measures 1.331 elements a cycle, below 2.0, and stays open.
     - +test=sparse
   * - SR-5
     - A register access performed just before a core reset is acknowledged after it, with its effect lost.
     - high
     - Four-phase handshake. The core's acknowledge is cleared by the core reset, so a pending access is performed again after it and only then acknowledged.
     - +test=reset_core
   * - MR-1
     - A register access latched as a core reset ends. The cfg side, still seeing the core in reset through its slower synchroniser, goes from WAIT_ACK to RETRY_LOW with req high, while the core, already out of reset, performs the access and holds ack high for that req. RETRY_LOW waits for ack to fall for good. The hang needs a core reset shorter than one cfg_clk cycle, below the specified minimum.
     - low at the 60 ns minimum, high for shorter resets
     - The cfg side drops req on entering RETRY_LOW and raises it again on returning to WAIT_ACK, so the access is performed once more after the reset. The fix is kept although no reset of the minimum length hangs, because it removes the hang for any length. The hang and its cure were seen only on a separate bench of the register block with shorter pulses, which is not part of the project.
     - +test=reset_edge (396 accesses around the end of a 60 ns reset, phases swept), which passes with and without the fix
   * - MR-2
     - A tag freed when its line's last beat is read, while claimed waiters of that line still wait to be served (the pair stage busy with many waiters). The tag is issued again, a new waiter attaches and is claimed by the new line's lookup, and a claim and serve by tag serve it with the old line's data.
     - high
     - Each beat carries a 16-bit mask of the pool entries that its line's lookup claimed, fixed when the beat is read, and serves only those. A lookup claims only unclaimed entries, so a reused entry or a reissued tag is never served by the wrong line.
     - +test=reissue, seen to fail on output data when a lookup was allowed to claim entries already claimed. Murphi tags model (make model), whose invariants tie each waiter to its own line and were each seen to fail on a deliberately wrong rule
   * - MR-3
     - Level 1 runs up to 255 slots ahead of level 2 on a long command. Pairs arrive far ahead of rd_seq, miss the eight-entry pair buffer, and each costs a level-2 table write and read on one port, which caps degree-3 lists at 1.5 elements a cycle.
     - high
     - Level 1 takes no vertex while eight completed pairs wait and the generator's next pair is among them. The lead fell from about 195 to 85 slots and the table from 1.9 to 0.8 accesses a vertex. The rate rose from 1.219 to 1.331 elements a cycle and stays below 2.0. A later cycle account (run record short-list rate) finds extraction's pair and head stages serialised behind one in-order beat queue, a cap of 1.41. Open.
     - +test=sparse (short-list run), goal bench_short_elements_per_cycle, 1.331
   * - MR-4
     - A straddled pair whose second line is read two cycles after the first. The first half is written by the pair stage in the C0 cycle of the second, so a read ahead in C0 finds no flag, forwarding covered only halves written after C0, and the pair takes 6 cycles.
     - medium
     - The read ahead is made in C1, the cycle in which the beat data arrives, so it finds a half written up to and including C0. A half stored in C1 is forwarded from a store register. The pair stage's own table access goes first.
     - +test=loop with the second line 0 to 7 cycles after the first, in both orders, gives 5 cycles
   * - MR-5
     - Lists of degree 2 with adjacent vertices meet four useful indices per line but need 1.0 vertices a cycle, above the vertex path's 0.89. A straddled pair in every eight vertices costs a ninth level-1 request and pair-stage cycle, and the frontier buffer carries 0.94.
     - medium
     - None. The vertex path carries about 0.89 vertices a cycle, so 2.0 elements a cycle needs a mean degree of at least 2.25, and such lists are limited to about 1.78. This is listed as a limit of the design.
     - +test=sparse (degree-2 run), goal bench_degree2_elements_per_cycle, 0.961 against the ceiling of 1.78, a miss

Review of revision 1.1
======================

The plan of revision 1.1 widens the vertex path and enlarges the outline. It
was reviewed with only the requirements and the revised plan, against its
budgets. The ROB (about 150 of 1,024 positions needed), the tags (0.42 to
0.45 lines per cycle against 0.5) and the macro power were found consistent.
The five findings were fixed in the plan, and the specification was revised
to it.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 31 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - VR-1
     - The slot budget assumed an 80-cycle round trip while the tags are sized for 128, and at 128 the 288-cycle slot lifetime leaves 32 cycles for the pipeline, not 128. Consecutive vertices make nine level-1 requests per eight vertices, so one request a cycle caps the path at 0.89 vertices. Degree 2 was asked to reach 2.0.
     - high
     - The slot lifetime is derived from the rate runs' memory latency, about 80 cycles from issue to the response FIFO, and what would remain at 128 is stated. Level 1 joins a line's pairs into one request before the window, three requests per eight vertices. Degree 2 at 2.0 would need the whole read side, every tag and every slot at once, so its floor of 1.78 stays the design point (Gather engine specification, Rates).
     - +test=sparse (short-list run, at least 2.0) and +test=degree2 (at least 1.78) on the locked bench, and the rate account (make bench-account) with level-1 and level-2 table accesses a vertex
   * - VR-2
     - Degree 2 at 0.89 vertices a cycle. A write per vertex at entry, a read per row-pointer beat and the straddled write-backs give 1.22 accesses a cycle on the single-port level-1 table, a cap of 0.73 vertices (1.45 elements).
     - high
     - What C0 needs of a vertex in flight stays in flops (slot kind, command and last flags in address generation, half flags in extraction). Only straddled halves use the half table, one write and one read each, and each table sees at most one access a cycle.
     - +test=sparse (short-list run) and +test=degree2 on the locked bench, and the rate account (make bench-account) with level-1 and level-2 table accesses a vertex
   * - VR-3
     - One row-pointer line returns 40 cycles late. The pairs behind it are written to the level-2 table and read back, which passes 0.5 vertices a cycle against 0.89 arriving, and the backlog never drains.
     - high
     - Pairs within reach of the generator wait in a pair buffer in flops that holds the about 36 pairs behind the late line and its own eight, at least 44 slots. Pairs that arrive in order go straight to the generator, which takes two lists a cycle, so the backlog drains faster than it grows.
     - A run of the extra bench with one row-pointer line of a short-list command held 40 cycles longer, whose rate recovers to the floor after it
   * - VR-4
     - Pairs 3 and 4 of a beat, and the pairs of the second beat, reach the level-2 window in 6 and 7 cycles on a path two pairs wide.
     - medium
     - None. The five-cycle loop is for one pair without contention, and the other pairs of the beat wait behind it, which is contention. The Gather engine specification says so (Dependent loop).
     - +test=loop (aligned and straddled pairs on an idle engine)
   * - VR-5
     - In a 53% outline for 125,000 to 135,000 cells the southwest-to-northeast half-perimeter grows 7 to 10%, and at release 1.0's 0.86 ps per um the core_clk tree reaches 356 to 379 ps against 350.
     - medium
     - A tree budget of 335 ps at SS (0.77 ps per um) for a trial tree on the release netlist in the projected outline before the freeze. If three tree designs miss it, the outline is derived at the lowest starting utilization above 53% that meets 335 ps, and the utilization is listed as a miss.
     - The trial clock-tree run recorded before the freeze, and the project's own clock-tree check on the routed layout

A fresh review of the specification as revised to the plan gave RR-1 to RR-5,
and the pipeline model of the revision's extraction and pair rules (make
model) gave PM-1 and PM-2. The model is scaled to four-word lines, three
row-pointer lines, five vertices and four slots, and it leaves out waiters,
the lookup, frontier beats, the head stage, the level-1 hold, list joining,
ROB allocation and the eov mask, so those parts rest on the benches alone.
Both worked from the specification's rules, which the RTL had refined (run
record short-list rate, attempts 5 and 7), and the specification now
describes the RTL as built.
The extra bench's runs ``+test=stale_waiter``, ``+test=table_burst`` and
``+test=read_ahead`` are named below as the cover of their findings, and
all ten runs of the extra bench pass on the frozen RTL (``make bench-extra``),
and each of their checks fails on a planted input (``make
bench-extra-plants``). The model was then
extended to the formed straddled pair, which gave PM-3, and the bench's own
measurement of the formed pair's loop gave PM-4.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 31 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RR-1
     - A request widens a stale waiter. Command A's slots join into waiter W on row-pointer line X, W is served and freed and its tag freed, and command B fetches X again. B's next request continues W by the window's rules and widens W's freed entry, so no waiter stands for it on the new fetch, its pair never returns and the engine hangs.
     - high
     - Issue clears the register of its level's last-written waiter at the end of the cycle in which that waiter's tag is looked up, so only a waiter of an open line is widened, under its own tag. The RTL already did so, and the rule is now stated (Gather engine specification, Issue and tracker).
     - extra bench, +test=stale_waiter
   * - RR-2
     - On the degree-2 run a row-pointer line returns 60 cycles late. The level-1 hold does not engage, because the generator's next pair is the late one, and level 1 goes on at one vertex a cycle. A later line then sends two pairs beyond the pair buffer's reach on both lanes in one cycle, two writes for the single-port level-2 table, and ``pair_ready`` was not defined.
     - high
     - A table-bound pair that finds the table busy, and the second of two in one cycle, wait in a two-entry hold register, and ``pair_ready`` is low while it or either macro's write queue holds anything. The generator's reads go first, one a cycle for its next two slots. The buffer keeps 44 slots, and the few pairs of a 40-cycle late line beyond it take the table.
     - extra bench, +test=table_burst, +test=late_line and +test=late_line_degree2
   * - RR-3
     - An output of a sort window is taken from its second cycle in the output register, so a window gives one output every second cycle. Adjacent lists of degree 3 make six column requests per eight vertices, and at 0.67 vertices a cycle they need the whole of the level-2 window's output unless continuations merge in the window.
     - high
     - None. The specification states the output's capacity in its vertex-path table. The level-2 window received 0.66 requests a vertex on the degree-2 run (rate account at attempt 5, whose generator the RTL keeps). The rate account of the final RTL gave 2.000 elements a cycle on both of its runs, short lists and degree 2 (run record short-list rate, synthesis of the final RTL), so the output is left as it is while those rates hold.
     - locked bench, +test=sparse (short-list run) and +test=degree2, and the rate account (make bench-account)
   * - RR-4
     - The 16-entry waiter pool had no budget. Each row-pointer line got three requests (a tail, the joined pairs and a head), two of them waiters for most of a round trip, and unmerged column continuations add more, so the pool is full at the degree-2 design point and the refused requests become second fetches.
     - medium
     - The formed pair of attempt 7 removes the head and tail of consecutive vertices, so level 1 attaches nothing there. The pool was full in 0% of the degree-2 window after it, from 44%, and no row-pointer line was fetched twice, from 233 (run record short-list rate, attempt 7). The pool keeps 16 entries, and its load is derived in the Gather engine specification (Issue and tracker).
     - the rate account (make bench-account)
   * - RR-5
     - Eight aligned vertices with one straddled vertex. With one request register the head and the tail go out one after the other and the next vertex waits for the tail, so level 1 passes eight vertices in nine cycles, 0.89 a cycle, below the 1.00 in the vertex-path table.
     - medium
     - A straddled vertex between two consecutive vertices sends no request, and its pair is formed from its neighbours' pairs, so eight consecutive vertices pass level 1 in eight cycles. A straddled vertex that sends halves still costs level 1 one cycle, as the specification now states (Address generation). The separate half register proposed was not built.
     - the degree-2 run in the rate account, 1.001 vertices a cycle (run record short-list rate, attempt 7)
   * - PM-1
     - Frontier 2 3 4 5 6 with line 1's beat 1 returning late. Vertices 5 and 6, two pairs of one record, leave on both lanes in one cycle while the generator waits at slot 1, both beyond the buffer's reach, and both write the level-2 table in one cycle.
     - high
     - As RR-2. The table takes one write a cycle, the second pair waits in the hold register, and the lanes close until the table has taken it.
     - extra bench, +test=table_burst, +test=late_line and +test=late_line_degree2
   * - PM-2
     - Frontier 1 2 3 7 5. Line 0's beat 1 reads ahead the tail macro for the head of vertex 3, and in the model's rules that head waits behind the pairs of vertices 1 and 2 in its beat. A second fetch of line 1 right behind it reads the same macro ahead for vertex 7 and replaces the word, so vertex 3's head would be joined with vertex 7's tail. Release 1.0's hold, only while the pair output is full, does not prevent it.
     - high
     - A word read ahead must stay on its macro's output until its half is served. The RTL keeps this rule because it reads ahead only for a line's own half, which is a record of its own and the first its beat serves, and it makes no read ahead on either macro while that half waits for room on the pair output (Gather engine specification, Extraction). The model's case of a half behind pairs in one record does not arise in the RTL.
     - extra bench, +test=read_ahead. The pipeline model (make model) checks the rule itself, with a hold until the half is served, and was seen to fail on this frontier with release 1.0's hold
   * - PM-3
     - Vertices 6, 7 and 8 of one command, with the vertex stream stopped after 6 for longer than its pair's round trip. The pair of 6 arrives before 7 reaches level 1, so its end is not captured for 7's formed slot, and 7 and 8 are then taken together and 7's pair is formed. The slot is read with a stale start word.
     - high
     - A pair is formed only when the vertex before was taken in the cycle before, so the pair before cannot have arrived (Gather engine specification, Address generation). The RTL before the fix gave wrong lists on the bench's case.
     - extra bench, +test=formed_pause (the second frontier line held until the first vertex's row-pointer line is back), seen to fail on the RTL before the fix (run record formed_pause)
   * - PM-4
     - Vertices 8a+6, 8a+7 and 8a+8 on an idle engine, with 8a+7's pair formed from its neighbours. The formed pair went through a level-2 table write, a table read and the read's result register, and its first column request entered the level-2 window 8 cycles after the read of its second half, against 5.
     - high
     - The first half of a formed pair waits in a register of its own, and the pair loads through the lane path when the second half arrives. Where another request stands ahead of it in the window, or a second formed pair finds the register busy, the loop is longer, which is contention.
     - make bench-formed: 5 cycles with no request ahead in every case, 7 at worst with one (run record formed_pair_loop)
