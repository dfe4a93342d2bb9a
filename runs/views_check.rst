==========================
Hand-off views, read back
==========================

``make views`` and then ``make views-check`` on the fifth route's final layout (ECO of commit
``933bead``, database sha256 ``e350693f684e``, the layout of ``signoff_final``), with four
threads. Both were run again on the layout of the revised RTL (database sha256 ``a0375ae231ec``,
140,383 cells): the netlist's 37 ports (681 bits) match the LEF and both models, and both modes
read back with a checked path at every port they time.

On revision 1.1, ``make views`` and ``make views-check`` ran on run B's final layout (database
sha256 ``f6127f5abe04``, 162,090 cells, ``runs/closure_1_1.rst``) and passed: the netlist's 37
ports (681 bits) match the LEF and both models, the abstract is 243.486 x 222.210 um with 683
pins and obstructions on M1 to M8, func mode has a checked path at 655 ports and shift mode at
16, and 216 and 8 outputs are earlier at FF than at SS. They were not run on the closing layout
(run D), whose whole sign-off run was stopped before its end.

On revision 1.2 both ran on run H's final layout (database sha256 ``e7c0cf470568``, 162,962 cells,
``runs/closure_1_2.rst``) and passed with the same figures: 37 ports (681 bits) matching the LEF
and both models, an abstract of 243.486 x 222.210 um with 683 pins and obstructions on M1 to M8,
a checked path at 655 ports in func mode and 16 in shift mode, and 216 and 8 outputs earlier at FF
than at SS. Each Liberty view was written in a session of its own corner and mode.

Cause
-----

The views that ``make views`` wrote from the previous commit had three faults that a top would meet only when it read
them. The abstract obstructed every layer in use over the whole block, the implant layers and M9
included, so the M9 supply pins lay under an obstruction. The timing models held func mode
alone, so in shift mode the scan ports had no arcs and ``scan_clk`` was no clock pin. A typical
model was written too, which no corner of the top uses.

Fix
---

- The abstract keeps its obstructions on M1 to M8 only (``flow/abstract_lef.py``). M8 stays
  obstructed because the block's own mesh runs there under the supply pins.
- Each corner's model is written twice, in func and in shift mode, each in a session with one
  corner and one mode, and the shift model's ``scan_clk`` pin and the scan ports' ``scan_clk``
  arcs are merged into the func model (``flow/merge_liberty.py``). The top's case analysis
  selects the mode.
- The views are extracted with the technology LEF's resistances, as sign-off extracts.
- ``flow/scan_description.py`` writes the order, length, ports and domain of each chain from
  the netlist.

Read-back
---------

``make views-check`` reads the views in a fresh session of the layout tool with nothing of the
block loaded: the technology LEF
and the abstract, both corners' models in corners of their own, and a wrapper top that holds the
block as a black box (``build/views_check/wrapper.v``). In each mode it looks for a checked path
at every port that the mode times, at both corners and both sides, and compares every output's
arrival between the corners. ``checks/view_ports.py`` compares the netlist's ports with the
abstract's and the models' pins by name, direction and width. A reader warning fails the check, except the note on the clock pins that each mode's case
analysis ties in the wrapper. The read-back was repeated in this session after the change of
reader: both modes pass, and a LEF with one pin's direction flipped fails.
Lines from the logs::

    PASS: every port of the netlist has a pin of the same direction in the LEF and the Liberty views
    abstract 214.218 x 195.210 um, 683 pins, obstructions on M1 M2 M3 M4 M5 M6 M7 M8
    func SS max: 655 ports end or start a checked path
    216 outputs compared between SS and FF
    PASS: views read back in func mode
    shift FF min: 16 ports end or start a checked path
    PASS: views read back in shift mode

In func mode the four clocks, the three raw resets, the 18 scan ports and the reserved
``cmd_data[127]`` carry no checked path, as expected. In shift mode only the 16 scan data ports
do.

================================  ==============================  ==============================
Item                              Views before                    Views of this run
================================  ==============================  ==============================
netlist ports against LEF, Lib    681 of 681 bits                 681 of 681 bits
obstruction layers                M1 to M9 and six implants       M1 to M8
func ports with a checked path    655                             655
shift ports with a checked path   0                               16
``scan_clk`` a clock pin          no                              yes
outputs earlier at FF than SS     216 of 216                      216 of 216
models                            SS, TT, FF                      SS, FF
verdict                           fails (7 checks)                passes
================================  ==============================  ==============================

The check fails on a bad view. A copy of the views with ``scan_in[3]`` taken out of the abstract,
``cmd_valid`` turned into an output there, and the SS model standing in for the FF one
(``build/views_bad``) failed every part::

    FAIL: port scan_in[3] of the netlist has no pin in the LEF
    FAIL: cmd_valid is input in the netlist and output in the LEF
    FAIL: cfg_rdat[14] is not earlier at FF than at SS
    FAIL: shift SS max: 1 ports without a checked path: {scan_in[3]}
    [WARNING STA-1140] build/views_bad/gather_engine_FF.lib line 2, library gather_engine_SS already exists.

The project's own clock-tree check on the same layout gave the figures that the integration
notes quote: core_clk mean arrival 296.4 ps at SS and 197.8 ps at FF, latest register 344.1 and
232.5 ps (limit 350), skew 35.4 and 28.6 ps.

Not checked
-----------

- The GDS, the SPEF and the two SDC views were written but not read back. The SDC and SPEF were
  not used to time the netlist in a fresh session, so nothing compares the models' arcs with
  flat timing of the block.
- The models' values were judged only by the corner order of the outputs, not against the
  block's own slack.
- The scan description was not simulated. The own scan check shifts the chains of the same
  netlist, and the chain lengths agree with the stitch log.
- Nothing checks that the top's case analysis silences the other mode's arcs in a real top.
