# STAGE SUMMARY
# Slack by clock, corner and side, the tree's insertion and skew, and the cell figures that the
# limits name. Hold buffers are the cells that hold repair named hold*.
proc report_stage_summary {} {
  global timing_corners
  set block [ord::get_db_block]
  foreach corner $timing_corners {
    foreach clock {core_clk mem_clk cfg_clk} {
      foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -scenes $corner \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $paths {
          set tns [expr {$tns + [get_property $path slack]}]
        }
        set worst [find_timing_paths -path_delay $side -to [get_clocks $clock] -scenes $corner \
          -group_path_count 1 -sort_by_slack]
        set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        puts [format "summary %-2s %-8s %-3s wns %s tns %.1f failing %d" $corner $clock $side $wns $tns \
          [llength $paths]]
      }
    }
  }

  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set slvt 0
  set hold_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]
        || [string match FILLER* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  puts [format "summary cells %d, cell area %.0f um2, SLVT %d (%.1f%%)" $cells $cell_area $slvt \
    [expr {100.0 * $slvt / $cells}]]
  puts [format "summary hold buffers %d, %.1f um2 (%.2f%% of cell area)" $hold_buffers $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  report_design_area
}

# CLOCK SPREAD
# Insertion and skew over the registers of each clock, from the clock port, at each corner. Each
# arrival is midway between early and late, as for the port budgets. Macros are left out.
proc report_clock_spread {} {
  global timing_corners
  foreach clock {core_clk mem_clk cfg_clk} {
    set pins [all_registers -clock $clock -clock_pins]
    foreach corner $timing_corners {
      set arrivals {}
      foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          lappend arrivals [expr {($early + $late) / 2}]
        }
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "clock %-8s %-2s %d registers, arrival %.1f to %.1f ps, mean %.1f, skew %.1f" \
        $clock $corner [llength $arrivals] $low $high $mean [expr {$high - $low}]]
    }
  }
}

# SHIFT MODE HOLD
proc report_shift_hold {} {
  global timing_corners
  foreach corner $timing_corners {
    set worst [find_timing_paths -path_delay min -scenes shift_$corner -group_path_count 1 -sort_by_slack]
    set failing [find_timing_paths -path_delay min -scenes shift_$corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    puts [format "summary shift %-2s hold wns %.1f failing %d" $corner [get_property [lindex $worst 0] slack] \
      [llength $failing]]
  }
}

# TREE LEVELS
# The nets of a clock tree level by level from its root: their drivers, loads, half-perimeter and
# the register and macro pins that they clock. It needs the queries of flow/clock_taps.tcl.
proc report_tree_levels {root clock} {
  set level 0
  foreach nets [tree_levels $root] {
    set drivers {}
    set fanouts {}
    set length 0
    set sinks 0
    foreach net $nets {
      dict incr drivers [[[[driver_of $net] getInst] getMaster] getName]
      set loads 0
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [location_of $iterm] x y
        lappend xs $x
        lappend ys $y
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![is_tree_buffer [$iterm getInst]]} {
          incr sinks
        }
      }
      lappend fanouts $loads
      set length [expr {$length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    puts [format "tree %s level %d: %d nets, fanout %d to %d, %.0f um, %d sinks, driven by %s" $clock $level \
      [llength $nets] [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
      [ord::dbu_to_microns $length] $sinks [join [lsort [dict keys $drivers]] ", "]]
    incr level
  }
}
