============================
Fourth route, sign-off fixes
============================

The first whole sign-off, on the third route, failed three timing items that the layout owns
(``signoff_first``):

* ``electrical:slew``: the select inputs of the cfg_clk and mem_clk muxes had 0.49 ns of slew at
  SS against 0.32 ns. The clock tree stage moves each mux to its clock's port, so the inverted
  scan_mode net ran across the core from one INVx1. Repair had passed it by, because the mode's
  case analysis holds it constant.
* ``electrical:port_buffers``: 415 ports met logic with no buffer between.
* ``slack:hold/shift``: 61 to 88 endpoints at -80 to -93 ps, from the cfg_clk registers that hold
  a register write to their core_clk readers, and from ``scan_in[0..2]`` to the first flop of
  their chains. In shift mode scan_clk reaches all three trees, and the cfg_clk tree is 140 ps
  shorter than the core_clk tree. Neither path has a hold check in functional mode, so no repair
  had seen them.

The fixes:

* The clock tree stage repairs the mux inputs with the case analysis lifted, runs buffer_ports,
  and puts a buffer by hand on each input that buffer_ports passes by (the three clock ports and
  scan_en).
* The ECO times shift mode as well as functional mode, at both corners, and repairs hold in both.
  Hold repair there pads only endpoints under its 10 ps margin, so it no longer adds buffers
  where nothing fails.
* The ECO sizes each macro clock buffer again on extracted wires, towards the aim kept on it.

A try at placing the macro clock buffers twice, with at most three on one trunk net, spread them
over more trunk nets and slowed whole subtrees: core_clk arrived from 229.6 to 332.3 ps at SS, a
spread of 102.7 ps. We took it back and kept one pass.

================================  ===========  ==============
Figure                            Third route  Fourth route
================================  ===========  ==============
core_clk insertion at SS, tree    230.8-294.1  253.6-303.1
core_clk register spread, tree    63.3         49.6
SS setup, core_clk, routed        +53.4        +16.9
FF hold, functional               +14.0        +10.5
SS and FF hold, shift             -94.7        +46.3 and +10.8
ports without a buffer            415          0
hold buffers, share of cell area  2.32%        1.71%
cells                             114,691      113,894
router and check_drc markers      0            0
================================  ===========  ==============

On the extracted final layout core_clk reaches its 21,686 registers from 255.8 to 305.2 ps at SS
(a spread of 49.5 ps) and from 171.2 to 210.4 ps at FF (39.2 ps), counted from the port.

Setup fell from +64.1 ps on the routed layout to +16.9 ps after the ECO, which added 377 hold
buffers and rerouted 464 nets. This run was on the uncommitted working tree, in its own build
folder, and was signed off for the changed checks (``signoff_fixes``).
