source flow/setup.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# REROUTE NETS WITH RULE FAULTS
# An incremental detailed route after an ECO can stop with faults left on the few nets it touched
# (one V5 cut-spacing fault on run H). The whole die is checked, and every signal net named in a
# fault is routed again from nothing, up to reroute_rounds times. A fault that outlives the rounds
# stops the flow.
set block [ord::get_db_block]
set reroute_rounds 3

proc faulted_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $channel
  return $nets
}

proc fault_count {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

set report $build_dir/reroute_0.rpt
drt::check_drc -output_file $report
for {set round 1} {$round <= $reroute_rounds && [fault_count $report]} {incr round} {
  set nets [faulted_nets $report]
  puts "reroute round $round: [fault_count $report] faults on [dict size $nets] nets: [dict keys $nets]"
  if {![dict size $nets]} {
    break
  }
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reroute_route.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -droute_time_limit $route_time_limit -verbose 1
  set report $build_dir/reroute_$round.rpt
  drt::check_drc -output_file $report
}
if {[fault_count $report]} {
  error "[fault_count $report] routing faults remain in $report"
}
check_antennas -report_file $build_dir/reroute_antenna.rpt

write_db $build_dir/12_reroute.odb
