======================
Revision 1.2 repairs
======================

Revision 1.2 mends five places where revision 1.1 broke its own interface and specification, and
raises the degree-2 floor to the throughput condition. Each repair has a run of the extra bench
or an own check that failed on the RTL of commit ``0f7d1a8`` (revision 1.1 with the new locked
limits and testbench) and passes on the repaired RTL. The rates, the dependent loop and the other
runs were measured again on the repaired RTL with ``make bench-verilator`` and ``make bench-extra``.

Repairs
-------

**Half-empty beats.** The ROB reader let a beat go with slot 0 alone whenever the position after
the head was not yet allocated or written, so a command could carry one-slot beats before its last
beat. The reader now waits for the second position unless the head is the command's last position
(commit ``8d617e5``). ``pack_beats`` sends commands over vertices of degree v mod 9 after a command
of one vertex, in three mem_clk phases, and fails any beat with eoc 0 that carries one slot. Before:
54 of 594 beats, the first ``keep 00 eov 01 eoc 0`` as the first beat of a command. After: none.

**Withdrawn register access.** The cfg side raised cfg_ack from whatever access was on the port
when the core's acknowledge came back. It now reads cfg_cyc and cfg_stb at the pins at every edge
from the latch to the acknowledge, marks the latched access withdrawn on one low edge, and never
acknowledges it (``dddc96d``). ``withdrawn_access`` withdraws a read or write of SCRATCH after one to
six edges, leaves exactly one edge of cfg_stb low, and offers a read of ID or a write and read-back
of SCRATCH, at four phases of cfg_clk against core_clk. Before: 48 faults in 96 cases, the first a
read of ID acknowledged with 0x5a5a0000. After: none.

**row_hits.** A window entry's hit flag was cleared at allocation, so an entry chosen in its first
cycle counted as a miss and ranked among the misses. The flag is now formed at allocation from the
open-row table (``1380727``). ``row_hits`` maps every address to bank 0, row 0, and sends one-vertex
commands each once the engine is idle. Before: 0 where 120 were due, and 60 where 140 were due with
lists over one to four column lines. After: both exact.

**STATUS queued.** busy counted the command in the input register and queued did not. Both, and
queue full, now come from one count (``69c3822``). ``status_queued`` sweeps a command's offer over 48
core cycles around a STATUS read at four phases. Before: six reads of 0x0000_0001 (busy 1, queued
0). After: every read has busy = (queued != 0) and queue full = (queued = 4).

**Reset steering.** Each reset is asserted asynchronously and was used as a synchronous term in
registers that it does not clear: the ``nbr`` output register, the command queue's abort flags,
``cmd_ready`` and MEM_RESET under pipe_rst, the request output register, the outstanding count and
``mem_rsp_ready`` under memfifo_rst, the cfg side under core_busy_rst and the read-data hold under
core_rst. Such logic now reads a copy of the reset registered once in its own domain
(``c76a96c``), as do the handshake's latch and the merges counter's joins, which read registers that
an asserting reset may leave partly cleared for one edge (``549d04b``). The held fields of a
register access and the read-data hold lost their resets, so that a cfg reset no longer changes
them while the core may use them. Synchronous assertion through the two-flop chain was tried
first and failed the locked bench: ``reset_core``, ``reset_mem,reset_cfg``, ``reset_min,reset_edge``,
``errors`` and ``reissue,merge`` found ``cmd_ready`` or ``nbr_valid`` still high two core cycles into
a core reset, and ``mem_rsp_ready`` high in a memory reset, because the ports then stop two edges
later. The own check ``make own-reset-steer`` lists every register whose next state reads an
asynchronously asserted reset that does not clear it.

Rates
-----

=========================================  ==========  ===========  ===========
Run (locked bench unless named)            Floor       Before       After
=========================================  ==========  ===========  ===========
workload, elements per cycle               2.0         2.000        2.000
workload, useful indices per line          <= 4.0      3.862        3.862
sparse                                     2.0         2.000        2.000
short lists, degree 3                      2.0         2.000        2.000
degree 2                                   2.0         2.000        1.998
late line, degree 3 / 2 (extra bench)      2.0 / 1.78  2.000/1.980  2.000/1.980
dependent loop, aligned / straddled        <= 5        5 / 5        5 / 5
=========================================  ==========  ===========  ===========

The before column gives revision 1.1's figures as its README stated them, and for the degree-2
run the locked bench's build (``make bench-verilator`` with ``+test=sparse,degree2 +floors``) on
the RTL of ``0f7d1a8``: 2.000, 4,916 elements in 2,458 cycles. The after column comes from the runs
on the repaired RTL of commit ``549d04b``.

The degree-2 run misses its floor of 2.0 by 3 of the window's 2,461 cycles, where revision 1.1
met it. With the packing repair taken out of the otherwise repaired RTL the same run gives 2.000 in
2,458 cycles, but the repair is not the cause. Over memory seeds and over commands queued back to
back, both RTLs give the same figures for every seed (record Degree-2 rate, 1.2): in the locked run
the repair moves the window's ends, and the command ends 10 cycles sooner with it. The rate
account (``make bench-account``, on the RTL of ``c76a96c``, which gives the same 1.998) finds the
response FIFO's read side busy in every cycle of the window, 2,461 beats in 2,461 cycles. Two
elements a cycle at exactly four useful indices a line take one beat a cycle, the read side's
whole capacity, so a cycle that the output loses is never won back. The account puts the three
missing cycles on elements whose beats were still in extraction (two) or in a ROB bank's write
queue (one) when the window closed. The goal stays on the pending list.