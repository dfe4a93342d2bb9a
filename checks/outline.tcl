set target_utilisation 0.53
set utilisation_tolerance 0.01       ;# rows and sites are rounded up in the floorplan
set target_aspect 1.1                ;# width over height, of core and die
set aspect_tolerance 0.05
set failures 0

foreach name {CHECK_FLOORPLAN_DB CHECK_DB} {
  if {![file exists $::env($name)]} {
    error "no database $::env($name)"
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# Core and die size, and the area of cells with signal pins and of macros.
proc measure {database} {
  read_db $database
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal_pins [llength [lsearch -all -inline -not -regexp \
      [lmap mterm [$master getMTerms] { $mterm getSigType }] {^(POWER|GROUND)$}]]
    if {![$master isBlock] && !$signal_pins} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set result [dict create core_width [microns [$core dx]] core_height [microns [$core dy]] \
    die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_width [microns [$die dx]] \
    die_height [microns [$die dy]] used $used]
  ord::clear
  return $result
}

# STARTING UTILISATION
set floorplan [measure $::env(CHECK_FLOORPLAN_DB)]
set core_area [expr {[dict get $floorplan core_width] * [dict get $floorplan core_height]}]
set utilisation [expr {[dict get $floorplan used] / $core_area}]
puts [format "floorplan: core %.2f x %.2f um, cells and macros %.0f um2, utilisation %.4f, target %.2f" \
  [dict get $floorplan core_width] [dict get $floorplan core_height] [dict get $floorplan used] \
  $utilisation $target_utilisation]
if {abs($utilisation - $target_utilisation) > $utilisation_tolerance} {
  puts [format "FAIL: starting utilisation %.4f is not within %.2f of %.2f" $utilisation \
    $utilisation_tolerance $target_utilisation]
  incr failures
}

# OUTLINE
set final [measure $::env(CHECK_DB)]
set aspect [expr {[dict get $final core_width] / [dict get $final core_height]}]
set die_aspect [expr {[dict get $final die_width] / [dict get $final die_height]}]
puts [format "final: core %.2f x %.2f um (%.3f:1), die %.2f x %.2f um (%.3f:1), target %.2f:1" \
  [dict get $final core_width] [dict get $final core_height] $aspect [dict get $final die_width] \
  [dict get $final die_height] $die_aspect $target_aspect]
foreach {outline ratio} [list core $aspect die $die_aspect] {
  if {abs($ratio - $target_aspect) > $aspect_tolerance} {
    puts [format "FAIL: %s is %.3f:1, not within %.2f of %.2f:1" $outline $ratio $aspect_tolerance $target_aspect]
    incr failures
  }
}
if {[dict get $final die] ne [dict get $floorplan die]} {
  puts "FAIL: die [dict get $final die] differs from the floorplan's [dict get $floorplan die]"
  incr failures
}

if {$failures} {
  error "utilisation and outline: $failures checks failed"
}
puts "PASS: utilisation and outline"
