Hold buffers at the fast corner
===============================

``make hold-report`` writes this record with ``flow/hold_buffers.tcl`` and ``flow/hold_report.py``.
The layout is ``build/flow/final.odb`` (sha256 ``f6127f5abe04``), timed at FF with
extracted wires in the func and shift modes.

A hold buffer is an instance whose name starts with ``hold``, the prefix that hold repair gives
every buffer it inserts at the clock tree, global route and ECO stages. No other stage uses it.
The standard-cell area counts every cell with a signal pin, so taps, boundary cells, fillers and
decaps are left out, as in the own sign-off check.

Cells
-----

==================  =====  ==========
Cell                Count  Area (um2)
==================  =====  ==========
BUFx2_ASAP7_75t_R   3629   264.6
BUFx2_ASAP7_75t_SL  1      0.1
BUFx4_ASAP7_75t_R   665    67.9
all                 4295   332.5
==================  =====  ==========

The hold buffers take 332.5 um2 of 24397.8 um2 of standard-cell area in
162090 cells, 1.36%, within the limit of 10%.

Clocks and modes
----------------

Each buffer is charged to the mode whose worst hold path through it has the least slack now,
and to the clock that captures that path. In shift mode every domain is clocked by scan_clk
through its clock mux, so the row names the functional domain of the endpoint as well.

=====  ====================  =======  ==========  =========
Mode   Clock                 Buffers  Area (um2)  Share (%)
=====  ====================  =======  ==========  =========
func   core_clk              3167     239.2       71.9
func   mem_clk               607      52.4        15.8
shift  scan_clk in core_clk  286      23.1        6.9
shift  scan_clk in mem_clk   180      13.5        4.1
func   cfg_clk               43       3.5         1.1
shift  scan_clk in cfg_clk   12       0.9         0.3
=====  ====================  =======  ==========  =========

Path groups
-----------

The 12 groups of paths with the most hold buffer area. A group runs from one register
or port bus to another, with bit indices folded. Slack is the worst hold slack at FF in the
group now, with its buffers.

=====  =======================================  =======================================  ========  =======  ==========  ==========
Mode   From                                     To                                       Endpoint  Buffers  Area (um2)  Slack (ps)
=====  =======================================  =======================================  ========  =======  ==========  ==========
func   ``mem_rsp_data[*]``                      ``u_rsp_fifo.beat_data[*]``              data      552      48.1        13.0
func   ``u_rob.queue_data[*][*]``               ``u_rob.queue_data[*][*]``               scan in   329      24.6        17.9
func   ``u_cmd_intake.fb_id[*]``                ``u_cmd_intake.fb_id[*]``                scan in   296      22.1        20.3
func   ``u_addr_gen.buffer[*][*]``              ``u_addr_gen.buffer[*][*]``              scan in   244      18.0        22.1
func   ``cmd_data[*]``                          ``u_cmd_intake.in_data[*]``              data      185      16.0        16.5
shift  ``u_rsp_fifo.beat_data[*]``              ``u_rsp_fifo.g_ram[*].u_ram.u_macro``    macro     180      13.5        11.8
shift  ``u_cfg_regs.req_wdat[*]``               ``u_cfg_regs.scratch[*]``                data      112      9.3         12.4
func   ``u_rsp_extract.g_queue[*].data[*][*]``  ``u_rsp_extract.g_queue[*].data[*][*]``  scan in   84       6.2         21.1
func   ``u_window_l1.rec_q[*][*]``              ``u_window_l1.rec_q[*][*]``              scan in   64       5.4         22.1
func   ``u_addr_gen.slot_info[*]``              ``u_addr_gen.slot_info[*]``              scan in   71       5.3         25.6
func   ``u_req_issue.flight_line[*][*]``        ``u_req_issue.flight_line[*][*]``        scan in   56       4.1         25.2
shift  ``u_rsp_fifo.write_gray[*]``             ``u_rsp_fifo.u_write_sync.meta[*]``      data      36       2.8         12.3
=====  =======================================  =======================================  ========  =======  ==========  ==========
