set timing_corners FF
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/${design}_shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SHIFT HOLD AT FF
# Shift mode clocks the launch and capture flops of a crossing from scan_clk through two different
# clock muxes, and sign-off reads such a path's hold at FF up to 15 ps below the flow. This stage
# times shift mode at FF alone, extracted as sign-off extracts, and repairs hold to a margin of its
# own. Shift setup runs at scan_clk's 10 ns period and cannot bind.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res -for_timing
proc report_hold {when} {
  set worst [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  set close [find_timing_paths -path_delay min -slack_max $::shift_hold_margin -group_path_count 100000 \
    -endpoint_path_count 1]
  puts [format "shift FF hold %s: wns %.1f, %d endpoints under %.0f ps" $when \
    [get_property [lindex $worst 0] slack] [llength $close] $::shift_hold_margin]
}
report_hold before

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $shift_hold_margin -hold_missed_only -max_buffer_percent 2
detailed_placement
global_connect

# Only the nets whose pins changed or moved are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "shift hold repair touches [dict size $touched] nets"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -output_drc $build_dir/eco_hold_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -droute_time_limit $route_time_limit -verbose 1
}
check_antennas -report_file $build_dir/eco_hold_antenna.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res -for_timing
report_hold after
write_db $build_dir/11_hold.odb
