Hold buffers at the fast corner
===============================

``make hold-report`` writes this record with ``flow/hold_buffers.tcl`` and ``flow/hold_report.py``.
The layout is ``build/flow/final.odb`` (sha256 ``e350693f684e``), timed at FF with
extracted wires in the func and shift modes.

A hold buffer is an instance whose name starts with ``hold``, the prefix that hold repair gives
every buffer it inserts at the clock tree, global route and ECO stages. No other stage uses it.
The standard-cell area counts every cell with a signal pin, so taps, boundary cells, fillers and
decaps are left out, as in the own sign-off check.

Cells
-----

=================  =====  ==========
Cell               Count  Area (um2)
=================  =====  ==========
BUFx2_ASAP7_75t_R  2592   189.0
BUFx4_ASAP7_75t_R  1061   108.3
all                3653   297.2
=================  =====  ==========

The hold buffers take 297.2 um2 of 17048.3 um2 of standard-cell area in
113961 cells, 1.74%, within the limit of 10%.

Clocks and modes
----------------

Each buffer is charged to the mode whose worst hold path through it has the least slack now,
and to the clock that captures that path. In shift mode every domain is clocked by scan_clk
through its clock mux, so the row names the functional domain of the endpoint as well.

=====  ====================  =======  ==========  =========
Mode   Clock                 Buffers  Area (um2)  Share (%)
=====  ====================  =======  ==========  =========
func   core_clk              2182     177.1       59.6
func   mem_clk               999      80.2        27.0
shift  scan_clk in core_clk  419      34.7        11.7
func   cfg_clk               45       4.6         1.5
shift  scan_clk in cfg_clk   8        0.6         0.2
=====  ====================  =======  ==========  =========

Path groups
-----------

The 12 groups of paths with the most hold buffer area. A group runs from one register
or port bus to another, with bit indices folded. Slack is the worst hold slack at FF in the
group now, with its buffers.

=====  ===============================  =====================================  ========  =======  ==========  ==========
Mode   From                             To                                     Endpoint  Buffers  Area (um2)  Slack (ps)
=====  ===============================  =====================================  ========  =======  ==========  ==========
func   ``u_rsp_fifo.beat_data[*]``      ``u_rsp_fifo.g_ram[*].u_ram.u_macro``  macro     501      39.8        12.2
func   ``mem_rsp_data[*]``              ``u_rsp_fifo.beat_data[*]``            data      476      38.5        14.4
func   ``cmd_data[*]``                  ``u_cmd_intake.in_data[*]``            data      409      36.8        19.3
func   ``u_cmd_intake.fb_id[*]``        ``u_cmd_intake.fb_id[*]``              scan in   345      27.6        17.5
shift  ``u_cfg_regs.req_wdat[*]``       ``u_cfg_regs.scratch[*]``              data      219      18.1        14.6
func   ``u_rob.queue_data[*][*]``       ``u_rob.queue_data[*][*]``             scan in   198      16.3        9.9
func   ``u_window_l2.rec_q[*][*]``      ``u_window_l2.rec_q[*][*]``            scan in   52       3.8         25.7
func   ``u_window_l1.stamp_q[*][*]``    ``u_window_l1.stamp_q[*][*]``          scan in   43       3.4         21.2
func   ``cfg_wdat[*]``                  ``u_cfg_regs.wdat_q[*]``               data      32       3.3         12.2
func   ``u_window_l1.rec_q[*][*]``      ``u_window_l1.rec_q[*][*]``            scan in   41       3.1         25.9
func   ``u_rsp_extract.pair_start[*]``  ``u_addr_gen.u_table_start.u_macro``   macro     38       2.9         30.7
shift  ``u_rsp_fifo.write_gray[*]``     ``u_rsp_fifo.u_write_sync.meta[*]``    data      32       2.9         15.8
=====  ===============================  =====================================  ========  =======  ==========  ==========
