==================
Degree-2 rate, 1.2
==================

The locked bench's degree2 run gives 1.998 elements a cycle on revision 1.2 against the floor of
2.0. The run record of the repairs put the loss on the packing repair, since the same run without
it gave 2.000. We measured the run over memory seeds and over commands queued back to back, with
and without the repair, and that cause does not hold.

Runs
----

All runs are Verilator builds of revision 1.2's RTL (unchanged since commit ``549d04b``), with a
memory latency of 60 ns and ``nbr_ready`` held high. The seed sets the memory's order among the
ready lines and the bench's other draws.

- Locked bench, ``+test=sparse,degree2 +floors`` (``make bench-verilator``): the run's own figure.
- ``+test=degree2 +seed=1`` to ``12`` on the locked bench, the degree2 run alone (``make
  bench-verilator BENCH_DIR=build/tb_seeds BENCH_RUNS=...``).
- The same runs with the packing repair taken out of the ROB reader (``issue0`` without the wait
  for the second position), by ``git apply runs/degree2_rate_unpacked.patch`` on a copy of the
  tree.
- ``+test=degree2_queued +seed=1`` to ``6`` on the extra bench built with the probes (``make
  bench-formed BENCH_DIR=build/tb_queued BENCH_RUNS=...``). Eight commands of the degree2 graph
  are queued back to back, and the window runs from the third command's first element to the
  sixth command's last, 32,768 elements.

Results
-------

==============================================  ==============  ==============
Run                                             With repair     Without repair
==============================================  ==============  ==============
locked bench, sparse then degree2               1.998 (2,461)   2.000 (2,458)
degree2 alone, seeds 1 to 12                    1.993 to 2.000  1.993 to 2.000
degree2 alone, seeds below 2.0                  9 of 12         9 of 12
eight queued commands, seeds 1 to 6             1.999 to 2.000  1.999 to 2.000
==============================================  ==============  ==============

Window cycles are in parentheses. The locked bench's run was repeated on both builds of the
seed runs.
Over the twelve seeds the two RTLs gave the same figure, the same window (2,458 to 2,467 cycles)
and the same command length (4,365 to 4,380 cycles) for every seed, and over the queued commands
the same window for every seed. In the locked run the repair
moves the ends of the window. It does not slow the run, since that command ends 10 cycles sooner
with the repair (4,368 against 4,378 cycles).

Cause
-----

At exactly four useful indices a line, two elements a cycle take one beat a cycle, the whole read
side of the response FIFO. The rate account (Revision 1.2 repairs, Rates) found that read side busy in every cycle
of the window (2,461 beats in 2,461 cycles), so a cycle that the output loses is never won back. Over the queued
commands the window took 16,384 to 16,393 cycles for 32,768 elements, so 0 to 9 cycles were lost
in four commands. These runs do not show where in a command the cycles are lost.

The goal stays on the pending list with the locked run's 1.998. Raising it would need read-side
capacity above one beat a cycle, which the specification does not plan.
