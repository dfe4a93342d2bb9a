Integration notes
=================

These notes are for the processor's top level, which places sixteen copies of
the gather engine, one per memory channel. Ports and registers are specified in
the interface description, and the behaviour in the specification.

Placement and pins
------------------

- The block abuts the compute tile on its west edge, where ``cmd_*`` and
  ``nbr_*`` sit. The memory controller lies across the channel to the east
  (``mem_req_*``, ``mem_rsp_*``, ``mem_clk``). The register port and
  ``cfg_clk`` are on the north edge, and the scan ports and ``scan_clk`` on the
  south edge.
- ``core_clk`` enters at the southwest corner, where the tile's clock grid taps
  it. The block's tree is balanced to at most 350 ps of insertion from that
  port, the figure to which the neighbours' trees are balanced.
- Signals use M1 to M7. M8 and M9 carry power only, and the supply pins are on
  M9, so the top's mesh joins the block from above. The pins are 1.6 um VDD
  and VSS straps in pairs at a 10.8 um pitch, running the core's height.
- The block's own static drop at SS, fed over all its M9 pins, is 1.84% on VDD
  and 1.46% on VSS (``runs/signoff_whole.rst``). The two levels' drops add, so
  the top has 1.1% of the 3% per rail left for its own grid and bumps.

Clocks and budgets
------------------

=========  =========  ======================  =============================
Clock      Period     Ports                   Budget outside the block
=========  =========  ======================  =============================
core_clk   1.000 ns   ``cmd_*``, ``nbr_*``    400 ps in and out
mem_clk    0.909 ns   ``mem_req_*``,          500 ps in and out, 4 fF load
                      ``mem_rsp_*``
cfg_clk    10 ns      ``cfg_*``               5 ns in and out
scan_clk   10 ns      ``scan_*``              4 ns in and out, shift only
=========  =========  ======================  =============================

The budgets count from the mean clock arrival at the block's port registers.
mem_clk and cfg_clk are asynchronous to core_clk and to each other. The
block's only crossings are its two Gray-pointer FIFOs and the register
handshake, so the top needs no exception between these clocks for paths
inside the block.

Resets and bring-up
-------------------

- The three resets are asynchronous and active low. Each must be held low
  for at least 60 ns, with every clock running, alone or together, in any
  order.
- After any core or memory reset the block holds ``cmd_ready`` low until the
  memory side has drained every line it was owed and the first marker line has
  passed through the response FIFO. The memory controller must therefore keep
  answering the lines it accepted, unless it is reset with ``mem_rst_n``.
- ``mem_req_*`` keeps a request on offer through a core or register-port
  reset, so the controller never sees a request withdrawn.
- Software should read ID (0x4745_0100) and write BANK_MAP and AGE_LIMIT to
  match the channel's DRAM mapping before the first command. The reset values
  assume bank bits [15:13] and row bits [29:16] of the byte address.

Scan
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0
to 5 on core_clk, chain 6 on mem_clk and chain 7 on cfg_clk, each clocked by
``scan_clk`` through its domain's clock mux in shift mode (``scan_mode`` = 1,
``scan_en`` = 1). Modes must change only with the clocks stopped.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, a Liberty model for each
corner, the scan-inserted netlist, the SPEF and the SDC of both modes under
``build/views/``. Each Liberty model is written in a session with only its own
corner loaded, from constraints without a driving cell, so that the fast
model carries the fast clock-to-output times. Every SRAM figure in them rests
on typical-only macro views and is an estimate.
