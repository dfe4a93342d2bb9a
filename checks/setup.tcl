source flow/settings.tcl
set_thread_count $::env(CHECK_THREADS)

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc finish {what} {
  global failures
  if {$failures} {
    error "$what: $failures checks failed"
  }
  puts "PASS: $what"
}

set failures 0
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "no database $database"
}

# LIBRARIES
# One corner a session, as at sign-off. The macros have one typical view, which serves every corner.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]]
    if {![llength $found]} {
      error "no $group $vt library at corner $corner"
    }
    read_liberty [lindex $found 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN AND CONSTRAINTS
read_db $database
set block [ord::get_db_block]
set mode func
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
}
set sdc constraints/${design}_${mode}.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
puts "$database at $corner, mode $mode"

# PARASITICS
# A routed database is extracted. Before routing, the wires are estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res -for_timing
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "cannot read the parasitic annotation: $annotation"
  }

  # A driver whose output reaches no load has nothing to extract and is left out.
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      lappend unannotated $name
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unannotated $name
    }
  }
  puts "parasitics extracted from the routed wires, [llength $unannotated] loaded drivers unannotated"
  if {[llength $unannotated]} {
    error "no extracted parasitics at [lrange $unannotated 0 9]"
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}
