source flow/settings.tcl
set mode $::env(CHECK_MODE)
set sdc constraints/${design}_${mode}.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
if {![file exists $::env(CHECK_DB)]} {
  error "no database $::env(CHECK_DB)"
}

# LIMITS IN THE CONSTRAINTS
# Only a set_max_transition with -clock_path limits the clock pins. Without one there is nothing
# to hold the tree to, and the check says so instead of passing on a limit of its own.
set channel [open $sdc]
set text [read $channel]
close $channel
set limits {}
foreach line [split [string map {"\\\n" " "} $text] "\n"] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
  if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s+(.*)$} $line -> value objects]} {
    error "cannot read the clock slew limit in: $line"
  }
  if {[regexp {all_clocks} $objects]} {
    set names *
  } elseif {![regexp {get_clocks\s+\{?([^\]\}]+)} $objects -> names]} {
    error "cannot read the clocks of: $line"
  }
  lappend limits [list $value $names]
}
if {![llength $limits]} {
  puts "NOT CHECKED: $sdc sets no set_max_transition -clock_path, so clock-pin slew has no limit in mode $mode"
  exit 0
}

source checks/setup.tcl

# CLOCK NETWORK PINS
# Every pin from the clock port through buffers, inverters, muxes and gates to the register and
# macro clock pins.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc network_pins {port_name registers} {
  set block [ord::get_db_block]
  set pins {}
  set pending [list [[$block findBTerm $port_name] getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins $iterm
      if {![$iterm isInputSignal] || [dict exists $registers [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pins $output
          lappend pending [$output getNet]
        }
      }
    }
  }
  lsort -unique $pins
}

# SLEW AGAINST EACH LIMIT
foreach limit $limits {
  lassign $limit value names
  foreach clock [get_clocks $names] {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]
    if {![llength $sources]} {
      fail "$clock_name has no source port"
      continue
    }
    set worst 0.0
    set worst_pin ""
    set count 0
    set over 0
    foreach source $sources {
      foreach iterm [network_pins [get_full_name $source] $registers] {
        set pin [sta::db_to_sta_pin $iterm]
        set name [get_full_name $pin]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr count
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
        if {$slew > $value && [incr over] <= 10} {
          fail [format "%s %s %s: slew %.1f ps at %s, limit %s" $mode $corner $clock_name $slew $name $value]
        }
      }
    }
    if {$over > 10} {
      fail "$mode $corner $clock_name: [expr {$over - 10}] more pins over the limit"
    }
    puts [format "%s %s %s: %d clock pins, %d over, worst slew %.1f ps at %s, limit %s" $mode $corner \
      $clock_name $count $over $worst $worst_pin $value]
  }
}

finish "clock-pin slew in mode $mode at $corner"
