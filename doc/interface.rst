=======================
Gather engine interface
=======================

The engine has a command port and a neighbour stream towards the compute tile
on the west, a memory request and response port towards the memory
controller on the east, a register port on the north and a scan port on the
south. Each port is registered at the block edge, with at most a mux between
the pin and its flop.

Ports
=====

The budget is the external input or output delay on the port's clock. Inputs
are driven by a BUFx2_ASAP7_75t_L, and outputs see 2 fF, or 4 fF on the
``mem_req_*`` and ``mem_rsp_*`` ports.

=============  ===  =====  ========  ======  =================================
Name           Dir  Width  Clock     Budget  Meaning
=============  ===  =====  ========  ======  =================================
core_clk       in   1                        core clock, 1.0 GHz
mem_clk        in   1                        memory clock, 1.1 GHz (909 ps),
                                             asynchronous
cfg_clk        in   1                        register clock, 100 MHz,
                                             asynchronous
scan_clk       in   1                        shift clock, 100 MHz
core_rst_n     in   1      async             core reset, active low
mem_rst_n      in   1      async             memory-side reset, active low
cfg_rst_n      in   1      async             register-port reset, active low
cmd_valid      in   1      core_clk  400 ps  a command is offered
cmd_ready      out  1      core_clk  400 ps  the engine takes the command
cmd_data       in   128    core_clk  400 ps  command word
nbr_valid      out  1      core_clk  400 ps  a beat is offered
nbr_ready      in   1      core_clk  400 ps  the tile takes the beat
nbr_data       out  128    core_clk  400 ps  slot 0 in [63:0], slot 1 in
                                             [127:64]
nbr_keep       out  2      core_clk  400 ps  slot holds an element
nbr_eov        out  2      core_clk  400 ps  slot ends a vertex's list
nbr_eoc        out  1      core_clk  400 ps  beat ends a command
mem_req_valid  out  1      mem_clk   500 ps  a line request is offered
mem_req_ready  in   1      mem_clk   500 ps  the controller takes it
mem_req_addr   out  40     mem_clk   500 ps  byte address of the line, bits
                                             [5:0] zero
mem_req_tag    out  6      mem_clk   500 ps  tag of the request
mem_rsp_valid  in   1      mem_clk   500 ps  a response beat is offered
mem_rsp_ready  out  1      mem_clk   500 ps  the engine takes the beat
mem_rsp_data   in   256    mem_clk   500 ps  four words, word 0 in [63:0]
mem_rsp_tag    in   6      mem_clk   500 ps  tag of the request answered
mem_rsp_last   in   1      mem_clk   500 ps  second beat of the line
cfg_cyc        in   1      cfg_clk   5 ns    bus cycle in progress
cfg_stb        in   1      cfg_clk   5 ns    transfer strobe
cfg_we         in   1      cfg_clk   5 ns    write
cfg_adr        in   6      cfg_clk   5 ns    register word index
cfg_sel        in   4      cfg_clk   5 ns    byte selects
cfg_wdat       in   32     cfg_clk   5 ns    write data
cfg_rdat       out  32     cfg_clk   5 ns    read data
cfg_ack        out  1      cfg_clk   5 ns    acknowledge
scan_in        in   8      scan_clk  4 ns    chain inputs
scan_out       out  8      scan_clk  4 ns    chain outputs
scan_en        in   1      scan_clk  4 ns    shift enable
scan_mode      in   1      static            selects scan_clk for all domains
=============  ===  =====  ========  ======  =================================

The scan ports are timed in shift mode only, and in func mode scan_mode and
scan_en are held at 0. The parameter ``WINDOW_DEPTH`` (16 in the block,
accepted from 16 to 48) sets the entries per sort window, all of which can be
allocated, and changes no port.

On the valid/ready ports a transfer takes place at a rising clock edge where
both valid and ready are high. The engine holds an offered beat or request,
with its data, until it is taken, except where a reset withdraws it as
described under Resets at the ports. We expect the same of the tile and the
controller.

Command word
============

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
[36:0]     fbase   word address of frontier entry 0
[73:37]    rpbase  word address of rp[0]
[110:74]   cbase   word address of column index 0
[126:111]  count   number of frontier vertices, 0 to 65,535
[127]              reserved, ignored
=========  ======  ===========================================================

Addresses are word (8-byte) addresses. Frontier entries, row pointers and
column indices are 64-bit little-endian words. A command of count 0 is
accepted and answered with one beat.

Neighbour stream
================

Each beat carries two slots, and slot 0 comes first in order. Bit 0 of
``nbr_keep`` and ``nbr_eov`` belongs to slot 0, and values below are written
as [1:0]. The lists come out in command order, and within a command in
frontier order. Slots pack across vertex boundaries, but a beat never holds
positions of two commands. The last beat of a command may carry one slot.

An empty list takes a slot of its own with keep 0 and eov 1, and a vertex
with a bad ID or a pair out of order is output as an empty list.

================================================  ========  =======  =======
Case                                              nbr_keep  nbr_eov  nbr_eoc
================================================  ========  =======  =======
two elements inside one list                      11        00       0
a list ends in slot 0, the next starts in slot 1  11        01       0
a list ends in slot 0, an empty list in slot 1    01        11       0
an empty list in slot 0, a list starts in slot 1  10        01       0
command ends in slot 0, with its list             01        01       1
command ends with an empty list in slot 0         00        01       1
command of count 0                                00        00       1
closing beat after a memory reset                 00        00       1
================================================  ========  =======  =======

A slot with keep 0 and eov 0 carries nothing, and its data is not defined.
The closing beat and the beat of a count-0 command look alike. MEM_RESET in
the ERROR register tells them apart.

Memory port
===========

The engine requests whole lines. ``mem_req_addr`` is the byte address of the
line with bits [5:0] zero, and ``mem_req_tag`` is a tag from 0 to 63 that no
other outstanding line holds. At most one request is offered per mem_clk
cycle. A line address can be outstanding under more than one tag, and each
tag is answered with a line of its own. A request on offer stays on offer,
with address and tag unchanged, until it is taken, through core and cfg
resets. Only ``mem_rst_n`` withdraws it.

The controller answers each request it takes with one line of two beats:

* beat 0 holds words 0 to 3 with ``mem_rsp_last`` low,
* beat 1 holds words 4 to 7 with ``mem_rsp_last`` high,
* both beats carry the request's tag and follow each other in the response
  stream, with no beat of another line between them,
* lines may come back in any order.

``mem_rsp_ready`` comes from a flop. It is high only while the response FIFO
has at least four lines (eight beats) free, counting beats already in flight,
or while the mem side drains after a reset. It is low during a memory reset.
A line with a framing fault (beat 0 with last high, beat 1 with last low, or a
tag change between the beats) is dropped with FRAMING. A line whose tag is
not outstanding is dropped with UNKNOWN_TAG.

Register port
=============

The register port is a Wishbone classic slave with one request and one
acknowledge per transfer, byte selects and little-endian byte lanes, as in the
Wishbone classic bus cycle slides, sections "Classic Bus Cycle" and "Data
Organization".

* The master raises ``cfg_cyc`` and ``cfg_stb`` with ``cfg_we``, ``cfg_adr``,
  ``cfg_sel`` and, for a write, ``cfg_wdat``, and holds them until
  ``cfg_ack``.
* ``cfg_ack`` is high for one cfg_clk cycle. For a read, ``cfg_rdat`` is valid
  in that cycle.
* ``cfg_adr`` is a 32-bit word index. ``cfg_sel[n]`` enables byte lane n,
  ``cfg_wdat[8n+7:8n]``, which is byte 4 x adr + n. A read returns all four
  lanes.
* A block cycle is taken as a series of single transfers. The port has no
  stall signal and no pipelined mode.
* An access withdrawn before its acknowledge may still be performed, and it is
  not acknowledged. One cfg_clk edge with ``cfg_stb`` low is enough between a
  withdrawn access and the next one. When the master withdraws at the edge
  where ``cfg_ack`` is raised, ``cfg_ack`` may be seen once at the next edge
  with ``cfg_stb`` low, and no transfer takes place.

Each transfer crosses to core_clk and back through a four-phase handshake and
takes several cfg_clk cycles.

Register map
============

=====  ==============  ======  ===========  ==================================
Adr    Name            Access  Reset        Content
=====  ==============  ======  ===========  ==================================
0x00   ID              RO      0x4745_0100  block identifier
0x01   CONTROL         WO      0            [0] write 1 to clear all counters,
                                            reads 0
0x02   STATUS          RO      0x0000_0002  [0] busy, [1] await_marker, [2]
                                            queue full (queued = 4), [5:3]
                                            queued commands
0x03   ERROR           RW1C    0            [0] PAIR_ORDER, [1] ADDR_WRAP, [2]
                                            VERTEX_RANGE, [3] UNKNOWN_TAG, [4]
                                            FRAMING, [5] MEM_RESET
0x04   BANK_MAP        RW      0x0000_100D  [5:0] bank_lsb (13), [13:8]
                                            row_lsb (16)
0x05   AGE_LIMIT       RW      0x0000_0040  [7:0] age_limit (64)
0x06   SCRATCH         RW      0            [31:0] free for software, no
                                            effect on the engine
0x08   commands        RO      0            commands taken at ``cmd_*``
0x09   vertices        RO      0            vertices processed, bad ones
                                            included, count-0 tokens excluded
0x0A   elements        RO      0            kept elements taken at ``nbr_*``
0x0B   lines_frontier  RO      0            frontier lines fetched
0x0C   lines_row       RO      0            row-pointer lines fetched
0x0D   lines_column    RO      0            column-index lines fetched
0x0E   merges          RO      0            requests that fetched no line
                                            of their own, joins included
0x0F   row_hits        RO      0            window requests fetched with
                                            an open row when chosen
0x10   stall_cycles    RO      0            core cycles with ``nbr_valid``
                                            high and ``nbr_ready`` low
=====  ==============  ======  ===========  ==================================

The registers live on core_clk and are reset by the core reset alone. Bits
not listed read 0 and ignore writes. Other addresses read 0, ignore writes and
are still acknowledged. The counters are 32 bits wide and wrap.

A line is counted in lines_frontier, lines_row or lines_column when issue
pushes its request into the request FIFO with a tag of its own. A request of
level 1 or 2 that needs no line of its own is counted in merges instead. It
was joined into the request before it in address generation, merged into a
window entry that it continues, widened the waiter that it continues at
issue, or attached at issue to a line in flight as a waiter of its own.

Address generation joins requests before the windows:

* A vertex whose pair continues the pairs of the vertex before it in the same
  row-pointer line (next slot, pair starting at the last word of the request,
  not straddled) joins that vertex's level-1 request if the request has not
  yet been offered to the window. The request waits for the next vertex only
  while one is ready.
* A vertex whose pair straddles two lines sends no request when the vertex
  before it has the ID before it and the vertex with the next ID is taken in
  the cycle the straddled vertex leaves level 1, all in one command. Its pair
  is formed from the end of the pair before and the start of the pair after,
  and its two requests count as two merges.
* A list that belongs to the same command as the list before it, is not empty
  and starts at the word after that list's words in the same column line
  joins that list's column request if its pair has reached the generator when
  the request is formed.

Whether a request is joined or a straddled pair formed therefore depends on
when its vertex or pair arrives, and is free. Each join counts once in merges,
and a formed pair twice, so the sums below do not depend on it. Each request
that the commands make, as counted below, is counted once, in merges,
lines_row or lines_column.

The merges counter advances by at most three in a cycle. The merges of the
two windows and of issue are counted at once, and the joins and formed pairs
of address generation wait in a count of their own and are added in cycles
in which a window or issue leaves an input free. While the engine works,
merges may therefore lag by the joins of a few cycles, and it is exact once
the engine is idle. A memory reset clears the joins still waiting, and they
are never counted.

With the counters cleared on an idle engine, and read once it is idle again
with no reset in between:

* lines_frontier + lines_row + lines_column equals the requests taken at
  ``mem_req_*``.
* merges + lines_row + lines_column equals the requests of the commands run.
  These are one for each vertex with a good ID whose pair lies in one line,
  two for each straddled pair, and one for each line that a list of one or
  more elements touches.

In STATUS, busy is high while an accepted command has not had its eoc beat
taken, and queued counts those commands (0 to 4), each from the cycle after it
is taken at ``cmd_*``. await_marker reads 1 from a
core or memory reset until the marker line has been read, which is why STATUS
resets to 0x0000_0002. The causes and effects of the ERROR bits are given in
the specification under Errors.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - a frontier request and both windows' entries ready to issue
     - the frontier request goes first, then the older presented entry (ties
       to level 1)
   * - a tag freed and issued again
     - the freed tag can be issued two cycles later. The old line's record is
       held in flops by then, and each of its beats carries the mask of the
       waiters it serves
   * - an attach and the lookup of its tag in one cycle
     - the lookup claims the new waiter with the line's other waiters, and
       the line reads the beats that the new waiter needs
   * - a widening and the lookup of the waiter's tag in one cycle
     - the waiter is not widened. The request attaches as a waiter of its
       own and is claimed by the lookup, or is fetched if no entry is free
   * - the tracker written and read in one cycle
     - the read goes first, and issue takes only a tag of the other bank
   * - a ROB bank written and read in one cycle
     - the read goes first, and the write waits in the bank's queue
   * - four column words in one cycle
     - they belong to one record, which writes consecutive positions, so they
       go to four different banks
   * - the queue head and the pair stage serving waiters in one cycle
     - each selects and frees its own entries through a port of its own, and
       the order is free
   * - a level-1 half arriving while the other half is written in the same or
       the previous cycle
     - the pair stage handles one half per cycle and the flags update with the
       write, so the later half always finds the earlier one. Its word is read
       ahead in the cycle its beat data arrives, forwarded from the store
       register if the other half was stored in that cycle, or read in the
       pair stage
   * - the half table's read ahead and the pair stage on one macro in one
       cycle
     - the pair stage goes first. The half that was not read ahead is read in
       the pair stage, and its pair leaves one cycle later
   * - a level-2 table write and a generator read
     - the read goes first, and the write waits in the table's hold register
       or in the macro's write queue. The table takes the pairs for slots
       beyond the pair buffer's reach of the generator (44 slots), the pairs
       whose ends differ above bit 11 and the ends of formed pairs
   * - two pairs for the level-2 table in one cycle
     - one is written and the other waits in the hold register, or both wait
       if the generator reads. ``pair_ready`` is low while anything waits, so
       no further pair arrives until the table has taken them
   * - a row-pointer beat and a frontier or column beat in the response FIFO
     - each of extraction's two stages keeps arrival order among its own
       beats, and a beat of one stage may be read and served before an older
       beat of the other. The output is not affected
   * - two pairs of one beat, or pairs of several lines, ready in one cycle
     - the pair stage sends up to two per cycle, in the order of their
       records, and the generator takes them in slot order whatever their
       arrival order. The output stays in command order, and within a command
       in frontier order
   * - two lists in one column line
     - the second joins the first list's request if it belongs to the same
       command, is not empty and starts at the next word. Word first + k of
       the request fills position index + k, and both lists come out in
       frontier order with eov on the last element of each
   * - a counter clear and an increment
     - the clear wins, and the counter reads 0
   * - an error pulse and a write-1-to-clear of the same bit
     - the pulse wins, and the bit stays set
   * - a register write and an increment of a different counter
     - the order is free, because registers and counters are separate flops
   * - the response FIFO or the request FIFO written and read in one cycle
     - two ports on two clocks, with no conflict, and a row is read only after
       its write pointer has crossed
   * - a command taken and an eoc beat taken in one cycle
     - the order is free, because the queue adds and retires at opposite ends

Requests for one line
=====================

A row-pointer or column-index request meets the earlier requests for its line
in its sort window and then at issue. A line is open from the issue of its
fetch to the end of the cycle in which extraction looks it up, which is after
both of its beats are in the response FIFO and at most one line ahead of the
extraction read. Issue compares each window output with the open lines in
every cycle, registers the result and takes the output from its second cycle
on, using the result of the cycle before. The outcome depends on where the line
is when the request meets it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Where the line is
     - Outcome for the request
   * - in level 1's request register, whose pairs the request's vertex
       continues
     - it joins the request before the window, and the join counts in merges.
       The joined request then meets the line as below
   * - requested by the vertices on either side of a straddled vertex that
       follows the one before it, with the next vertex taken as it leaves
       level 1
     - the straddled vertex sends no request, its pair is formed from its
       neighbours' pairs, and its two requests count in merges
   * - in the generator's current column request, which the request's list
       continues in the same line
     - it joins that request, and the join counts in merges
   * - waiting in the window, in an entry that the request continues
     - it merges into that entry, which then ends at the request's last word
   * - waiting in several entries that the request continues
     - the lowest-numbered entry takes the merge
   * - waiting in an entry that the request continues, which is moved into
       the output register in the cycle of the compare
     - it takes an entry of its own, because an entry being presented is not
       a merge target, and meets the line again at issue
   * - waiting in an entry that the request does not continue
     - it takes an entry of its own and meets the line again at issue
   * - fetched from the window output just ahead of the request
     - it attaches. The request reaches the output register in the cycle of
       the fetch and is compared in the next cycle, when the line is already
       open. Issue takes one request per cycle, so two requests for a line are
       never taken together
   * - issued and open, in the request FIFO, on offer at ``mem_req_*``, at
       the controller or back in the response FIFO
     - it attaches to the line's open tag, with no tag and no request of its
       own. A line has at most one open tag
   * - open, with the waiter last written for the request's level on this
       line and the request continuing it
     - it widens that waiter, whose last word becomes the request's last
       word, and takes no entry. The continuation rules are those of the
       window. Issue forgets the last waiter when its tag is looked up, so a
       waiter already served is never widened
   * - open, with all 16 waiter entries in use
     - it widens the last waiter if it continues it. Otherwise it is fetched
       with a tag of its own, the line is in flight twice, and the new fetch
       does not open its tag. With no tag free it waits at issue, and it
       attaches if an entry is freed first
   * - looked up by extraction in the cycle in which the request is taken
     - it attaches, and the lookup claims it with the line's other waiters
       and reads the beats it needs. It does not widen a waiter in that cycle
   * - looked up by extraction in the cycle before the request is taken,
       while its compare was made
     - it is fetched again, because a tag looked up during the compare is
       left out of it
   * - looked up, with its beats being extracted, or wholly extracted with its
       tag freed
     - it is fetched again with a new tag
   * - its tag issued again, for this line or another
     - the tag is open for the new fetch only. Waiters claimed by the old line
       are served from its beats, which carry the mask of those entries, and
       waiters that attach to the new fetch wait for its lookup
   * - a line of another level at the same address
     - the two never meet. Each level fetches its own lines, and frontier
       requests never attach
   * - dropped with FRAMING
     - its waiters are dropped with it and go unanswered like its own request

A waiter written in the cycle of its tag's lookup is claimed at once and is
never widened. The waiters of all lines share 16 entries, and a single line
can hold all 16 besides its own record. Extraction serves one record per
cycle, so a beat of such a line takes up to 17 cycles. An entry freed in cycle
n takes an attach from cycle n + 2, and for a request taken in cycle n + 1 the
outcome is free.

Whether a request is joined, attaches, widens a waiter or is fetched never
changes the data at ``nbr_*``. It changes only the requests at ``mem_req_*``
and the counters. A request taken before the line's first beat is offered at
``mem_rsp_*`` widens the last waiter of its level if it continues it, and
otherwise attaches while a waiter entry is free. One taken after extraction
has read the line's first useful beat is fetched again. Between the two the
outcome is free, because the lookup is not seen at the ports.

Resets at the ports
===================

The reset pins are asynchronous, and every port flop has a synchronous reset.
Each reset must be held low for at least 60 ns. Below, edge 1 is the first
rising edge of a port's clock after its pin falls. A transfer can still take
place at edge 1, because the port flops still hold their values there. When
the pin falls within a setup time of edge 1, every edge named below comes one
edge later.

Core reset (``core_rst_n`` low):

* ``cmd_ready`` is low from edge 2 for the rest of the reset, and stays low
  after it until the marker line has been read. A command taken at edge 1 is
  lost.
* ``nbr_valid`` is low from edge 2, and a beat still on offer is lost. A beat
  taken at edge 1 is an ordinary beat.
* The request on offer at ``mem_req_*`` stays on offer until taken. A request
  can still be loaded at edge 1 of mem_clk, and it is waited for like any
  other. From edge 2 no new request is loaded until the marker has been read.
* ``mem_rsp_ready`` is high from edge 3 of mem_clk while the mem side drains.
  Responses to every outstanding line, the one on offer included, are taken
  and dropped.
* An acknowledge seen at edge 1 or 2 of cfg_clk belongs to an access performed
  before the reset, whose write the reset then clears, and that access is not
  performed again. From edge 3 ``cfg_ack`` is not given during the reset. An
  access still pending is performed once more after the reset and
  acknowledged only then. It may also have been performed before the reset.
* The registers read their reset values.

Memory reset (``mem_rst_n`` low):

* ``cmd_ready`` is low from edge 3 for the rest of the reset and until the
  marker has been read. A command taken at edge 1 or 2 is closed by the reset.
  Queued commands are kept.
* The beat on offer at ``nbr_*`` stays until taken. A beat can still enter the
  output register at edge 1, and it is an ordinary beat. One closing beat then
  follows for each open command, in order.
* ``mem_req_valid`` and ``mem_rsp_ready`` are low from edge 2 of mem_clk for
  the rest of the reset, and the request on offer is withdrawn. A request or
  beat taken at edge 1 is lost with the other outstanding lines. Once the
  reset ends the marker is written at once, since nothing is outstanding.
* The register port works as usual, and MEM_RESET is set.

Cfg reset (``cfg_rst_n`` low):

* An acknowledge seen at edge 1 belongs to an access performed before the
  reset. From edge 2 ``cfg_ack`` is low and no access is taken. An access in
  progress is abandoned, and it may still be performed, with the address,
  selects and data it was offered with.
* An access offered in the first cycle after the reset is taken as usual.
* The other ports are not affected, and the registers keep their values.

After a core reset the first beat on ``nbr_*`` belongs to the first command
taken after it. After a memory reset the closing beats come first.
