source flow/setup.tcl
read_sdc constraints/${design}_func.sdc
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc microns {value} {
  ord::dbu_to_microns $value
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# UTILISATION AND OUTLINE
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilisation [expr {$used / ($core_width * $core_height)}]
if {$utilisation < $core_utilisation || $utilisation > 0.75} {
  fail [format "utilisation %.3f outside %.2f to 0.75" $utilisation $core_utilisation]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $core_aspect) > 0.05} {
  fail [format "core is %.3f:1 wide to tall, not %.2f:1" $aspect $core_aspect]
}
puts [format "core %.1f x %.1f um, utilisation %.3f" $core_width $core_height $utilisation]

# MACROS
# Each kind sits where the floorplan puts it, with its M4 pin edge facing the logic it serves.
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set column_width 0.0
foreach inst $macros {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    set column_width [expr {max($column_width, [microns [[$inst getMaster] getWidth]])}]
  }
}
set counts {}
foreach inst $macros {
  set name [$inst getName]
  set kind [[$inst getMaster] getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  set x_low [expr {[microns [$box xMin]] - $core_x}]
  set x_high [expr {[microns [$box xMax]] - $core_x}]
  set y_high [expr {[microns [$box yMax]] - $core_y}]
  dict incr counts $kind
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  switch -glob $kind {
    fakeregfile_* {
      if {$orientation ne "R0" || abs($core_width - $east_band - $column_width - $x_low) > 1.0} {
        fail "$name ($orientation) is not in the east regfile column with its pins facing west"
      }
    }
    fakeram_256x64 {
      if {$orientation ne "R0" || $core_height - $y_high > $row_height || $x_low < $core_width / 3} {
        fail "$name ($orientation) is not on the north edge east of the ROB with its pins facing west"
      }
    }
    fakeram7_64x28 {
      if {$orientation ne "R0" || $x_low < $core_width / 2} {
        fail "$name ($orientation) is not in the east half with its pins facing west"
      }
    }
    fakeram7_128x64 {
      if {$orientation ni {R0 MY} || $x_high > $core_width / 2} {
        fail "$name ($orientation) is not in the ROB block west of centre"
      }
    }
    default {
      fail "$name is an unexpected macro $kind"
    }
  }
}
set expected {fakeram_256x64 4 fakeram7_128x64 8 fakeram7_64x28 2 fakeregfile_64x64 4 fakeregfile_32x46 1}
foreach {kind count} $expected {
  if {![dict exists $counts $kind] || [dict get $counts $kind] != $count} {
    fail "expected $count of $kind"
  }
}

# THRESHOLDS
set slvt 0
set logic_cells 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} continue
  incr logic_cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$slvt > 0.25 * $logic_cells} {
  fail "$slvt of $logic_cells cells are SLVT, over 25%"
}
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $logic_cells [expr {100.0 * $slvt / $logic_cells}]]

# KEEP-OUTS
set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1 macro
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the halo of $macro"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells in macro halos"
}

# PINS
proc side_of {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return left }
      if {[$box xMax] >= [$die xMax]} { return right }
      if {[$box yMin] <= [$die yMin]} { return bottom }
      if {[$box yMax] >= [$die yMax]} { return top }
    }
  }
  return none
}

proc layers_of {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

set clock_sides {core_clk left mem_clk right cfg_clk top scan_clk bottom}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[layers_of $bterm] ne $power_pin_layer} {
      fail "supply pin $name is on [layers_of $bterm], not $power_pin_layer"
    }
    continue
  }
  set side [side_of $bterm]
  if {[dict exists $clock_sides $name]} {
    set wanted [dict get $clock_sides $name]
  } else {
    set wanted none
    foreach {pin_side patterns} $pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $pin_side
        }
      }
    }
  }
  if {$side ne $wanted} {
    fail "$name is on the $side edge, not $wanted"
  }
  set layer [expr {$side in {left right} ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {[layers_of $bterm] ne $layer} {
    fail "$name is on [layers_of $bterm], not $layer"
  }
}
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_box [$clock_pin getBBox]
if {[microns [$clock_box yMax]] - [microns [$die yMin]] > 10.0} {
  fail "core_clk is not at the southwest corner"
}

# SCAN CHAINS
# Chains are traced from each scan output back through buffers and inverters to the scan input.
proc driver_of {net} {
  while {1} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return [list none ""]
    }
    set inst [$source getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list logic $inst]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set domain {}
foreach clock [lsort -unique [dict values $scan_chains]] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[$block findInst [get_full_name $cell]] getName] $clock
  }
}
set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
    lassign [driver_of [[$inst findITerm SE] getNet]] kind source
    if {$kind ne "port" || $source ne "scan_en"} {
      fail "[$inst getName] SE is not driven from scan_en"
    }
  }
}
set on_chains {}
set lengths {}
dict for {index clock} $scan_chains {
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  lassign [driver_of $out_net] kind current
  if {$kind ne "flop"} {
    fail "scan_out\[$index\] is not driven by a scan flop"
    continue
  }
  if {[string match $sync_first_stage [$current getName]]} {
    fail "chain $index ends on the synchroniser stage [$current getName]"
  }
  set length 0
  while {$kind eq "flop"} {
    set name [$current getName]
    if {[dict exists $on_chains $name]} {
      fail "$name is on chains [dict get $on_chains $name] and $index"
      break
    }
    dict set on_chains $name $index
    incr length
    if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
      fail "$name on chain $index is not clocked by $clock"
    }
    lassign [driver_of [[$current findITerm SI] getNet]] kind current
  }
  if {$kind ne "port" || $current ne "scan_in\[$index\]"} {
    fail "chain $index does not start at scan_in\[$index\] ($kind $current)"
  }
  dict set lengths $index $length
  puts "chain $index ($clock): $length flops"
}
if {[dict size $on_chains] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $on_chains]}] scan flops are on no chain"
}
set core_lengths {}
dict for {index clock} $scan_chains {
  if {$clock eq "core_clk"} {
    lappend core_lengths [dict get $lengths $index]
  }
}
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
  fail "core_clk chains differ in length: $core_lengths"
}

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry only the supplies.
lassign [split $signal_layers -] lowest highest
set tech [ord::get_db_tech]
if {[[$tech findLayer $highest] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
  fail "signal layers reach $highest"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[[$wire getTechLayer] getName] in {M8 M9}} {
        fail "[$net getName] has a wire on [[$wire getTechLayer] getName]"
      }
    }
  }
}

if {$failures} {
  error "$failures floorplan and scan checks failed"
}
puts "PASS: outline, macros, keep-outs, pins, layers and $scan_flops scan flops on [dict size $scan_chains] chains"
