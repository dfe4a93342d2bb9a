source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# A stage that repairs hold sets timing_corners to {SS FF} before it sources this file. The macros
# have one typical view, which serves both corners.
if {![info exists timing_corners]} {
  set timing_corners SS
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
set lib_dir $platform/lib/NLDM
set corner_libraries {}
foreach corner $timing_corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      dict lappend corner_libraries $corner \
        [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    dict lappend corner_libraries $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    dict lappend corner_libraries $corner $lib_dir/$macro.lib
  }
  set scope [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  foreach library [dict get $corner_libraries $corner] {
    read_liberty {*}$scope $library
  }
}

# DESIGN
set flow_input $::env(FLOW_INPUT)
if {[file extension $flow_input] eq ".odb"} {
  read_db $flow_input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $flow_input
  link_design $design
}
set_dont_use $dont_use_cells

# Every supply pin on its net, and both nets in one piece.
proc check_supplies {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are unconnected"
  }
}
