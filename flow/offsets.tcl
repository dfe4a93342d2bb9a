set corner $::env(FLOW_CORNER)
set timing_corners $corner
source flow/setup.tcl
source flow/clock_taps.tcl
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set block [ord::get_db_block]

# BALANCED ARRIVALS
set balanced {}
foreach clock {core_clk mem_clk} {
  dict set balanced $clock [mean_clock_arrival $clock]
}

# MACRO CLOCK PINS
# Each pin is timed as routed, then with its clock moved to the balanced arrival. The move scales
# the delay of the pin's own clock buffer by an instance derate, so the pin keeps its place in the
# propagated tree and its share of the common path. The derate is found in two steps from the
# buffer's delay and then put back.
set report [open $build_dir/offsets_$corner.rpt w]
proc arrival_of {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

proc scale_buffer {buffer factor} {
  set_timing_derate -cell_delay -early [expr {0.95 * $factor}] $buffer
  set_timing_derate -cell_delay -late [expr {1.05 * $factor}] $buffer
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {clk rclk wclk}} continue
    set pin [get_pins [iterm_name $iterm]]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set target [dict get $balanced $clock]
    set offset [expr {[arrival_of $pin] - $target}]
    set inputs [inputs_of [$inst getName] $pin_name]
    set driver [[driver_of [$iterm getNet]] getInst]
    set buffer [get_cells [$driver getName]]
    set measured [list {*}[worst_path max -to $inputs] {*}[worst_path max -from $pin] {*}[worst_path min -to $inputs]]

    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set delay [expr {[arrival_of $pin] - [arrival_of $input]}]
    set factor 1.0
    foreach step {1 2} {
      set factor [expr {max(0.05, $factor + ($target - [arrival_of $pin]) / $delay)}]
      scale_buffer $buffer $factor
    }
    set residual [expr {[arrival_of $pin] - $target}]
    lappend measured {*}[worst_path max -to $inputs] {*}[worst_path max -from $pin] {*}[worst_path min -to $inputs]
    scale_buffer $buffer 1.0

    lassign $measured into into_end out_of out_end hold hold_end into_0 - out_of_0 - hold_0 -
    puts $report [format "offset %s %s %s %.1f residual %.1f setup_in %.1f %.1f setup_out %.1f %.1f hold_in %.1f %.1f %s %s %s" \
      $corner [iterm_name $iterm] $clock $offset $residual $into $into_0 $out_of $out_of_0 $hold $hold_0 \
      $into_end $out_end $hold_end]
  }
}
close $report
