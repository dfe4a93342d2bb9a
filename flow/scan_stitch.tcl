source flow/setup.tcl
read_sdc constraints/${design}_func.sdc
set block [ord::get_db_block]

# CHAIN ORDER
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flop whose D the net reaches, directly or through the synchroniser's reset gate.
proc second_stage {net {depth 2}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [$load findITerm SI] ne "NULL"} {
      return $load
    }
    set outputs [lmap pin [$load getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
    if {$depth > 0 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      set found [second_stage [[lindex $outputs 0] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# A synchroniser's first stage travels with the flop behind it, so that its output feeds nothing
# but that flop and no chain ends on it.
proc units_of {clock} {
  global block sync_first_stage
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  set second_stages {}
  set units {}
  foreach inst $flops {
    if {![string match $sync_first_stage [$inst getName]]} continue
    set next [second_stage [[$inst findITerm QN] getNet]]
    if {$next eq ""} {
      error "synchroniser stage [$inst getName] drives no scan flop"
    }
    lappend units [list {*}[centre $inst] $inst $next]
    lappend second_stages $next
  }
  foreach inst $flops {
    if {[string match $sync_first_stage [$inst getName]] || $inst in $second_stages} continue
    lappend units [list {*}[centre $inst] $inst]
  }
  return $units
}

# Each chain takes an equal share of its domain's flops as a strip from west to east. It runs north
# up the strip's west half and back south down its east half, so both of its ends lie near the scan
# pins on the south edge.
proc order_strip {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set up [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $units $half end]]
  set order {}
  foreach unit [concat $up $down] {
    lappend order {*}[lrange $unit 2 end]
  }
  return $order
}

set chains {}
foreach clock [lsort -unique [dict values $scan_chains]] {
  set indices [lsort -integer [dict keys [dict filter $scan_chains value $clock]]]
  set units [lsort -integer -index 0 [units_of $clock]]
  set total 0
  foreach unit $units {
    incr total [expr {[llength $unit] - 2}]
  }
  set taken 0
  set strip {}
  set position 0
  foreach unit $units {
    lappend strip $unit
    incr taken [expr {[llength $unit] - 2}]
    if {$taken * [llength $indices] >= $total * ($position + 1)} {
      dict set chains [lindex $indices $position] [order_strip $strip]
      set strip {}
      incr position
    }
  }
}

# STITCHING
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

dict for {index flops} $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan output's port buffer is fed from a tie cell in synthesis. It now takes the last QN.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    [$block findBTerm "scan_out\[$index\]"] disconnect
    [$block findBTerm "scan_out\[$index\]"] connect $previous
  } else {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set tie_net [$input getNet]
    $input connect $previous
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan chain $index: [llength $flops] flops"
}

write_db $build_dir/5_stitch.odb
