set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
puts $database
set block [ord::get_db_block]
set failures 0

set max_hold_share 0.10              ;# of standard-cell area
set max_slvt_share 0.25              ;# of standard cells
set hold_pattern hold*               ;# names that hold repair gives its buffers

# CELL AREA
# Taps, fillers and decaps have no signal pins and count neither as cells nor as area.
set cell_area 0.0
set cells 0
set slvt 0
set hold_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_cells [$master getName]
  }
}
if {!$cells} {
  error "no standard cells in $database"
}

# HOLD BUFFERS
# Hold is repaired at the fast corner, so these buffers are its area. None at all means the repair
# did not run or named its buffers otherwise, and the figure would mean nothing.
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_cells]]
set hold_share [expr {$hold_area / $cell_area}]
puts [format "hold buffers (%s): %d cells, %.1f um2 of %.1f um2 standard-cell area, %.2f%%, limit %.0f%%" \
  $hold_pattern $hold_count $hold_area $cell_area [expr {100 * $hold_share}] [expr {100 * $max_hold_share}]]
dict for {master count} $hold_cells {
  puts [format "  %-24s %6d" $master $count]
}
if {!$hold_count} {
  puts "FAIL: no instance matches $hold_pattern"
  incr failures
}
if {$hold_share >= $max_hold_share} {
  puts [format "FAIL: hold buffers take %.2f%% of the standard-cell area" [expr {100 * $hold_share}]]
  incr failures
}

# THRESHOLD MIX
set slvt_share [expr {double($slvt) / $cells}]
puts [format "SLVT %d of %d cells, %.2f%%, limit %.0f%%" $slvt $cells [expr {100 * $slvt_share}] \
  [expr {100 * $max_slvt_share}]]
if {$slvt_share > $max_slvt_share} {
  puts [format "FAIL: SLVT cells are %.2f%% of the cells" [expr {100 * $slvt_share}]]
  incr failures
}

if {$failures} {
  error "hold buffers and thresholds: $failures checks failed"
}
puts "PASS: hold buffers and thresholds"
