# CLOCK TREE QUERIES
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Output pins of every buffer and inverter of the tree that hangs from a net.
proc tree_taps {net} {
  set taps {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend taps $output
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $taps
}

# A place just outside the halo, level with the pin, on the macro's edge nearest the pin.
proc beside_macro {iterm} {
  global macro_halo
  set box [[$iterm getInst] getBBox]
  lassign [location_of $iterm] x y
  set gap [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $gap}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Taps on the trunk, whose nets reach no register, so that a macro branch on them leaves the
# registers' arrivals alone. The root net's driver counts too, since a branch loads it with one
# small pin, and a shallow tree has no other net early enough.
proc trunk_taps {net} {
  set trunk [list [driver_of $net]]
  foreach tap [tree_taps $net] {
    set leaf 0
    foreach iterm [[$tap getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SI] ne "NULL"} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend trunk $tap
    }
  }
  return $trunk
}

proc distance {iterm other} {
  lassign [location_of $iterm] x y
  lassign [location_of $other] u v
  expr {abs($x - $u) + abs($y - $v)}
}

proc nearest_tap {iterm taps} {
  set best ""
  foreach tap $taps {
    if {[string match macro_* [[$tap getInst] getName]]} continue
    set gap [distance $iterm $tap]
    if {$best eq "" || $gap < $best_gap} {
      set best $tap
      set best_gap $gap
    }
  }
  return $best
}

# The tap within reach whose own arrival is nearest the wanted one.
proc closest_tap {iterm taps wanted reach} {
  set best ""
  set limit [ord::microns_to_dbu $reach]
  foreach tap $taps {
    if {[string match macro_* [[$tap getInst] getName]]} continue
    if {[distance $iterm $tap] > $limit} continue
    set miss [expr {abs([pin_arrival [iterm_name $tap] SS] - $wanted)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $tap
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    return [nearest_tap $iterm $taps]
  }
  return $best
}

# The pin of a trunk net nearest a macro clock pin, where that pin's branch buffer stands, in dbu.
proc beside_tap {net iterm} {
  set best ""
  foreach other [$net getITerms] {
    if {[string match macro_* [[$other getInst] getName]]} continue
    set gap [distance $iterm $other]
    if {$best eq "" || $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  location_of $best
}

# A macro clock branch moves to the trunk net, and its two buffers take the sizes, whose arrival at
# the pin comes nearest the target. The branch buffer follows the tap, so that only a short stub
# joins the trunk net.
proc place_macro_clock {buffer branch iterm taps target} {
  global tap_search
  set pin_name [iterm_name $iterm]
  set input [buffer_input $branch]
  foreach attempt {1 2 3} {
    set arrival [pin_arrival $pin_name SS]
    set tap_arrival [pin_arrival [iterm_name [driver_of [$input getNet]]] SS]
    set best [closest_tap $iterm $taps [expr {$tap_arrival + $target - $arrival}] $tap_search]
    if {[$best getNet] eq [$input getNet]} break
    $input disconnect
    $input connect [$best getNet]
    $branch setLocation {*}[beside_tap [$best getNet] $iterm]
    estimate_parasitics -placement
  }
  size_macro_clock [list $branch $buffer] $pin_name $target
}

# Every pair of sizes is tried, the branch buffer's first.
proc size_macro_clock {buffers pin_name target} {
  global macro_clock_sizes macro_branch_sizes
  set choices [list {}]
  foreach buffer $buffers {
    set sizes [expr {[string match macro_branch* [$buffer getName]] ? $macro_branch_sizes : $macro_clock_sizes}]
    set longer {}
    foreach choice $choices {
      foreach master $sizes {
        lappend longer [concat $choice [list $master]]
      }
    }
    set choices $longer
  }
  set best_miss ""
  foreach choice $choices {
    foreach buffer $buffers master $choice {
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    set miss [expr {abs([pin_arrival $pin_name SS] - $target)}]
    if {$best_miss eq "" || $miss < $best_miss} {
      set best_miss $miss
      set best_choice $choice
    }
  }
  foreach buffer $buffers master $best_choice {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
}

proc buffer_input {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Rising clock arrival at a pin at one corner, midway between early and late, in ps.
proc pin_arrival {pin_name corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin_name] }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin_name: $text"
  }
  expr {($early + $late) / 2}
}

proc worst_slack {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 1000.0
  }
  get_property [lindex $paths 0] slack
}

proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return [list 1000.0 none]
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# CLOCK SCHEDULE
# Each line of the schedule holds a macro clock pin and its offset in ps from the balanced arrival of
# its clock at SS (negative is early). Pins that it does not list aim at the balanced arrival.
proc read_clock_schedule {path} {
  set schedule {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line ,]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      close $channel
      error "$path: cannot read \"$line\""
    }
    dict set schedule [string trim [lindex $fields 0]] [lindex $fields 1]
  }
  close $channel
  return $schedule
}

proc scheduled_offset {schedule pin_name} {
  set name [string map {\\ ""} $pin_name]
  if {[dict exists $schedule $name]} {
    return [dict get $schedule $name]
  }
  return 0.0
}

# Clock pins of the macros, each with the buffers of its branch, the one beside the macro last.
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
      set buffer [[driver_of [$iterm getNet]] getInst]
      set branch [[driver_of [[buffer_input $buffer] getNet]] getInst]
      set buffers [expr {[string match macro_branch* [$branch getName]] ? [list $branch $buffer] : [list $buffer]}]
      lappend found [list $iterm $buffers]
    }
  }
  return $found
}

# Mean rising arrival of a clock over its register pins, macros left out, in one scene, in ps.
proc mean_clock_arrival {clock {scene ""}} {
  set block [ord::get_db_block]
  set scope [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
    with_output_to_variable text { report_arrival {*}$scope -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "no $clock arrival at its registers"
  }
  expr {$total / $count}
}

# Sinks of the tree that hangs from a net: register and macro pins, past buffers and inverters.
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set output [driver_of_inst [$iterm getInst]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Mean rising arrival of one clock over the register pins of a tree, in one scene, in ps.
proc mean_tree_arrival {net clock scene} {
  set total 0.0
  set count 0
  foreach iterm [tree_sinks $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins [iterm_name $iterm]] }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "no $clock arrival below [$net getName] in $scene"
  }
  expr {$total / $count}
}

# Register-file clock pins each own one side of the macro's inputs.
proc inputs_of {inst pin_name} {
  set patterns [dict get {clk * rclk {raddr_in* ren_in} wclk {waddr_in* wdata_in* wen_in wmask_in*}} $pin_name]
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -of_objects [get_cells $inst] -filter "direction == input && name =~ $pattern"]
  }
  return $pins
}

# MACRO CROSSINGS
proc macro_boxes {} {
  global macro_box_list
  if {![info exists macro_box_list]} {
    set macro_box_list {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $macro_box_list
}

# Length of a horizontal or vertical segment that lies over macros, in dbu.
proc covered_length {x1 y1 x2 y2} {
  set length 0
  foreach box [macro_boxes] {
    lassign $box left bottom right top
    if {$y1 == $y2} {
      if {$y1 <= $bottom || $y1 >= $top} continue
      set low [expr {max(min($x1, $x2), $left)}]
      set high [expr {min(max($x1, $x2), $right)}]
    } else {
      if {$x1 <= $left || $x1 >= $right} continue
      set low [expr {max(min($y1, $y2), $bottom)}]
      set high [expr {min(max($y1, $y2), $top)}]
    }
    if {$high > $low} {
      incr length [expr {$high - $low}]
    }
  }
  return $length
}

# Wire over macros between two points, on the better of the two L-shaped routes, in dbu.
proc crossing {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  expr {min([covered_length $x1 $y1 $x2 $y1] + [covered_length $x2 $y1 $x2 $y2],
            [covered_length $x1 $y1 $x1 $y2] + [covered_length $x1 $y2 $x2 $y2])}
}

proc manhattan {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc is_tree_buffer {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^(BUF|INV|CKINV)} [$master getName]]}
}

# Input pins of the tree buffers that a net drives.
proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets of the tree below a net, level by level, with the net itself alone at level 0.
proc tree_levels {net} {
  set levels [list [list $net]]
  while {1} {
    set next {}
    foreach current [lindex $levels end] {
      foreach iterm [buffer_loads $current] {
        set output [driver_of_inst [$iterm getInst]]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    if {![llength $next]} break
    lappend levels $next
  }
  return $levels
}

# Tree buffers that take the only load of another tree buffer's net and drive a single buffer
# themselves, so that they only repeat a wire.
proc repeaters {root} {
  set found {}
  foreach level [lrange [tree_levels $root] 1 end] {
    foreach net $level {
      set loads [buffer_loads $net]
      if {[llength $loads] != 1 || [llength [$net getITerms]] != 2} continue
      set buffer [[lindex $loads 0] getInst]
      set output [[driver_of_inst $buffer] getNet]
      if {[llength [buffer_loads $output]] == 1 && [llength [$output getITerms]] == 2} {
        lappend found $buffer
      }
    }
  }
  return $found
}

# Wire length and wire over macros, the latter weighted, for a buffer at a place.
proc crossing_cost {place input_from loads} {
  global crossing_weight
  set cost [expr {[manhattan $input_from $place] + $crossing_weight * [crossing $input_from $place]}]
  foreach load $loads {
    set cost [expr {$cost + [manhattan $place $load] + $crossing_weight * [crossing $place $load]}]
  }
  return $cost
}

# Tree nets that cross macros are mended in two steps. A buffer that lies across a macro from its
# driver moves to a net of the same level whose driver reaches it without crossing and lies at most
# a half farther away, so every register keeps its number of stages. A trunk buffer whose wires
# still cross a macro then moves beside its own driver, where that costs less wire and crossing.
proc mend_macro_crossings {root} {
  global macro_crossing
  set limit [ord::microns_to_dbu $macro_crossing]
  set load_length [ord::microns_to_dbu 8.0]
  set moved 0
  set levels [tree_levels $root]
  foreach level $levels {
    foreach net $level {
      set here [location_of [driver_of $net]]
      foreach iterm [buffer_loads $net] {
        set place [location_of $iterm]
        if {[crossing $here $place] <= $limit} continue
        set reach [expr {1.5 * [manhattan $here $place]}]
        set best ""
        foreach other $level {
          if {$other eq $net || [string match macro_* [[[driver_of $other] getInst] getName]]} continue
          set there [location_of [driver_of $other]]
          if {[crossing $there $place] > $limit || [manhattan $there $place] > $reach} continue
          set cost [expr {[manhattan $there $place] + $load_length * [llength [buffer_loads $other]]}]
          if {$best eq "" || $cost < $best_cost} {
            set best $other
            set best_cost $cost
          }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect $best
        puts [format "tree buffer %s moved from %s to %s, %.1f um over macros before" [[$iterm getInst] getName] \
          [$net getName] [$best getName] [ord::dbu_to_microns [crossing $here $place]]]
        incr moved
      }
    }
  }

  foreach level [lrange $levels 1 end] {
    foreach net $level {
      set loads [lmap iterm [buffer_loads $net] { location_of $iterm }]
      if {![llength $loads]} continue
      set buffer [[driver_of $net] getInst]
      set from [location_of [driver_of [[buffer_input $buffer] getNet]]]
      set here [location_of [driver_of $net]]
      set over [crossing $here $from]
      foreach load $loads {
        set over [expr {$over + [crossing $here $load]}]
      }
      if {$over <= $limit || [crossing_cost $from $from $loads] >= [crossing_cost $here $from $loads]} continue
      $buffer setPlacementStatus PLACED
      $buffer setLocation {*}$from
      puts [format "tree buffer %s moved beside its driver, %.1f um over macros before" [$buffer getName] \
        [ord::dbu_to_microns $over]]
      incr moved
    }
  }
  return $moved
}
