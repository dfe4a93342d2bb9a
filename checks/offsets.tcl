source checks/setup.tcl
source checks/offset_table.tcl
source flow/clock_taps.tcl

set tolerance 10.0                   ;# ps between a schedule entry and the routed tree
set max_offset 100.0                 ;# ps from the balanced arrival
set max_skew 80.0                    ;# ps, for pins on the balanced arrival

# Rising arrivals at a clock pin, midway between early and late, as a dict of clock and ps.
proc arrivals_at {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set found {}
  foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [expr {($early + $late) / 2.0}]
  }
  return $found
}

set entries [read_offset_table $::env(CHECK_OFFSETS)]
set scheduled {}
foreach entry $entries {
  dict set scheduled [dict get $entry endpoint] [dict get $entry offset]
}

# TABLE AGAINST THE SCHEDULE
# The flow aims at the schedule file, so the documented table must hold exactly its entries.
set schedule [read_clock_schedule $clock_schedule]
foreach name [lsort -unique [concat [dict keys $schedule] [dict keys $scheduled]]] {
  if {![dict exists $scheduled $name]} {
    fail "$name is scheduled in $clock_schedule and missing from the offset table"
  } elseif {![dict exists $schedule $name]} {
    fail "$name is in the offset table and not scheduled in $clock_schedule"
  } elseif {abs([dict get $schedule $name] - [dict get $scheduled $name]) > 0.05} {
    fail "$name has [dict get $scheduled $name] ps in the offset table and [dict get $schedule $name] in $clock_schedule"
  }
}

# BALANCED ARRIVALS
# The mean over each clock's flops that carry no offset, and their earliest and latest arrival.
set balanced {}
set spread {}
foreach clock {core_clk mem_clk cfg_clk} {
  set total 0.0
  set count 0
  set earliest ""
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
    if {[dict exists $scheduled $name]} continue
    set arrival [arrivals_at $pin]
    if {![dict exists $arrival $clock]} {
      error "no rising $clock arrival at $name"
    }
    set time [dict get $arrival $clock]
    set total [expr {$total + $time}]
    incr count
    if {$earliest eq ""} {
      set earliest $time
      set latest $time
    }
    set earliest [expr {min($earliest, $time)}]
    set latest [expr {max($latest, $time)}]
  }
  if {!$count} {
    error "no $clock flops found"
  }
  dict set balanced $clock [expr {$total / $count}]
  dict set spread $clock [list $earliest $latest]
  puts [format "%s balanced arrival %.1f ps over %d flops, %.1f to %.1f" $clock [dict get $balanced $clock] $count \
    $earliest $latest]
}

# TABLE AGAINST THE TREE
puts [format "%-52s %-8s %8s %8s %8s" endpoint clock table routed error]
foreach entry $entries {
  set name [dict get $entry endpoint]
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    fail "offset table endpoint $name is not one pin of the design"
    continue
  }
  if {[dict get $entry path] eq ""} {
    fail "offset table entry $name names no path"
  }
  set arrival [arrivals_at $pins]
  set clocks [lsearch -all -inline -exact -regexp [dict keys $arrival] {^(core|mem|cfg)_clk$}]
  if {[llength $clocks] != 1} {
    fail "$name has rising arrivals of [dict keys $arrival]"
    continue
  }
  set clock [lindex $clocks 0]
  set routed [expr {[dict get $arrival $clock] - [dict get $balanced $clock]}]
  set error [expr {$routed - [dict get $entry offset]}]
  puts [format "%-52s %-8s %8.1f %8.1f %8.1f" $name $clock [dict get $entry offset] $routed $error]
  if {abs($error) > $tolerance} {
    fail [format "%s is %.1f ps from the balanced arrival, the table gives %.1f" $name $routed [dict get $entry offset]]
  }
  if {abs($routed) > $max_offset} {
    fail [format "%s is %.1f ps from the balanced arrival, over %.0f" $name $routed $max_offset]
  }
}

# MACRO PINS ON THE BALANCED ARRIVAL
# A macro clock pin without an entry is held, with the flops, to the skew limit.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set pin [sta::db_to_sta_pin $iterm]
    set name [get_full_name $pin]
    if {![sta::is_clock $pin] || [dict exists $scheduled $name]} continue
    set arrival [arrivals_at $pin]
    set clocks [lsearch -all -inline -regexp [dict keys $arrival] {^(core|mem|cfg)_clk$}]
    if {[llength $clocks] != 1} {
      fail "$name has rising arrivals of [dict keys $arrival]"
      continue
    }
    set clock [lindex $clocks 0]
    set time [dict get $arrival $clock]
    lassign [dict get $spread $clock] earliest latest
    set skew [expr {max($latest, $time) - min($earliest, $time)}]
    puts [format "%-52s %-8s %8s %8.1f %8s" $name $clock balanced [expr {$time - [dict get $balanced $clock]}] \
      [format "skew %.1f" $skew]]
    if {$skew > $max_skew} {
      fail [format "%s at %.1f ps takes the %s skew to %.1f, over %.0f" $name $time $clock $skew $max_skew]
    }
  }
}

finish "offset table at $corner, [llength $entries] entries"
