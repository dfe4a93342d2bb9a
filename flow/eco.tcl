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

# MACRO CLOCKS
# The routed wires move some macro clock pins off the aims that the clock tree stage kept on their
# buffers. Each buffer takes the size that brings its pin back nearest the aim.
set balanced {}
foreach clock {core_clk mem_clk} {
  dict set balanced $clock [mean_clock_arrival $clock SS]
}
foreach inst [$block getInsts] {
  set aim [odb::dbDoubleProperty_find $inst clock_aim]
  if {$aim eq "NULL"} continue
  set output [driver_of_inst $inst]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin_name [iterm_name $iterm]
    }
  }
  set clock [get_name [lindex [get_property [get_pins $pin_name] clocks] 0]]
  set target [expr {[dict get $balanced $clock] - [$aim getValue]}]
  set before_offset [expr {[pin_arrival $pin_name SS] - [dict get $balanced $clock]}]
  unset_dont_touch [get_cells [$inst getName]]
  size_macro_clock $inst $pin_name $target
  set_dont_touch [get_cells [$inst getName]]
  puts [format "macro clock %s: aim %.1f, offset %.1f, now %.1f with %s" $pin_name [expr {-[$aim getValue]}] \
    $before_offset [expr {[pin_arrival $pin_name SS] - [dict get $balanced $clock]}] [[$inst getMaster] getName]]
}

# TIMING REPAIR
# A round repairs slew, capacitance, setup and hold, legalises the new and changed cells, and routes
# again only the nets whose pins changed or moved. Those routes can come out longer than the
# estimate that repair worked from (a wire that must pass a macro's strap stack), so the round
# repeats, at most eco_rounds times, while the extracted wires still show a slew, capacitance,
# setup or hold miss. Each round's figures are in the log.
proc eco_misses {} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set setup [worst_slack max]
  set hold [worst_slack min]
  puts [format "eco misses: slew %d, capacitance %d, setup wns %.1f, hold wns %.1f" $slew $cap $setup $hold]
  expr {$slew + $cap + ($setup < 0) + ($hold < 0)}
}

proc eco_round {round} {
  global eco_hold_margin build_dir signal_layers route_time_limit platform before
  set block [ord::get_db_block]
  if {$round > 1} {
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
  }
  repair_design
  repair_timing -setup -repair_tns 100 -few_cells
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

write_db $build_dir/10_eco.odb
