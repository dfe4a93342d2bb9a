Hold buffers at the fast corner
===============================

``make hold-report`` writes this record with ``flow/hold_buffers.tcl`` and ``flow/hold_report.py``.
The layout is ``build/flow/final.odb`` (sha256 ``a0375ae231ec``), timed at FF with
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
BUFx2_ASAP7_75t_R  3372   245.8
BUFx4_ASAP7_75t_R  1102   112.5
all                4474   358.3
=================  =====  ==========

The hold buffers take 358.3 um2 of 20873.9 um2 of standard-cell area in
140383 cells, 1.72%, within the limit of 10%.

Clocks and modes
----------------

Each buffer is charged to the mode whose worst hold path through it has the least slack now,
and to the clock that captures that path. In shift mode every domain is clocked by scan_clk
through its clock mux, so the row names the functional domain of the endpoint as well.

=====  ====================  =======  ==========  =========
Mode   Clock                 Buffers  Area (um2)  Share (%)
=====  ====================  =======  ==========  =========
func   core_clk              3281     255.7       71.4
func   mem_clk               667      57.9        16.2
shift  scan_clk in core_clk  313      26.4        7.4
shift  scan_clk in mem_clk   128      11.1        3.1
func   cfg_clk               80       6.7         1.9
shift  scan_clk in cfg_clk   3        0.3         0.1
shift  scan_clk in none      2        0.1         0.0
=====  ====================  =======  ==========  =========

Path groups
-----------

The 12 groups of paths with the most hold buffer area. A group runs from one register
or port bus to another, with bit indices folded. Slack is the worst hold slack at FF in the
group now, with its buffers.

=====  ============================  =====================================  ========  =======  ==========  ==========
Mode   From                          To                                     Endpoint  Buffers  Area (um2)  Slack (ps)
=====  ============================  =====================================  ========  =======  ==========  ==========
func   ``mem_rsp_data[*]``           ``u_rsp_fifo.beat_data[*]``            data      512      44.0        4.1
func   ``cmd_data[*]``               ``u_cmd_intake.in_data[*]``            data      268      22.3        3.6
func   ``u_rob.queue_data[*][*]``    ``u_rob.g_bank[*].u_ram.u_macro``      macro     245      19.2        23.4
func   ``u_cmd_intake.fb_id[*]``     ``u_cmd_intake.fb_id[*]``              scan in   245      18.6        15.6
func   ``u_rob.queue_data[*][*]``    ``u_rob.queue_data[*][*]``             scan in   184      14.7        12.0
shift  ``u_cfg_regs.req_wdat[*]``    ``u_cfg_regs.scratch[*]``              data      149      12.9        14.4
func   ``u_rsp_fifo.beat_data[*]``   ``u_rsp_fifo.g_ram[*].u_ram.u_macro``  macro     127      11.6        16.1
shift  ``u_rsp_fifo.beat_data[*]``   ``u_rsp_fifo.g_ram[*].u_ram.u_macro``  macro     127      11.0        20.4
func   ``u_window_l2.line_q[*][*]``  ``u_window_l2.line_q[*][*]``           scan in   85       6.7         19.5
func   ``u_window_l1.rec_q[*][*]``   ``u_window_l1.rec_q[*][*]``            scan in   89       6.6         21.0
func   ``u_window_l1.line_q[*][*]``  ``u_window_l1.line_q[*][*]``           scan in   84       6.2         23.4
func   ``cfg_wdat[*]``               ``u_cfg_regs.wdat_q[*]``               data      61       5.0         17.4
=====  ============================  =====================================  ========  =======  ==========  ==========
