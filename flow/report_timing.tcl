source flow/setup.tcl
set mode $::env(FLOW_MODE)
set sdc constraints/${design}_${mode}.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set report $build_dir/timing_$mode.rpt

# SLACK BY CLOCK
set summary [open $report w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach side {max min} {
    set failing [find_timing_paths -path_delay $side -to $clock -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    set worst [find_timing_paths -path_delay $side -to $clock -group_path_count 1 -sort_by_slack]
    set wns none
    if {[llength $worst]} {
      set wns [format %.1f [get_property [lindex $worst 0] slack]]
    }
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $summary [format "%-6s %-9s %-4s wns %s tns %.1f failing %d" \
      $mode $name $side $wns $tns [llength $failing]]
  }
}
close $summary

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# CONSTRAINT CHECKS
# Every endpoint must be constrained and every register clocked. The timer also lists an endpoint
# that only a set_max_delay from an unclocked port bounds, so those with a bounded path pass.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock }
set untimed {}
foreach line [split $setup_report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match {Warning*} $name]} continue
  set endpoint [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  if {[llength [find_timing_paths -path_delay max -to $endpoint]] == 0} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  puts [join $untimed "\n"]
  error "$mode: [llength $untimed] endpoints or registers are untimed"
}
