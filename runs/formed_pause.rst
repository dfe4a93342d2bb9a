=================================
Formed pair after a vertex pause
=================================

The pipeline model, extended to the straddled pair that the address generator forms from its
neighbours' pairs, found a case that the benches had not met. When the vertex stream stops after
vertex 8a+6 for longer than its pair's round trip, the pair of 8a+6 arrives before 8a+7 reaches level
1. Its end is then not captured for 8a+7, because 8a+7 has no slot yet, and when 8a+7 and 8a+8 are
taken together the slot of 8a+7 is still marked as formed. The generator reads the slot's start word
from the level-2 table, where nothing has written it.

Test
----

The extra bench's run ``+test=formed_pause`` builds the case at full size: 8a+6 is the last ID of
one frontier line and 8a+7 and 8a+8 open the next one, which the delay wrapper holds until the
row-pointer line of 8a+6 has come back, and then 60 cycles more. Every output beat is checked
against the reference model. Its plant ``no_pause`` lets the frontier line through and is caught
by the check that the line was held.

Fix
---

A pair is formed only when the vertex before was taken in the cycle before, so its pair cannot have
arrived (``chain_recent`` in the address generator). A vertex after a pause sends its HEAD and TAIL.
The rate runs take vertices one a cycle and are not affected.

=====================================  ============================  ==================
Run                                    RTL before the fix (116ec76)  RTL freeze 1.1
=====================================  ============================  ==================
``+test=formed_pause``, two rounds     wrong lists from the first    BENCH PASS
                                       formed vertex, BENCH FAIL
``make bench-verilator``               16 of 16                      16 of 16
short list / degree 2, rate account    2.000 / 2.000                 2.000 / 2.000
=====================================  ============================  ==================

The first column is a build of the extra bench against the address generator of commit ``116ec76``,
before the fix, in a scratch copy outside the repository; its first mismatch was an element of the formed
vertex's list (``slot 0 got keep 1 eov 0 data 1cf33b5cd81a6388, expected ... b1e70a5961af79d9``).
