set timing_corners {SS FF}
source flow/setup.tcl
read_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source flow/clock_taps.tcl
source flow/reports.tcl

# CLOCK MUXES
# Each clock's mux stands just inside the core beside its port, so that core_clk enters the tree
# at the southwest corner and not where the placer left the mux, near the scan_clk pin. The mux
# takes the SLVT cell, like the tree's buffers, to keep the insertion delay under 350 ps.
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set clock_of_root {}
foreach port {core_clk mem_clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  set mux [[lindex [$net getITerms] 0] getInst]
  dict set clock_of_root [[[driver_of_inst $mux] getNet] getName] $port
  $mux swapMaster [[ord::get_db] findMaster [regsub {_[RL]$} [[$mux getMaster] getName] _SL]]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin] + $inset), [$core xMax] - $inset - [[$mux getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin] + $inset), [$core yMax] - $inset - [[$mux getMaster] getHeight])}]
  $mux setLocation $x $y
  puts "clock mux [$mux getName] of $port at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# PORT BUFFERS
# Every input that reaches logic and every output gets a buffer at the edge. buffer_ports passes
# by the clock ports and the inputs that the mode holds constant, so those take one by hand.
buffer_ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$pin yMin], [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
detailed_placement

# Repair would otherwise hang loads on an input's own net ahead of its buffer, as it did with two
# reset synchroniser flops on core_rst_n, so those nets are left alone from here on.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
}

# MUX INPUTS
# The muxes' select and scan clock inputs are held constant in this mode, so repair passes their
# nets by, though they now cross the core. They are repaired with the case analysis lifted.
unset_case_analysis [get_ports {scan_mode scan_clk}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_clk}]
detailed_placement

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own and clocks them well before the registers.
# Their clock pins are taken off here and hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet] [dict get $clock_of_root [[$iterm getNet] getName]]]
      $iterm disconnect
    }
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

# REGISTER TREES
# Clock wires are estimated on M5, where the trunk runs, and not with the platform's value.
set_wire_rc -clock -layer M5
# The trees start at the muxes' outputs, since a tree from each port to its mux beside it only adds delay.
clock_tree_synthesis -clk_nets [dict keys $clock_of_root] -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -max_skew $clock_skew_aim -apply_ndr none
set_propagated_clock [all_clocks]

# ENTRY REPEATERS
# The tree builder carries each clock from its mux to the first branching buffer through buffers
# that drive one buffer each. On the wide rule below that wire is faster without them, so they
# are removed and the buffer before them drives the whole wire.
set repeaters {}
foreach root [dict keys $clock_of_root] {
  lappend repeaters {*}[repeaters [$block findNet $root]]
}
if {[llength $repeaters]} {
  puts "repeaters removed: [lmap inst $repeaters { $inst getName }]"
  remove_buffers [get_cells [lmap inst $repeaters { $inst getName }]]
}

# MACRO CROSSINGS
# The tree builder places its buffers as if wires ran straight over the macros, and placement
# estimates them so. Over the ROB column they cannot: the macros take M4 and their grid most of M6
# and M7, so the router takes such a net round the column or through the gaps between its banks.
set macro_crossing 10.0             ;# um of a tree wire over macros that calls for a move
set crossing_weight 3.0             ;# a um over macros counts as this many um of wire
set crossings 0
foreach root [dict keys $clock_of_root] {
  incr crossings [mend_macro_crossings [$block findNet $root]]
}
puts "$crossings tree buffers moved off macro crossings"
detailed_placement

# TRUNK RULES
# Nets of the tree that reach no register carry the trunk on M6 and M7. A net with a single load
# only carries the clock across the core, and takes 0.16 um, the narrowest width above the minimum
# in those layers' width tables, with the spacing that the tables ask of a wide wire. A branching
# net keeps the minimum width with twice the spacing, since at 0.16 um its capacitance doubled and
# its driver slowed by more than the wire gained. The other layers keep their own width and spacing.
create_ndr -name clock_entry -width {M6:M7 0.16} -spacing {M6:M7 0.072}
create_ndr -name clock_trunk -spacing {M6:M7 0.064}
set trunk_nets 0
set entry_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SI] ne "NULL"} {
      set leaf 1
      break
    }
  }
  if {$leaf || [llength [$net getITerms]] < 2} continue
  if {[llength [$net getITerms]] == 2} {
    assign_ndr -ndr clock_entry -net [$net getName]
    incr entry_nets
  } else {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "$entry_nets single-load trunk nets with the wide rule, $trunk_nets with the spaced rule"

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc

# MACRO CLOCK BRANCHES
# Each macro clock pin takes a buffer beside it, fed by a branch buffer that stands beside the trunk
# net it hangs on. A buffer hung on the trunk net itself drew that net's wire out to the macro, and
# the level-4 nets carried up to 93 fF with 75 ps slews, which slowed every register below them.
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry iterm root clock
  set taps [trunk_taps $root]
  set tap [nearest_tap $iterm $taps]
  $iterm connect [$tap getNet]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [iterm_name $iterm]] \
    -buffer_name macro_clock -net_name macro_clock -location [beside_macro $iterm]]
  set buffer [$block findInst [get_full_name $buffer]]
  set location [lmap value [beside_tap [$tap getNet] $iterm] { ord::dbu_to_microns $value }]
  set branch [insert_buffer -buffer_cell $macro_branch_buffer -load_pins [get_pins [iterm_name [buffer_input $buffer]]] \
    -buffer_name macro_branch -net_name macro_branch -location $location]
  lappend macro_buffers [list $iterm $buffer [$block findInst [get_full_name $branch]] $taps $clock]
}
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK ANALYSIS
# The slacks at each macro clock pin are taken back to the balanced arrival of its clock: setup into
# and out of the macro at SS, and hold into it at FF, each with its endpoint. flow/clock_schedule.py
# derives the schedule from this report. Reach is the earliest offset that the branch, as first
# sized, gives on a trunk net within tap_search, and scale the ratio of the FF to the SS arrival.
set balanced {}
foreach clock [lsort -unique [lmap entry $macro_clocks { lindex $entry 2 }]] {
  foreach corner {SS FF} {
    dict set balanced $clock $corner [mean_clock_arrival $clock $corner]
  }
}
set analysis [open $build_dir/macro_clocks.rpt w]
foreach entry $macro_buffers {
  lassign $entry iterm buffer branch taps clock
  set pin_name [iterm_name $iterm]
  set inputs [inputs_of [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  set late [expr {[pin_arrival $pin_name SS] - [dict get $balanced $clock SS]}]
  set late_fast [expr {[pin_arrival $pin_name FF] - [dict get $balanced $clock FF]}]
  lassign [worst_path max -to $inputs -scenes SS] into into_end
  lassign [worst_path max -from [get_pins $pin_name] -scenes SS] out_of out_end
  lassign [worst_path min -to $inputs -scenes FF] hold hold_end
  set delay [expr {[pin_arrival $pin_name SS] - [pin_arrival [iterm_name [buffer_input $branch]] SS]}]
  set earliest [pin_arrival $pin_name SS]
  foreach tap $taps {
    if {![string match macro_* [[$tap getInst] getName]] && [distance $iterm $tap] <= [ord::microns_to_dbu $tap_search]} {
      set earliest [expr {min($earliest, [pin_arrival [iterm_name $tap] SS] + $delay)}]
    }
  }
  puts $analysis [format "macro %s %s reach %.1f scale %.3f setup_in %.1f %s setup_out %.1f %s hold_in %.1f %s" \
    [string map {\\ ""} $pin_name] $clock [expr {$earliest - [dict get $balanced $clock SS]}] \
    [expr {[dict get $balanced $clock FF] / [dict get $balanced $clock SS]}] \
    [expr {$into - $late}] [string map {\\ ""} $into_end] [expr {$out_of + $late}] [string map {\\ ""} $out_end] \
    [expr {$hold + $late_fast}] [string map {\\ ""} $hold_end]]
}
close $analysis

# MACRO CLOCK SCHEDULE
# Each branch moves to the trunk net, and its buffers take the sizes, whose arrival at its pin comes
# nearest the pin's schedule entry.
set schedule [read_clock_schedule $clock_schedule]
foreach entry $macro_buffers {
  lassign $entry iterm buffer branch taps clock
  set offset [scheduled_offset $schedule [iterm_name $iterm]]
  place_macro_clock $buffer $branch $iterm $taps [expr {[dict get $balanced $clock SS] + $offset}]
}
foreach entry $macro_buffers {
  lassign $entry iterm buffer branch taps clock
  puts [format "macro clock %s: %.1f ps against %.1f scheduled, with %s and %s on %s" [iterm_name $iterm] \
    [expr {[pin_arrival [iterm_name $iterm] SS] - [dict get $balanced $clock SS]}] \
    [scheduled_offset $schedule [iterm_name $iterm]] [[$branch getMaster] getName] \
    [[$buffer getMaster] getName] [[[buffer_input $branch] getNet] getName]]
}
set_dont_touch [concat {*}[lmap entry $macro_buffers { list [[lindex $entry 1] getName] [[lindex $entry 2] getName] }]]

# TIMING REPAIR
# Port budgets now count from the tree's mean arrival. Setup is repaired at SS and hold at both
# corners, with a small margin for the routed wires.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
dict for {root clock} $clock_of_root {
  report_tree_levels [$block findNet $root] $clock
}
report_clock_spread
report_stage_summary

write_db $build_dir/7_cts.odb
