Integration notes
=================

The processor's top level places sixteen copies of the gather engine, one per
memory channel. Each copy is a hard block of 243.486 by 222.210 um with 19
SRAM and register-file macros, timed at SS and FF. These notes give what the
top needs to place, clock, power and test it. Figures from a layout name the
run they came from (see the run table under ``runs/``). The current figures
are from the closing layout of revision 1.1 (``closure_1_1``) and its whole
sign-off run (``signoff_1_1``).

Placement and pins
------------------

==========  =====  =================================  =========================
Edge        Layer  Ports                              Neighbour
==========  =====  =================================  =========================
west        M4     ``cmd_*``, ``nbr_*``,              compute tile, abutting
                   ``core_rst_n``, ``core_clk``
east        M4     ``mem_req_*``, ``mem_rsp_*``,      memory controller, across
                   ``mem_rst_n``, ``mem_clk``         the channel
north       M5     ``cfg_*``, ``cfg_clk``             register bus
south       M5     ``scan_*``, ``scan_clk``           test controller
==========  =====  =================================  =========================

Signals use M1 to M7. M8 and M9 carry the block's power mesh, so the abstract
obstructs M1 to M8 over the whole block and leaves M9 free apart from the
supply pins. The supply pins are 1.6 um VDD and VSS straps on M9 in pairs at a
10.8 um pitch, running the core's height, and the top's mesh joins them from
above.

Clocks
------

``core_clk`` enters at the southwest corner, where the tile's clock grid taps
it. The block's tree is built to at most 350 ps of insertion from that port,
and the neighbours' trees are balanced to the mean arrival at the block's
core_clk registers, which is also where every port budget counts from.

============================================  ========  ========  ================
Figure (closing layout)                       SS        FF        Run
============================================  ========  ========  ================
core_clk mean arrival, own extraction         279.7 ps  188.1 ps  closure_1_1
core_clk insertion, latest register           315.5 ps  215.0 ps  closure_1_1
core_clk skew over the registers              22.4 ps   20.9 ps   closure_1_1
============================================  ========  ========  ================

The timing models carry this insertion on each clock pin, so a top-level
timer sees it without a latency of its own. mem_clk and cfg_clk are
asynchronous to core_clk and to each other. The block's only crossings are its
two Gray-pointer FIFOs and the register handshake, so the top needs no
exception between these clocks for paths inside the block.

Ports, budgets and registers
----------------------------

Every port is registered at the block edge, with at most a mux between the
pin and its flop. Budgets count from the mean clock arrival at the block's
port registers and apply in and out, with a minimum of zero. Inputs are
assumed to be driven by a BUFx2_ASAP7_75t_L, and outputs to see 2 fF, or 4 fF
on the memory port.

===========================  ========  ======  ====================================
Ports                        Clock     Budget  Registers behind them
===========================  ========  ======  ====================================
``cmd_valid``                core_clk  400 ps  ``u_cmd_intake.in_valid``,
                                               ``u_cmd_intake.cmd_ready``
``cmd_data``                 core_clk  400 ps  ``u_cmd_intake.in_data``
``cmd_ready``                core_clk  400 ps  ``u_cmd_intake.cmd_ready``
``nbr_valid``                core_clk  400 ps  ``u_rob.out_valid``
``nbr_data``, ``nbr_keep``,  core_clk  400 ps  ``u_rob.out``
``nbr_eov``, ``nbr_eoc``
``nbr_ready``                core_clk  400 ps  the ROB output stage and skid buffer
                                               (``u_rob.out``, ``u_rob.skid``)
``mem_req_valid``,           mem_clk   500 ps  ``u_req_fifo.mem_req_valid``,
``mem_req_addr``,                              ``u_req_fifo.mem_req_addr``,
``mem_req_tag``                                ``u_req_fifo.mem_req_tag``
``mem_req_ready``            mem_clk   500 ps  the request FIFO's read side
                                               (``u_req_fifo.hold``,
                                               ``u_req_fifo.outstanding``)
``mem_rsp_valid``,           mem_clk   500 ps  ``u_rsp_fifo.beat_valid``,
``mem_rsp_data``,                              ``u_rsp_fifo.beat_data``,
``mem_rsp_tag``,                               ``u_rsp_fifo.beat_tag``,
``mem_rsp_last``                               ``u_rsp_fifo.beat_last``
``mem_rsp_ready``            mem_clk   500 ps  ``u_rsp_fifo.mem_rsp_ready``
``cfg_cyc``, ``cfg_stb``,    cfg_clk   5 ns    ``u_cfg_regs.cyc_q``, ``stb_q``,
``cfg_we``, ``cfg_adr``,                       ``we_q``, ``adr_q``, ``sel_q``,
``cfg_sel``, ``cfg_wdat``                      ``wdat_q``
``cfg_rdat``, ``cfg_ack``    cfg_clk   5 ns    ``u_cfg_regs.cfg_rdat``,
                                               ``u_cfg_regs.cfg_ack``
``scan_in``, ``scan_out``    scan_clk  4 ns    first and last flop of each chain
===========================  ========  ======  ====================================

Bit 127 of ``cmd_data`` is reserved and read by nothing. The input ports with
a zero hold budget take hold buffers inside the block against its own clock
insertion (``runs/hold_buffers.rst``), so the top need not delay them.

Power
-----

The limit is 3% static drop per rail at SS, for block and top together. The
block's own drop is taken with every M9 supply pin as an ideal source, and the
two levels' drops add:

==========  ============  ==============  ==============
Rail        Block         Left to top     Run
==========  ============  ==============  ==============
VDD         2.60%         0.40%           signoff_1_1
VSS         2.50%         0.50%           signoff_1_1
==========  ============  ==============  ==============

The figures are the worst node voltages of the sign-off's IR analysis of the closing layout,
which passed. The block's VDD drop is higher than release 1.0's 1.89%, for a cause not traced,
so the top has little left. The macros' Liberty views give too little power
for an SRAM, so the sign-off command adds a figure from the specification's
limits to each macro's Liberty power under the workload, and the IR analysis
takes the sum. The top's own analysis should do the same:

====================  =========  ==================
Macro                 Instances  Added per instance
====================  =========  ==================
fakeram_256x64        4          1.5 mW
fakeram7_128x64       8          1.0 mW
fakeram7_64x28        2          1.0 mW
fakeregfile_64x64     4          1.0 mW
fakeregfile_32x46     1          1.0 mW
====================  =========  ==================

Resets
------

The three resets are asynchronous and active low. Each must be held low for at
least 60 ns with every clock running, alone or together and in any order. A
reset of one domain alone does this at the ports:

=============  ==============================================================
Reset          At the ports
=============  ==============================================================
core_rst_n     ``cmd_ready`` low until the memory side has drained and the
               marker line has passed, ``nbr_valid`` low (the beat on offer
               is lost). A request on ``mem_req_*`` stays on offer and
               ``mem_rsp_ready`` keeps taking the lines owed. ``cfg_ack`` is
               held back and given once the reset ends.
mem_rst_n      ``mem_req_valid`` and ``mem_rsp_ready`` low and the request on
               offer withdrawn. ``cmd_ready`` low until the marker has passed.
               The beat on ``nbr_*`` completes, and each open command is
               closed by one beat with ``nbr_eoc`` set. The register port
               works as usual.
cfg_rst_n      ``cfg_ack`` low and the access in progress abandoned. The other
               ports are not affected.
=============  ==============================================================

The memory controller must therefore keep answering the lines it accepted,
unless it is reset with ``mem_rst_n``. Software should read ID (0x4745_0100)
and write BANK_MAP and AGE_LIMIT to match the channel's DRAM mapping before
the first command.

Scan
----

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) each domain's clock mux
passes ``scan_clk``, and the eight chains shift from ``scan_in[i]`` to
``scan_out[i]``. Both signals are static: modes change only with the clocks
stopped, because the muxes are not glitch-free, and ``scan_en`` is not timed in
either mode. Every scan flop drives its chain from QN, so a chain with an odd
number of flops delivers its bits inverted.

=====  ========  ======  ========
Chain  Domain    Flops   Inverted
=====  ========  ======  ========
0      core_clk  5,003   yes
1      core_clk  5,003   yes
2      core_clk  5,003   yes
3      core_clk  5,003   yes
4      core_clk  5,003   yes
5      core_clk  5,003   yes
6      mem_clk   716     no
7      cfg_clk   127     yes
=====  ========  ======  ========

The lengths are those of the closing layout. ``make views`` writes the order of
every chain from the netlist.

Hand-off views
--------------

``make views`` writes the views from the final layout under ``build/views/``:

- ``gather_engine.gds``, the streamed layout. The macros have no layout in the
  kit and stay empty cells.
- ``gather_engine.lef``, the abstract: signal pins on their edges and layers as
  above, VDD and VSS on M9, obstructions on M1 to M8.
- ``gather_engine_SS.lib`` and ``gather_engine_FF.lib``, one timing model per
  corner, each written in a session with its own corner alone and from
  constraints without a driving cell.
- ``gather_engine.v``, the scan-inserted netlist without fillers, and
  ``gather_engine_scan.txt``, the chains with their order, length, ports and
  domain.
- ``gather_engine.spef``. The kit's extraction rules hold one RC model, as
  sign-off also uses for every corner, so one file serves SS and FF.
- ``gather_engine_func.sdc`` and ``gather_engine_shift.sdc``, the block's
  constraints as the timer reads them on the flat netlist, with every port
  budget tied to its reference register.
- ``gather_engine_offsets.rst``, the offset table (the schedule that the
  clock tree aims at), and ``gather_engine_offsets_SS.rpt`` and ``_FF.rpt``,
  the routed arrivals against it.

The timing models hold func mode. The shift mode's arcs at the scan ports
(``scan_clk``, ``scan_in``, ``scan_out``) are merged into the same cell, so the
top's case analysis chooses: in func mode it holds ``scan_clk``, ``scan_mode``
and ``scan_en`` low, and in shift mode it holds the three functional clocks
low and ``scan_mode`` and ``scan_en`` high. The model cannot hold the bounds
that shift mode puts on the functional ports, nor the raw resets, which carry
only a bound of one core period. To time the block in context, read the
netlist with the SPEF and the SDC of each mode. The driving cell and loads in
the SDC are the block's assumptions and give way to the real neighbours.

``make views-check`` reads the views back as the top would and fails on a
mismatch (``runs/views_check.rst``).

Known limits
------------

- The SRAM and register-file views are typical only and carry twice the
  on-chip derate, so every macro figure in the models is an estimate.
- Revision 1.1 is not signed off: its whole sign-off run from a clean checkout passed
  every check that reported, but was stopped with nine checks not yet
  reported (``runs/signoff_1_1.rst``). The release run was not made: its bars judge the
  mutants by the design's own bench alone, which catches 24 of 30 against 26
  (``runs/mutants_1_1.rst``).
- Setup at SS closes by 15.5 ps in sign-off's timing and 11.1 ps in the
  flow's; hold at FF closes by 14.0 ps in func mode and 0.3 ps in
  shift mode (``signoff_1_1``).
- core_clk insertion is 315.5 ps against 350 ps at SS (``closure_1_1``).
- The timing models carry no power and no typical corner.
