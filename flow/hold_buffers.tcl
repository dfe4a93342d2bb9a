set mode $::env(FLOW_MODE)
set timing_corners FF
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc

# The wires are extracted as sign-off extracts them, with the technology LEF's resistances.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res -for_timing
set block [ord::get_db_block]

# HOLD BUFFERS
# Hold repair names every buffer it inserts hold<N>, and no other stage uses that prefix.
proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The database escapes the brackets of a flat name, and the timer does not.
proc iterm_name {iterm} {
  string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The loads behind a buffer that are not hold buffers themselves: pins of other cells, or ports.
proc loads_behind {inst} {
  global loads_of
  set name [$inst getName]
  if {[info exists loads_of($name)]} {
    return $loads_of($name)
  }
  set loads {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold_buffer $load]} {
        lappend loads {*}[loads_behind $load]
      } else {
        lappend loads [iterm_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [$bterm getName]
    }
  }
  set loads_of($name) [lsort -unique $loads]
}

# Taps, fillers, decaps and boundary cells have no signal pins and count neither as cells nor as
# area, as in the own sign-off check.
set output [open $build_dir/hold_buffers_$mode.tsv w]
set terminals {}
set cell_area 0.0
set cells 0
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
  if {![is_hold_buffer $inst]} continue
  set loads [loads_behind $inst]
  puts $output [join [list buffer [$inst getName] [$master getName] [format %.5f $area] [join $loads ,]] \t]
  foreach load $loads {
    dict set terminals $load 1
  }
}

# WORST HOLD PATHS
# A load that is a register, macro or port input ends its paths there. Any other load is a gate
# that the paths pass through on their way to the endpoint.
proc write_path {output load path} {
  set start [get_property $path startpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $output [join [list path $load [format %.2f [get_property $path slack]] [get_full_name $start] \
    [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}] \
    [get_full_name [get_property $path endpoint]]] \t]
}

set endpoints {}
set through {}
foreach load [dict keys $terminals] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $load]]
  if {![llength $pin]} {
    lappend endpoints [get_ports $load]
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential] || [get_property $cell is_macro]} {
    lappend endpoints $pin
  } else {
    lappend through $pin
  }
}

# CLOCK DOMAINS
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    puts $output [join [list domain [get_full_name $cell] [get_name $clock]] \t]
  }
}

set paths [find_timing_paths -path_delay min -to $endpoints -group_path_count [llength $endpoints] \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  write_path $output [get_full_name [get_property $path endpoint]] $path
}
foreach pin $through {
  foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1] {
    write_path $output [get_full_name $pin] $path
  }
}
puts $output [join [list cells $cells [format %.3f $cell_area]] \t]
close $output
puts "hold buffers $mode: [dict size $terminals] loads, [llength $endpoints] endpoints, [llength $through] gates passed through"
