source checks/setup.tcl
source checks/offset_table.tcl

set max_insertion 350.0              ;# ps from the core_clk port
set max_skew 80.0                    ;# ps across flops without a scheduled offset

if {![get_property [get_clocks core_clk] is_propagated]} {
  error "core_clk is not propagated after the constraints are read"
}

# SCHEDULED ENDPOINTS
set scheduled {}
foreach entry [read_offset_table $::env(CHECK_OFFSETS)] {
  dict set scheduled [dict get $entry endpoint] 1
}

# ARRIVALS
# Insertion is the latest late arrival at any sink, macros included. Skew is taken between the
# flops' means of early and late arrival, so that the derates do not count as skew.
set flops {}
set insertion 0.0
set deepest ""
set sinks 0
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at $name: [string trim $text]"
  }
  incr sinks
  if {$late > $insertion} {
    set insertion $late
    set deepest $name
  }
  set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
  if {[$master isBlock] || [dict exists $scheduled $name]} continue
  lappend flops [list [expr {($early + $late) / 2.0}] $name]
}
if {[llength $flops] < 2} {
  error "only [llength $flops] core_clk flops found"
}

# INSERTION AND SKEW
set flops [lsort -real -index 0 $flops]
lassign [lindex $flops 0] earliest earliest_pin
lassign [lindex $flops end] latest latest_pin
set skew [expr {$latest - $earliest}]
set total 0.0
foreach flop $flops {
  set total [expr {$total + [lindex $flop 0]}]
}
puts [format "%s core_clk: %d sinks, %d flops without offset, mean arrival %.1f ps" \
  $corner $sinks [llength $flops] [expr {$total / [llength $flops]}]]
puts [format "%s insertion delay %.1f ps (late) at %s, limit %.0f" $corner $insertion $deepest $max_insertion]
puts [format "%s skew %.1f ps, from %.1f at %s to %.1f at %s, limit %.0f" \
  $corner $skew $earliest $earliest_pin $latest $latest_pin $max_skew]
if {$insertion > $max_insertion} {
  fail [format "%s insertion delay %.1f ps is over %.0f" $corner $insertion $max_insertion]
}
if {$skew > $max_skew} {
  fail [format "%s skew %.1f ps is over %.0f" $corner $skew $max_skew]
}

finish "core_clk insertion and skew at $corner"
