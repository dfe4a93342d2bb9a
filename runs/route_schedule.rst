============================================
Sixth route, clock schedule and scan balance
============================================

Cause
-----

The offset table was written from the routed tree, so the offset check compared the tree with
itself, and three ROB bank pins had come out 10 to 13 ps from the aims that the clock tree stage
set. Setup at SS bound at +3.2 ps (sign-off +3.6) on the core reset synchroniser's path to
SCRATCH bit 22, through seven shift-mode hold buffers: in shift mode the cfg_clk registers saw
scan_clk up to 113 ps before the core_clk ones at FF. core_clk insertion was 344.1 ps at SS.

Fix
---

The macro clock schedule is now a committed input (``flow/clock_schedule.csv``) derived once from
the clock tree stage's analysis, and ``doc/offsets.rst`` holds the same entries with their paths.
The ECO sizes a scheduled pin's buffer again after each routing round, and puts one BUFx2 on the
scan inputs of the mem and cfg clock muxes, which brings the trees' mean shift arrivals at SS
within 22 ps of each other. All runs below are from the floorplan with the frozen outline and
the current RTL, 8 threads, about 13 minutes to GDS. Placement is bit for bit that of the fifth
route.

* Run 1: tree built with ``-max_slew 30`` and BUFx24 among the tree's cells, a nine-pin schedule
  with the request FIFO's write pin at 5 ps early, and the ECO sizing every macro buffer.
* Run 2: as run 1, with aims under 10 ps dropped (eight pins) and the ECO sizing scheduled pins
  only.
* Run 3: as run 2 with the tree options of the fifth route. This is the committed flow.

The tree options cut the placed insertion by 9 ps at the clock tree stage (327.2 to 318.1 ps, late
at SS, before the macros were hung) but not after routing, so run 3 dropped them.

Results
-------

The flow's figures are on extracted wires after the ECO; insertion, skew and offsets are from
``make own-clock-tree`` and ``make own-offsets`` at SS.

===========================================  ==============  ========  ========  ========
Figure                                       Fifth route     Run 1     Run 2     Run 3
===========================================  ==============  ========  ========  ========
SS setup, core_clk, after the ECO            +3.2            +38.8     +14.2     +29.2
FF hold, functional                          +10.6           +10.2     +10.4     +10.4
shift hold, SS and FF                        +46.5, +10.6    +18.9,    +15.0,    +46.4,
                                                             +10.2     +10.4     +10.4
shift arrival at SS, core, mem, cfg (ps)     368.7, 327.4,   360.8,    373.1,    368.8,
                                             323.5           371.7,    391.8,    357.2,
                                                             353.6     367.7     346.6
core_clk insertion, late, SS (limit 350)     344.1           353.6     360.5     369.0
core_clk skew, SS (limit 80)                 35.4            46.9      50.7      57.3
scheduled pins past 10 ps of their entry     not checked     1 of 9    0 of 8    1 of 8
hold buffers, share of cell area             3,653, 1.74%    3,640,    3,649,    4,182,
                                                             1.67%     1.68%     1.95%
cells (no fill or taps)                      113,961         114,674   114,537   114,983
===========================================  ==============  ========  ========  ========

Lines from run 3::

    eco misses: slew 0, capacitance 0, setup wns 29.2, hold wns 10.4, macro clock offsets 2
    summary shift SS hold wns 46.4 failing 0
    SS insertion delay 369.0 ps (late) at u_rsp_extract.pend_word[48]$_SDFFE_PP0P_/CLK, limit 350
    u_addr_gen.u_table_end.u_macro/clk     core_clk    -22.7     -6.8     15.9

Setup at SS in run 3 binds in the command intake (``fb_head[5]`` to ``fv_id[12]``, +28.6 ps in
the check's own timing); the reset synchroniser's path no longer binds. With a bad entry put in the
table by hand (ROB bank 5 at -40.0 ps), ``make own-offsets`` failed on it twice, once against the
schedule file and once against the routed tree (20.8 ps), and passed the other entries.

Open
----

* Insertion got worse in every run, 353.6 to 369.0 ps against 344.1. The deepest registers sit
  under trunk nets that carry macro clock buffers: in run 2, ``clknet_4_3_0`` drove 63.8 fF with a
  56 ps slew, and the buffer below it took 63.7 ps. The schedule's earlier pins (up to 36 ps early,
  against 29 before) hang their buffers higher in the tree, where they load more registers'
  trunks. Sizing the trunk drivers back at the clock tree stage was tried and kept every driver's
  size, because placement estimates the added load at only 6 to 9 ps.
* In run 3 the address generator's end table came out 15.9 ps late of its entry: its buffer hangs
  on a trunk net from which no size reaches the entry, and the ECO only sizes. The ECO must move
  such a buffer to an earlier trunk net.
* Hold buffers rose to 1.95% in run 3, with the larger skew.
* The committed schedule was derived from the clock tree stage of runs 1 and 2, whose tree
  options run 3 dropped, so its with and without slacks are those of that tree. It should be
  derived again (``make clock-schedule``) once the insertion is mended.
* No sign-off run judged these layouts, and the sign-off slack, electrical and clocks groups were
  not run on them.
