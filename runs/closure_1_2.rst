===============================
Revision 1.2 layout and closure
===============================

Revision 1.2's repaired RTL was laid out in revision 1.1's outline and with its clock schedule
four times, each with ``THREADS=8`` in the working tree, and run H's routing was then mended:

- **run E**, the repairs up to the first reset change (RTL of ``c76a96c``) with the new shift-hold
  stage after the ECO, repairing at 15 ps (commit ``bfae10b``),
- **run F**, the final RTL (``549d04b``) with that stage at 30 ps, which stopped, and then with the
  synchronisers padded by hand (working tree of ``b05e179`` without its ECO change),
- **run G**, run F with the ECO's setup margin and its rounds judged against both margins
  (commit ``b05e179``),
- **run H**, run G with the scan_en tree's slew repaired in the ECO (commit ``1076099``), built
  from the floorplan on in a build folder that no other run used,
- **run I**, run H's database from the shift-hold stage on, with a stage that reroutes nets left
  with rule faults (commit ``7ec62a0``). This is the layout of the revision.

The flow figures come from the stage summaries in ``build/flow/logs`` (the router's own extraction,
both corners in one session) and the shift-hold stage's log (FF alone, extracted with the
technology LEF's resistances, as sign-off extracts).

==========================================  ========  ========  ========  ========
Figure (flow)                               Run E     Run F     Run G     Run H
==========================================  ========  ========  ========  ========
cells at synthesis                          147,135   145,273   145,273   145,273
synthesis, clock at its own estimate        -90 ps    -1 ps     -1 ps     -1 ps
setup WNS, SS, after the tree               +38.9     +9.3      +9.3      +9.3
setup WNS, SS, global route                 +34.8     +34.8     +34.8     +34.8
setup WNS, SS, after the ECO                +15.7     +3.2      +18.7     +17.4
hold WNS, FF, after the ECO                 +15.2     +9.9      +15.1     +15.1
shift hold at FF, stage alone, worst        +15.2     +9.8      +15.1     +15.1
shift hold at FF, synchroniser first stage  --        +29.9     +29.9     +29.4
hold buffers, of cell area                  1.44%     1.72%     1.73%     1.73%
SLVT cells                                  4.1%      5.8%      5.8%      5.8%
cells after the layout                      163,441   162,958   162,968   162,962
router violations after the ECO             0         0         0         0
==========================================  ========  ========  ========  ========

Run H's clock tree is run G's: core_clk reaches its flops at SS at up to 343.8 ps late with 38.8 ps
of skew over the flops without offset, and every macro clock pin lies within 3.2 ps of its schedule
entry (``make own-checks``, which passed every check on run H).

Shift-mode hold
---------------

Revision 1.1's whole sign-off read shift-mode hold at FF as +0.3 ps on a FIFO pointer
synchroniser, where the ECO read +15.1 ps. Run E's new stage timed shift mode at FF alone and
extracted as sign-off does, and read +15.2 ps, the ECO's own figure, so timing the corner alone
does not close the gap. Run F asked the stage for 30 ps at every shift endpoint. Over 19,000 ends lay
under 30 ps, nearly all scan shifts between neighbouring flops of one tree, and hold repair stopped
at its buffer limit (RSZ-0060). The gap was seen only where the launch and capture flops hang on
different clock trees, the synchronisers' first stages, so the stage now pads the data pins of
those 33 flops alone, one buffer at a time, until their hold at FF reaches 30 ps. Run G padded 17
pins and left them at +29.9 ps or more after routing.

Setup
-----

The ECO repaired setup with no margin and stopped once nothing failed. In run F its second round,
which mended hold, left setup at +3.2 ps. Sign-off's timing of run F's ECO database read setup at
SS as +18.4 ps and hold at FF in func mode as +11.0 ps (``signoff run --only slack`` on a DEF of
``10_eco.odb``, stopped before its shift-mode results). Run G repairs setup to 10 ps in each round
and runs another round while setup or hold is under its margin. It took three rounds and ended at
+18.7 ps of setup and +15.1 ps of hold.

Routing fault
-------------

Sign-off's routing check failed run H on one fault::

    rules/Lef58CutSpacingTable/V5: _026283_ at 224.076 126.320 um

The ECO's incremental detailed route had left it after ten rounds (DRT-9910, ``Number of
violations = 1``), the shift-hold stage's route kept it, and the finish stage's own check reported
it in ``final_drc.rpt`` without stopping the flow. Run I adds a reroute stage after the shift-hold
stage. It checks the whole die (3 s), destroys the wiring of every signal net named in a fault,
routes those nets again incrementally and checks again, for up to three rounds, and it fails if a
fault remains. The finish stage now fails on any fault in its own check.

On run H's ``11_hold.odb`` the stage took one round: one net, 18 s of routing, and no fault after
it. Run I's stage summaries give the same timing as run H (setup at SS +17.4 ps, hold at FF
+15.0 ps on mem_clk and +15.7 ps on core_clk) and the same 162,962 cells. The router also moved some neighbouring wires, and the macro clock
pins' offsets moved by 0.4 ps at most (``make finish`` offset reports against run H's).
