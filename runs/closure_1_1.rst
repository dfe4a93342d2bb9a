==================================
Revision 1.1 closure by class
==================================

Revision 1.1's layout was closed in the outline of its freeze (239.166 x 217.890 um core) from the
frozen netlist, with the clock schedule derived again on its own tree. Five builds are compared
here, each from synthesis:

- **trial**, the committed flow of the freeze on release 1.0's schedule (``freeze_outline``,
  ``THREADS=5``),
- **run A**, the same flow on the schedule derived on the trial's tree (commit ``b53091b`` with the
  new ``flow/clock_schedule.csv``),
- **run B**, run A with slower buffers allowed on the macro clock branches and 20 ps of setup
  margin at the tree and global route stages (commit ``1c26b59``),
- **run C**, run B with the input ports' own nets kept from repair (commit ``60dd0e0``),
- **run D**, run C with the ECO's hold margin at 15 ps (commit ``7d78d3b``), built by the whole
  sign-off run from a clean checkout (``signoff_1_1``). This is the closing layout.

Runs A to C ran with ``THREADS=8`` in the working tree, run D with the same count inside ``make
signoff``. The flow figures come from the stage summaries in ``build/flow/logs`` (the router's own
extraction) and from ``make own-checks``. Run B was also judged by the sign-off command in groups
(``--only`` with placement, grid, LVS, DRC, power, timing and the logic checks), which found the
two faults that runs C and D mend.

Clock schedule
--------------

``make clock-schedule`` on the trial's tree analysis (``macro_clocks.rpt``) gave twelve pins
where the committed schedule had eight (``doc/offsets.rst``). Run A built the tree to it. The
clock tree stage placed ROB bank 5 on a level-2 trunk net with its smallest buffers at -34.8 ps
against an entry of -29.8 ps, and after routing it arrived at -41.0 ps. The ECO resizes a branch
only within its sizes, and no SLVT size reaches a later arrival on that net, so the pin stayed
11.2 ps from its entry and the offset check would fail.

The fix lets the macro branches take RVT and LVT buffers beside the SLVT ones (``BUFx2`` in
both at the macro, ``BUFx4`` in RVT at the trunk). The ECO then held bank 5 at -33.1 ps with a
``BUFx2_ASAP7_75t_L`` at the macro, and every entry within 3.4 ps.

Setup
-----

Run A lost 15 ps of setup against the trial (+7.4 ps at SS after the ECO). The worst paths were
register to register in the request FIFO and the level-2 window, with the capture clock about
40 ps ahead of the launch. The flow repaired setup only to zero slack, and both builds left
global route with about 13 ps. Detailed routing then moved the worst path by whatever the
routed wires gave: +11 ps in the trial, -8 ps in run A. Run B repairs setup with 20 ps of
margin at the tree and global route stages, so global route ends at +34.3 ps and the routed
setup at +26.3 ps after the ECO. Sign-off read run B's setup at SS as +38.1 ps.

Run C reached global route with the same margin (+33.7 ps), and detailed routing took one path
of the level-2 window (``u_window_l2.place_target[4]`` to ``out_rec[4]``) down to +10.8 ps, where
an OA211x2 drives 13 fF. Setup is not repaired with a margin in the ECO, so run C ended at
+11.0 ps in the flow's timing.

==========================================  ========  ========  ========  ========  ========
Figure (flow)                               Trial     Run A     Run B     Run C     Run D
==========================================  ========  ========  ========  ========  ========
setup WNS at SS after the tree stage        +17.1     +23.0     +16.5     +11.7     +11.7
setup WNS at SS after global route          +12.5     +13.0     +34.3     +33.7     +33.7
setup WNS at SS routed, before the ECO      +23.4     +5.4      +29.4     +10.8     +10.8
setup WNS at SS after the ECO               +22.4     +7.4      +26.3     +11.0     +11.1
hold WNS at FF, func, after the ECO         +11.7     +10.5     +11.5     +12.0     +15.1
hold WNS at FF, shift, after the ECO        +12.4     +10.8     +11.5     +10.8     +15.1
hold WNS at SS, func, after the ECO         +43.1     +39.2     +34.7     +37.7     +39.0
hold WNS at SS, shift, after the ECO        +19.3     +16.2     +13.4     +11.6     +22.8
worst macro clock pin from its entry (ps)   2.1       11.2      3.4       4.9       5.0
hold buffers, of cell area                  1.37%     1.38%     1.36%     1.36%     1.38%
SLVT cells                                  4.1%      4.2%      4.0%      3.1%      3.1%
cells after the ECO                         162,276   162,320   162,090   162,391   162,474
==========================================  ========  ========  ========  ========  ========

The tree stage of runs B to D ends short of its 20 ps margin, and global route's repair
reaches it. Why the tree stage's repair stopped short was not traced. The worst pin from its
entry is the ECO's own reading on extracted wires.

Hold
----

Hold is repaired at FF and SS in both modes with a 10 ps margin at the tree stage and global
route, and on extracted wires in the ECO. Shift-mode hold is not repaired before the ECO, so
the first ECO summary of every run shows it missed (run B: -146.1 ps at SS and -111.5 ps at FF
over 83 and 105 endpoints, mostly scan-in paths between neighbouring flops); the ECO's first
round mends them.

Sign-off read run B's hold in shift mode at FF as +2.7 ps, where the ECO had read +11.5 ps. The
worst paths run from the request FIFO's read pointer to its synchroniser
(``u_req_fifo.read_gray[1]`` to ``u_read_sync.meta[1]``) and from the response FIFO's write pointer
to its synchroniser, which shift mode clocks from scan_clk through two different clock muxes.
The ECO times every scene in one session, and sign-off each corner in a session of its own, as
the closing notes of the sign-off command warn. 83 shift-mode and 23 func-mode endpoints lay
under 15 ps at FF in sign-off's timing. Run D raises the ECO's hold margin from 10 to 15 ps, to
keep about 6 ps at sign-off by the gap seen on run B. It did not: the ECO read run D's shift-mode
hold at FF as +15.1 ps and sign-off as +0.3 ps, on the same synchroniser (bit 3), so the gap grew
to 14.8 ps and the margin at sign-off is gone (``runs/signoff_1_1.rst``, Margins). The gap comes
from the ECO's timing, not from a lack of margin, and its fix was not made.

==========================================  ========  ========
Figure (sign-off timer)                     Run B     Run D
==========================================  ========  ========
setup WNS, func, SS                         +38.1     +15.5
hold WNS, func, FF                          +10.7     +14.0
hold WNS, shift, FF                         +2.7      +0.3
hold WNS, func, SS                          +32.3     +39.3
==========================================  ========  ========

The hold buffers take 1.38% of the cell area at FF in run D (``make hold-report``,
``runs/hold_buffers.rst``), against the limit of 10%.

Port buffers
------------

Sign-off's electrical check failed run B on one item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The tree stage buffers every input that reaches logic and then repairs the design. At placement
core_rst_n drove one buffer only; after the tree stage's repair it also drove the asynchronous
set pins of both flops of ``u_core_busy_rst`` directly, and so did every later database of the
trial and of runs A and B. Repair had hung them on the port's own net. Run C marks every input
port's net do-not-touch once the port buffers stand, and no input port of run C's ECO database
meets logic unbuffered (an odb scan of every input net's loads, run on each stage's database).

Electrical, routing and antennas
---------------------------------

The ECO ends with no slew or capacitance miss in the flow's own check in every run. Global route
ended without overflow in runs B to D (``GRT-0096``, 0 on every layer, 23.2% of the routing
resource used in run B), the detailed router and the final check left empty ``route_drc.rpt``,
``eco_drc.rpt`` and ``final_drc.rpt``, and ``check_antennas`` found no violation after routing,
after the ECO and on the final database. Sign-off's DRC deck found no marker outside the rules
that stock blocks break too on run B (115 of 575 windows), and its LVS trace passed.

Project checks
--------------

``make own-checks`` did not run on run D, because the whole sign-off run that builds it was
stopped before ``make signoff`` reached them (``runs/signoff_1_1.rst``). On run B they passed: all
eight scan chains shift 96 of 96 bits, no control output is unknown after reset, core_clk
insertion 315.5 ps at SS, 215.0 ps at FF and 248.3 ps at TT on the final database with skew 22.4,
20.9 and 20.3 ps over the 30,024 flops without an offset, the offset table met within 3.4 ps,
hold buffers 1.36% and SLVT 4.01%, and the outline at 52.99% starting utilisation and 1.098:1::

    SS insertion delay 315.5 ps (late) at u_addr_gen.slot_info[196]$_SDFFE_PP0P_/CLK, limit 350
    SS skew 22.4 ps, from 267.7 at u_rob.queue_data[6][101]$_SDFFE_PP0P_/CLK to 290.1 at u_addr_gen.slot_info[196]$_SDFFE_PP0P_/CLK, limit 80
    PASS: offset table at SS, 12 entries
    hold buffers (hold*): 4295 cells, 332.5 um2 of 24397.8 um2 standard-cell area, 1.36%, limit 10%
    SLVT 6503 of 162090 cells, 4.01%, limit 25%
    PASS: utilisation and outline

Run D's own figures are the ECO's: every scheduled pin within 5.0 ps of its entry, hold buffers
1.38% of the cell area, SLVT 3.1%. The hold-buffer record (``runs/hold_buffers.rst``) and the
views read back in ``runs/views_check.rst`` are run B's.

The own clock-pin slew check was dropped from ``make own-checks``: neither SDC limits clock-pin
slew, so it judged nothing and still exited 0. The sign-off's clocks check bounds that slew.

Not covered
-----------

- The insertion and skew of the own check are taken in func mode. Shift mode's tree (scan_clk
  through the same muxes) is judged only by the sign-off run.
- Run A's routed insertion and skew were not measured, and run C was not judged by the sign-off
  command.
- Shift-mode hold at FF closes by +0.3 ps at sign-off in run D, with no margin left.
- Run B's sign-off by groups was stopped before its IR, routing, macro, clock, constraint and
  exception checks ended, to leave the machine to the whole run.
