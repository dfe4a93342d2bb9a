Hold buffers at the fast corner
===============================

``make hold-report`` writes this record with ``flow/hold_buffers.tcl`` and ``flow/hold_report.py``.
The layout is ``build/flow/final.odb`` (sha256 ``c5fc4f6384d1``), timed at FF with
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
BUFx2_ASAP7_75t_R  4408   321.3
BUFx4_ASAP7_75t_R  987    100.7
all                5395   422.1
=================  =====  ==========

The hold buffers take 422.1 um2 of 24463.4 um2 of standard-cell area in
162962 cells, 1.73%, within the limit of 10%.

Clocks and modes
----------------

Each buffer is charged to the mode whose worst hold path through it has the least slack now,
and to the clock that captures that path. In shift mode every domain is clocked by scan_clk
through its clock mux, so the row names the functional domain of the endpoint as well.

=====  ====================  =======  ==========  =========
Mode   Clock                 Buffers  Area (um2)  Share (%)
=====  ====================  =======  ==========  =========
func   core_clk              3944     304.3       72.1
func   mem_clk               963      77.5        18.4
shift  scan_clk in core_clk  378      31.4        7.4
func   cfg_clk               91       7.4         1.7
shift  scan_clk in mem_clk   12       0.9         0.2
shift  scan_clk in cfg_clk   7        0.6         0.1
=====  ====================  =======  ==========  =========

Path groups
-----------

The 12 groups of paths with the most hold buffer area. A group runs from one register
or port bus to another, with bit indices folded. Slack is the worst hold slack at FF in the
group now, with its buffers.

=====  =======================================  =======================================  ========  =======  ==========  ==========
Mode   From                                     To                                       Endpoint  Buffers  Area (um2)  Slack (ps)
=====  =======================================  =======================================  ========  =======  ==========  ==========
func   ``mem_rsp_data[*]``                      ``u_rsp_fifo.beat_data[*]``              data      663      52.9        15.3
func   ``u_cmd_intake.fb_id[*]``                ``u_cmd_intake.fb_id[*]``                scan in   576      44.1        20.0
func   ``cmd_data[*]``                          ``u_cmd_intake.in_data[*]``              data      432      37.1        30.4
func   ``u_rsp_fifo.beat_data[*]``              ``u_rsp_fifo.g_ram[*].u_ram.u_macro``    macro     275      22.5        15.1
func   ``u_rsp_extract.g_queue[*].data[*][*]``  ``u_rsp_extract.g_queue[*].data[*][*]``  scan in   263      20.1        22.0
func   ``u_rob.queue_data[*][*]``               ``u_rob.queue_data[*][*]``               scan in   220      16.8        21.4
shift  ``u_cfg_regs.req_wdat[*]``               ``u_cfg_regs.scratch[*]``                data      167      14.3        26.5
func   ``u_addr_gen.buffer[*][*]``              ``u_addr_gen.buffer[*][*]``              scan in   192      14.2        25.6
func   ``u_rsp_extract.g_queue[*].data[*][*]``  ``u_rsp_extract.stage_data[*]``          scan in   86       6.9         22.4
func   ``u_req_issue.flight_line[*][*]``        ``u_req_issue.flight_line[*][*]``        scan in   85       6.8         23.2
func   ``cfg_wdat[*]``                          ``u_cfg_regs.wdat_q[*]``                 data      64       5.2         15.2
func   ``u_rsp_extract.stage_data[*]``          ``u_rsp_extract.g_queue[*].data[*][*]``  scan in   65       4.9         23.6
=====  =======================================  =======================================  ========  =======  ==========  ==========
