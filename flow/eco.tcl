set timing_corners {SS FF}
source flow/setup.tcl
source flow/reports.tcl
source flow/clock_taps.tcl
set ::clock_tree_built 1
read_sdc -mode func constraints/${design}_func.sdc

# SHIFT MODE
# Shift mode clocks all three trees from scan_clk, so paths between the domains and from the scan
# ports need hold there too. Its scenes must stand before its constraints are read, because its
# port budgets follow the tree.
set_mode shift
foreach corner $timing_corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
set_mode func
read_sdc -mode shift constraints/${design}_shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_summary
report_shift_hold

# ECO
# The last setup, hold, slew and capacitance misses on the extracted wires are repaired in rounds.
# Cells that do not change stay where they are, and only the nets whose pins changed or moved are
# routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# SCAN CLOCK BALANCE
# In shift mode scan_clk enters every tree through its mux, and the core tree is the deepest: the
# cfg_clk registers saw scan_clk up to 113 ps before the core_clk ones, and shift hold from them was
# repaired with buffers on functional paths, where they cost setup. A chain of buffers on the scan
# inputs of the shallower trees' muxes brings their registers' mean arrival at SS near the deepest
# tree's. It is sized here, on the extracted wires, because placement estimates the long scan_clk
# nets about 100 ps too slow.
set scan_pins {}
foreach it [tree_sinks [[$block findBTerm scan_clk] getNet]] {
  dict lappend scan_pins [[$it getInst] getName] $it
}
set tree_arrival {}
foreach port {core_clk mem_clk cfg_clk} {
  set mux [[lindex [tree_sinks [[$block findBTerm $port] getNet]] 0] getInst]
  set root [[driver_of_inst $mux] getNet]
  dict set tree_arrival [$mux getName] [mean_tree_arrival $root scan_clk shift_SS]
}
set deepest [tcl::mathfunc::max {*}[dict values $tree_arrival]]
set scan_delays {}
dict for {name arrival} $tree_arrival {
  set pins [lmap iterm [dict get $scan_pins $name] { iterm_name $iterm }]
  lassign [location_of [lindex [dict get $scan_pins $name] 0]] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set count 0
  set delay 0.0
  while {$deepest - $arrival > 10.0 && $count < 20
         && ($count == 0 || $deepest - $arrival - $delay > 0.5 * $delay / $count)} {
    set buffer [insert_buffer -buffer_cell $scan_delay_buffer -load_pins [get_pins $pins] -buffer_name scan_delay \
      -net_name scan_delay -location $location]
    lappend scan_delays [get_full_name $buffer]
    incr count
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set delay [expr {$delay + [pin_arrival [get_full_name $output] shift_SS] - [pin_arrival [get_full_name $input] shift_SS]}]
  }
  puts [format "scan clock at %s: registers at %.1f ps in shift mode at SS, deepest tree %.1f, %d buffers add %.1f" \
    $name $arrival $deepest $count $delay]
}
if {[llength $scan_delays]} {
  set_dont_touch $scan_delays
}

# MACRO CLOCKS
# The routed wires move macro clock pins off their schedule entries, and routing a sized buffer's nets
# again moves its pin by up to 12 ps more. Every round sizes again both buffers of each branch whose
# pin lies more than eco_offset_tolerance from its entry on the wires it finds, and a pin still that
# far off calls for another round. Pins without an entry keep their buffers, because each new size
# routes the branch and its stub on the trunk net again.
set schedule [read_clock_schedule $clock_schedule]
proc macro_clock_offsets {resize} {
  global schedule eco_offset_tolerance
  set balanced {}
  set misses 0
  foreach entry [macro_clock_pins] {
    lassign $entry iterm buffers
    set pin_name [iterm_name $iterm]
    set clock [get_name [lindex [get_property [get_pins $pin_name] clocks] 0]]
    if {![dict exists $balanced $clock]} {
      dict set balanced $clock [mean_clock_arrival $clock SS]
    }
    if {![dict exists $schedule [string map {\\ ""} $pin_name]]} continue
    set entry_offset [dict get $schedule [string map {\\ ""} $pin_name]]
    set offset [expr {[pin_arrival $pin_name SS] - [dict get $balanced $clock]}]
    if {$resize && abs($offset - $entry_offset) > $eco_offset_tolerance} {
      set names [lmap buffer $buffers { $buffer getName }]
      unset_dont_touch [get_cells $names]
      size_macro_clock $buffers $pin_name [expr {[dict get $balanced $clock] + $entry_offset}]
      set_dont_touch [get_cells $names]
    }
    set now [expr {[pin_arrival $pin_name SS] - [dict get $balanced $clock]}]
    if {abs($now - $entry_offset) > $eco_offset_tolerance} {
      incr misses
    }
    puts [format "macro clock %s: entry %.1f, offset %.1f, now %.1f with %s" $pin_name $entry_offset $offset $now \
      [join [lmap buffer $buffers { [$buffer getMaster] getName }] " and "]]
  }
  return $misses
}
macro_clock_offsets 1

# TIMING REPAIR
# A round repairs slew, capacitance, setup and hold, legalises the new and changed cells, and routes
# again only the nets whose pins changed or moved. Those routes can come out longer than the
# estimate that repair worked from (a wire that must pass a macro's strap stack), so the round
# repeats, at most eco_rounds times, while the extracted wires still show a slew or capacitance
# miss, setup or hold under its margin, or a macro clock pin off its entry. Each round's figures
# are in the log. Setup keeps a margin of its own here: without one, a round that mended hold
# left run F's setup at +3.2 ps.
set eco_setup_margin 10
proc eco_misses {} {
  global eco_setup_margin eco_hold_margin
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set setup [worst_slack max]
  set hold [worst_slack min]
  set offsets [macro_clock_offsets 0]
  puts [format "eco misses: slew %d, capacitance %d, setup wns %.1f, hold wns %.1f, macro clock offsets %d" $slew $cap \
    $setup $hold $offsets]
  expr {$slew + $cap + ($setup < $eco_setup_margin) + ($hold < $eco_hold_margin) + $offsets}
}

proc eco_round {round} {
  global eco_setup_margin eco_hold_margin build_dir signal_layers route_time_limit platform before
  set block [ord::get_db_block]
  if {$round > 1} {
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    macro_clock_offsets 1
  }
  # scan_en is a constant in both modes, so the timer gives its buffer tree no slew, while
  # sign-off judges that tree's slew all the same (run G: 333 ps against 320). Its slew is
  # repaired with the port free in func mode.
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -few_cells
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent 8
  detailed_placement
  global_connect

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
  puts "ECO round $round touches [dict size $touched] nets"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {[dict size $touched]} {
    detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1] -droute_time_limit $route_time_limit -verbose 1
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

set eco_rounds 3
set round 1
eco_round $round
while {[eco_misses] && $round < $eco_rounds} {
  incr round
  eco_round $round
}
check_antennas -report_file $build_dir/eco_antenna.rpt

# REPORTS
eco_misses
report_stage_summary
report_shift_hold
foreach name [dict keys $tree_arrival] {
  set root [[driver_of_inst [$block findInst $name]] getNet]
  puts [format "scan clock at %s: registers at %.1f ps in shift mode at SS, %.1f at FF" $name \
    [mean_tree_arrival $root scan_clk shift_SS] [mean_tree_arrival $root scan_clk shift_FF]]
}

write_db $build_dir/10_eco.odb
