=====================================
Merge-run checks seen to fail
=====================================

Two checks of the merge run's column chain case (``+test=merge``, behind a blocked window) had not
been seen to fail: seventeen requests for one held column line fetch it once, and the blocked line
is not fetched while every tag is held at the memory. The sign-off configuration now lists a fault
for each (``[[fault]]`` in ``signoff/gather_engine.toml``). The sign-off's faults check plants each
patch in a copy of the project, runs the merge run in the bench's own build, and passes only if
the run fails and prints the check's own message; it also runs the command once on a clean copy,
where it must pass.

- ``held_line_fetched_again`` (``tb/faults/no_column_join.patch``): an RTL fault, column requests
  never join a line in flight.
- ``held_tags_released`` (``tb/faults/held_tags_released.patch``): a fault in the bench's input,
  which lets every held line return before the check, so the blocked line is fetched with the tags
  back.

Run
---

``signoff run signoff/gather_engine.toml -j 4 --only faults --out build/signoff/faults`` on the
working tree of the commit that added this record (2,492 s): ``PASS faults 2 of 2 items passed``.
The clean copy passed the merge run; the faulted copies printed:

.. code-block:: text

   MISMATCH at 22878.800 ns: column chain behind a blocked window: seventeen requests for one held
   column line fetched it 17 times, expected once
   MISMATCH at 23402.800 ns: column chain behind a blocked window: line 000000dbf fetched while
   every tag was held at the memory

The RTL fault also made the every-tag case fail 24 more times (held column lines fetched twice).

A first choice, not kept
------------------------

The first fault planted for the held-tags check was an RTL one that lets a request issue with no
tag offered (run of the same command before this record, 2,397 s: ``FAIL faults 1 of 2``). The
merge run failed on it, but through the memory model's own check (``mem_req tag 0 issued again
before its line was returned``) and an unfinished command, not through the held-tags check: the
lines issued without a tag were others, and the held-tags check looks at the blocked line alone.
That no request leaves without a free tag is thus the memory model's check, and the held-tags
check only establishes the blocked window; its fault is therefore planted in the bench's input.
