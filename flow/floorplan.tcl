source flow/setup.tcl
read_sdc constraints/${design}_func.sdc
set block [ord::get_db_block]

# OUTLINE
# The outline is fixed in the settings. It was sized to hold the cells and macros of the revision
# 1.1 freeze's netlist at the starting utilisation, at 1.1:1, and a later netlist only changes the
# utilisation printed here.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set area [expr {$width * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilisation}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc width_of {name} {
  ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]
}

proc height_of {name} {
  ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getHeight]
}

proc snap {value step rounding} {
  expr {[tcl::mathfunc::$rounding [expr {$value / $step - 1e-6}]] * $step}
}

# Macros go on the site grid across and on the M4 track grid upwards, since the router finds no
# way into an M4 pin that lies between two tracks. Their heights are counted in whole rows.
proc put_macro {name x y orientation} {
  global core_x core_y site_width macro_pin_pitch
  set x [snap [expr {$core_x + $x}] $site_width ceil]
  set y [snap [expr {$core_y + $y + 2e-6}] $macro_pin_pitch floor]
  place_macro -macro_name $name -orientation $orientation -location [list $x $y] -exact
}

# Regfile column at the east edge, pins facing west, behind the band of memory port flops.
# The request FIFO sits in the middle so both FIFOs' core sides stay near extraction.
set column [linsert [macros_of fakeregfile_64x64] 2 {*}[macros_of fakeregfile_32x46]]
set column_height 0.0
set column_width 0.0
foreach name $column {
  set column_height [expr {$column_height + [snap [height_of $name] $row_height ceil] + $row_height}]
  set column_width [expr {max($column_width, [width_of $name])}]
}
set regfile_x [expr {$core_width - $east_band - $column_width}]
set y [expr {($core_height + $column_height) / 2}]
foreach name $column {
  set y [expr {$y - [snap [height_of $name] $row_height ceil] - $row_height}]
  put_macro $name $regfile_x $y R0
}

# Descriptor tables in a row on the north edge, east of centre, each with a channel west of it
# for its pins.
set tables [macros_of fakeram_256x64]
set x [expr {$regfile_x - $pin_channel}]
foreach name [lreverse $tables] {
  set x [expr {$x - $pin_channel - [width_of $name]}]
  put_macro $name $x [expr {$core_height - [height_of $name]}] R0
}

# Tracker banks stacked beside extraction, west of the regfile column.
set y [expr {$core_height * 0.40}]
foreach name [macros_of fakeram7_64x28] {
  put_macro $name [expr {$regfile_x - 3 * $pin_channel - [width_of $name]}] $y R0
  set y [expr {$y + [snap [height_of $name] $row_height ceil]}]
}

# ROB banks as a 2 x 4 block west of centre. The columns stand back to back, so the west column's
# pins face the output register and the east column's face extraction. A narrow gap between the
# banks keeps their M4 blockages apart and leaves the pins next to a bank's edge a way in.
set banks [macros_of fakeram7_128x64]
set bank_width [expr {[snap [width_of [lindex $banks 0]] $site_width ceil] + $macro_gap}]
set bank_height [expr {[snap [height_of [lindex $banks 0]] $row_height ceil] + $macro_gap}]
set rob_x [snap [expr {$core_width * 0.22}] $site_width ceil]
set rob_y [expr {($core_height - 4 * $bank_height) / 2}]
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set y [expr {$rob_y + ($index / 2) * $bank_height}]
  if {$index % 2 == 0} {
    put_macro $name $rob_x $y R0
  } else {
    put_macro $name [expr {$rob_x + $bank_width}] $y MY
  }
}

# Every macro fixed, inside the core and apart from the others.
proc inside {box outer} {
  expr {[$box xMin] >= [$outer xMin] && [$box yMin] >= [$outer yMin]
    && [$box xMax] <= [$outer xMax] && [$box yMax] <= [$outer yMax]}
}

proc overlap {box other} {
  expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
    && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}
}

set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![inside [$inst getBBox] $core]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    if {[overlap [$inst getBBox] [$other getBBox]]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

# PIN CHANNELS
# A soft blockage along each macro's pin edge keeps global placement out of the channel that its
# M4 pins need, and still lets repair and legalisation put buffers there.
set depth [ord::microns_to_dbu $pin_keepout]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
}

# ROWS AND TAPS
# Row areas under 14 um beside a macro get no taps, so they are removed with the halo.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_height $min_row_height

# PINS
# The tile's clock tap gives core_clk at the southwest corner. The other clocks enter mid-edge.
place_pin -pin_name core_clk -layer $pin_layer_horizontal -force_to_die_boundary \
  -location [list 0 [expr {$core_y + 4.0}]]
place_pin -pin_name mem_clk -layer $pin_layer_horizontal -force_to_die_boundary \
  -location [list $die_width [expr {$core_y + $core_height / 2}]]
place_pin -pin_name cfg_clk -layer $pin_layer_vertical -force_to_die_boundary \
  -location [list [expr {$core_x + $core_width / 2}] $die_height]
place_pin -pin_name scan_clk -layer $pin_layer_vertical -force_to_die_boundary \
  -location [list [expr {$core_x + $core_width / 2}] 0]
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni {core_clk mem_clk cfg_clk scan_clk}} {
        lappend names $name
      }
    }
  }
  set_io_pin_constraint -region $side:* -pin_names $names
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 4

write_db $build_dir/1_floorplan.odb
