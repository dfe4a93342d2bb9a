source checks/setup.tcl
source checks/offset_table.tcl

set tolerance 10.0                   ;# ps between the table and the routed tree
set max_offset 100.0                 ;# ps from the balanced arrival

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
  dict set scheduled [dict get $entry endpoint] 1
}

# BALANCED ARRIVALS
# The mean over each clock's flops that carry no offset.
set balanced {}
foreach clock {core_clk mem_clk cfg_clk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
    if {[dict exists $scheduled $name]} continue
    set arrival [arrivals_at $pin]
    if {![dict exists $arrival $clock]} {
      error "no rising $clock arrival at $name"
    }
    set total [expr {$total + [dict get $arrival $clock]}]
    incr count
  }
  if {!$count} {
    error "no $clock flops found"
  }
  dict set balanced $clock [expr {$total / $count}]
  puts [format "%s balanced arrival %.1f ps over %d flops" $clock [dict get $balanced $clock] $count]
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
  if {[dict exists $entry corner] && [dict get $entry corner] ne $corner} {
    fail "offset table entry $name is given at [dict get $entry corner], and this check runs at $corner"
    continue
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

# MACROS IN THE TABLE
# Every macro clock pin is scheduled, so each must have its row.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {[sta::is_clock $pin] && ![dict exists $scheduled [get_full_name $pin]]} {
      fail "macro clock pin [get_full_name $pin] has no row in the offset table"
    }
  }
}

finish "offset table at $corner, [llength $entries] entries"
