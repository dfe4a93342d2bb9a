=============
Design review
=============

The specification was reviewed before any RTL was written, by reviewers who
had only the requirements and the specification and who worked concrete cases
through it. The first review gave DR-1 to DR-10 and a second one SR-1 to
SR-5. The first also checked, and found consistent, the macro sizes and timing
against their views, the macro pins on the west edge on M4, the command word's
field widths, the 28-bit tracker record, the eight-beat response threshold and
the core area against the outline.

Two cases are still open. They are limits of the design, and the named run
reports their figure.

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
     - Requests merge only by continuation, a tag has one 28-bit record, the tracker is banked by tag parity, and a line's words land in four different banks.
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
     - Open. Requests merge by continuation only, which keeps one record per tag.
     - +test=sparse
   * - SR-4
     - Consecutive vertices of degree 3 need 0.67 vertices a cycle, more than a 48-entry frontier buffer and single-port descriptor tables give.
     - medium
     - Fixed for the buffer, now 128 entries. Open for the level-2 table, which costs a write and a read per vertex unless the bypass serves it and holds such lists to about 0.5 vertices a cycle.
     - +test=sparse
   * - SR-5
     - A register access performed just before a core reset is acknowledged after it, with its effect lost.
     - high
     - Four-phase handshake. The core's acknowledge is cleared by the core reset, so a pending access is performed again after it and only then acknowledged.
     - +test=reset_core
