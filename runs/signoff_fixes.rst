=====================
Sign-off of the fixes
=====================

The fourth route was judged again for the checks that its changes touch, with its own
configuration and output folder (``--only electrical,slack,clocks,parasitics,corners,routing,
placement,lvs --out build/signoff/gather_engine_fix``). The configuration differs from
``signoff/gather_engine.toml`` only in the build folder of its three files. A rebuild of
``build/flow`` from the same scripts then gave the same DEF, netlist and offsets byte for byte.

============  ======  ==================  ======
Check         First   Fourth route        Items
============  ======  ==================  ======
placement     PASS    PASS                4
lvs           PASS    PASS                7
electrical    FAIL    PASS                13
parasitics    PASS    PASS                3
slack         FAIL    PASS                42
corners       PASS    PASS                11
routing       --      PASS                6
clocks        --      see below           --
============  ======  ==================  ======

Worst slack by the sign-off timer, in ps:

=====  ======  =====  =====  ======  ==============================
Mode   Corner  Side   First  Fourth  Path of the fourth
=====  ======  =====  =====  ======  ==============================
func   SS      setup  +59.8  +29.2   to ``u_cfg_regs.scratch[28]``
func   FF      hold   +13.6  +11.5   to ``u_rsp_fifo.g_ram[0]``
shift  SS      hold   -93.5  +46.1   to ``u_rob.head_row_hot[16]``
shift  FF      hold   -80.3  +10.7   to ``u_cfg_regs.age_limit[5]``
=====  ======  =====  =====  ======  ==============================

The setup path of the fourth route runs from the core reset synchroniser through the eight hold
buffers that shift mode needed on the register write to ``scratch``. It meets, but it is now the
worst path of the block. Balancing the cfg_clk and mem_clk trees to the core_clk tree in shift
mode would remove those buffers.

The clocks check waits for the timer's audit of each mode, which on this layout spends over an
hour on shift mode at SS. It had not ended when this record was written, and neither had the
checks grid, macros, ir, sdc, constrained, exceptions, goals and record, which this run did not
ask for. Our own figures for the tree are in ``route_port_buffers``.
