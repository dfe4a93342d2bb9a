set timing_corners FF
source flow/setup.tcl
source flow/clock_taps.tcl
set ::clock_tree_built 1
read_sdc constraints/${design}_shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SHIFT HOLD AT FF
# Shift mode clocks the launch and capture flops of a synchroniser from scan_clk through two
# different clock muxes, and sign-off reads such a path's hold at FF up to 15 ps below the ECO.
# This stage times shift mode at FF alone, extracted as sign-off extracts, and pads the data pin of
# every synchroniser first stage whose hold is under shift_hold_margin, one buffer at a time. Shift
# setup runs at scan_clk's 10 ns period, and these paths are crossings in func mode.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res -for_timing

proc hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

set block [ord::get_db_block]
set sync_pins {}
# The database escapes the bracket of a bus bit, so the first stages of the multi-bit
# synchronisers are matched here by their name with or without it.
foreach inst [$block getInsts] {
  if {![regexp {\.meta(\\?\[|\$)} [$inst getName]]} continue
  set iterm [$inst findITerm D]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend sync_pins $iterm
  }
}

proc report_hold {when} {
  global sync_pins
  set worst [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  set sync_worst 1e9
  foreach iterm $sync_pins {
    set sync_worst [expr {min($sync_worst, [hold_slack [iterm_name $iterm]])}]
  }
  puts [format "shift FF hold %s: wns %.1f, synchroniser first stages %.1f over %d pins" $when \
    [get_property [lindex $worst 0] slack] $sync_worst [llength $sync_pins]]
}
report_hold before

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set padded 0
foreach iterm $sync_pins {
  set pin [iterm_name $iterm]
  set count 0
  while {[hold_slack $pin] < $shift_hold_margin && $count < 6} {
    lassign [location_of $iterm] x y
    insert_buffer -buffer_cell $scan_delay_buffer -load_pins [get_pins $pin] -buffer_name hold_sync \
      -net_name hold_sync -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
    incr padded
  }
}
puts "synchroniser first stages padded with $padded buffers"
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
puts "shift hold padding touches [dict size $touched] nets"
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
