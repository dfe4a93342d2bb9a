source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corners {SS FF}
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

# VIEWS
# The top reads the abstract over the kit's technology and each corner's model in a corner of its
# own, and links a wrapper that holds the block as a black box.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/$design.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views_dir/${design}_$corner.lib
}
read_verilog $::env(VIEWS_WRAPPER)
link_design ${design}_top
set block [get_cells u_block]
if {[get_property $block ref_name] ne $design} {
  fail "u_block links to [get_property $block ref_name], not $design"
}
puts "read $design.lef and ${design}_[join $corners {.lib, }].lib, mode $mode"

# ABSTRACT
# Signal pins lie on their edge's layer, supply pins on the supply layer alone, and the block
# obstructs exactly the layers up to the one below the supply pins.
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "no macro $design in the abstract"
} else {
  set width [$master getWidth]
  set height [$master getHeight]
  set clock_sides {core_clk left mem_clk right cfg_clk top scan_clk bottom}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set sides {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        if {[$box xMin] <= 0} { lappend sides left }
        if {[$box xMax] >= $width} { lappend sides right }
        if {[$box yMin] <= 0} { lappend sides bottom }
        if {[$box yMax] >= $height} { lappend sides top }
      }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {$layers ne $power_pin_layer} {
        fail "supply pin $name is on $layers, not $power_pin_layer"
      }
      dict set supplies $name 1
      continue
    }
    if {[dict exists $clock_sides $name]} {
      set wanted [dict get $clock_sides $name]
    } else {
      set wanted none
      foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set wanted $side
          }
        }
      }
    }
    set sides [lsort -unique $sides]
    if {$sides ne $wanted} {
      fail "$name touches the edges {$sides}, not $wanted"
    }
    set layer [expr {$wanted in {left right} ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {$layers ne $layer} {
      fail "$name is on $layers, not $layer"
    }
  }
  if {[lsort [dict keys $supplies]] ne {VDD VSS}} {
    fail "supply pins [dict keys $supplies], not VDD and VSS"
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  set obstructed [lsort -unique $obstructed]
  set wanted [lsort {M1 M2 M3 M4 M5 M6 M7 M8}]
  if {$obstructed ne $wanted} {
    fail "obstructions on {$obstructed}, not {$wanted}"
  }
  puts [format "abstract %.3f x %.3f um, %d pins, obstructions on %s" [ord::dbu_to_microns $width] \
    [ord::dbu_to_microns $height] [llength [$master getMTerms]] $obstructed]
}

# MODE
# The top holds the other mode's clocks and selects as the block's own constraints do. Every
# budget is zero, since only the arcs are looked for here.
if {$mode eq "func"} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name mem_clk -period 909 [get_ports mem_clk]
  create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
  set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]
  set port_clocks {
    core_clk {cmd_* nbr_*}
    mem_clk {mem_req_* mem_rsp_*}
    cfg_clk {cfg_cyc cfg_stb cfg_we cfg_adr* cfg_sel* cfg_wdat* cfg_rdat* cfg_ack}
  }
  # The reserved command bit is read by nothing, and the raw resets and the scan ports carry no
  # check on a functional clock.
  set without_arcs {cmd_data[127] core_rst_n mem_rst_n cfg_rst_n scan_*}
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_case_analysis 1 [get_ports {scan_mode scan_en}]
  set_case_analysis 0 [get_ports {core_clk mem_clk cfg_clk}]
  set port_clocks {scan_clk {scan_in* scan_out*}}
  # Only the scan ports are modelled in shift mode.
  set without_arcs {cmd_* nbr_* mem_* cfg_* core_rst_n scan_en scan_mode}
}
set_propagated_clock [all_clocks]
foreach {clock patterns} $port_clocks {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
}

# ARCS
# Every input of the block in this mode must end a checked path, and every output start one, at
# each corner. Ports that the mode does not time are listed above and must have none.
set clock_ports {core_clk mem_clk cfg_clk scan_clk}
foreach corner $corners {
  foreach side {max min} {
    set ends {}
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      regsub {^u_block/} $endpoint {} endpoint
      dict set ends $endpoint [$path data_arrival_time]
    }
    dict set arrivals $corner $side $ends
    set missing {}
    set unexpected {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      set timed [dict exists $ends $name]
      set excused 0
      foreach pattern $without_arcs {
        if {$name eq $pattern || [string match $pattern $name]} {
          set excused 1
        }
      }
      if {!$timed && !$excused} {
        lappend missing $name
      }
      if {$timed && $excused} {
        lappend unexpected $name
      }
    }
    puts [format "%s %s %s: %d ports end or start a checked path" $mode $corner $side [dict size $ends]]
    if {[llength $missing]} {
      fail "$mode $corner $side: [llength $missing] ports without a checked path: [lrange $missing 0 7]"
    }
    if {[llength $unexpected]} {
      fail "$mode $corner $side: [llength $unexpected] ports timed that the mode leaves out: [lrange $unexpected 0 7]"
    }
  }
}

# CORNERS
# Each model was written with its own corner alone, so every output comes out earlier at FF than
# at SS. Equal or later times would mean that the fast model carries slow clock-to-output times.
set slower 0
set outputs 0
dict for {name arrival} [dict get $arrivals SS max] {
  if {[llength [get_ports -quiet -filter "direction == output" [list $name]]] == 0} continue
  incr outputs
  if {![dict exists $arrivals FF max $name] || [dict get $arrivals FF max $name] >= $arrival} {
    incr slower
    if {$slower <= 5} {
      fail "$name is not earlier at FF than at SS"
    }
  }
}
if {$slower > 5} {
  fail "[expr {$slower - 5}] more outputs are not earlier at FF than at SS"
}
puts "$outputs outputs compared between SS and FF"

# CLOCK PINS
foreach clock [all_clocks] {
  set pin [get_pins u_block/[get_name $clock]]
  if {![get_property $pin is_register_clock] && ![get_property $pin is_clock]} {
    fail "[get_name $clock] is no clock pin of the model"
  }
}

if {$failures} {
  error "views read-back, $mode mode: $failures checks failed"
}
puts "PASS: views read back in $mode mode"
