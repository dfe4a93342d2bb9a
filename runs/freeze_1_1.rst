==============
RTL freeze 1.1
==============

The RTL of revision 1.1 is frozen at the commit that adds this record (``57971fd``). Later commits
of the revision change tests, documents and the flow, and the outline is derived from the netlist
of this RTL (``runs/freeze_outline.rst``). The one later change in ``rtl/`` (``67387f1``) lets a
simulation check of the address generator wait while its inputs are unknown, which the four-state
reset check needed; synthesis of it gives the same netlist (sha256 ``fd153d9b7c84``).

What the revision changed against release 1.0, as the specification now describes it:

- level-1 requests of consecutive vertices joined before the window;
- a beat queue for each extraction stage and a pair stage that sends two pairs a cycle;
- pairs kept in a 44-entry buffer of flops ahead of the level-2 generator, which loads two lists a
  cycle and joins adjacent lists into one column request with an end-of-vertex mask;
- the pair of a straddled vertex between its neighbours formed from their pairs, with its first
  half held in a register so that the loop stays at five cycles;
- the response FIFO's line flags registered, and the attach fields picked by turn, for timing.

Synthesis of this RTL with the settings of the frozen 1.0 RTL (``make build/flow/synth.v
THREADS=4``) meets the clock at its own estimate with 9 ps to spare, at 145,702 cells (30,875
registers, 27,356.6 um2 of cells by its count), against the planned 125,000 and 125,411 for
release 1.0. Its log lines are in ``tools/logs/synth_1_1.txt``.

The bench's own build (``make bench-verilator``) passed 16 of 16 runs on this RTL: the workload at
2.000 elements a cycle and 3.862 useful indices a line, sparse lists 2.000, short lists 2.000,
degree 2 2.000, the loop 5 cycles aligned and straddled, and fill 16 of 16 entries in both windows.
The formed pair's loop, the extra bench, coverage and mutants are recorded with their runs
(``runs/formed_pair_loop.rst``, ``runs/mutants_1_1.rst``).
