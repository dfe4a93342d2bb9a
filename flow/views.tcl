set corner $::env(FLOW_CORNER)
set timing_corners $corner
set view $::env(FLOW_VIEW)
set views_dir $::env(FLOW_VIEWS)
source flow/setup.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1

# LIBERTY
# One corner per session, from constraints without the driving cell.
if {$view eq "liberty"} {
  read_sdc $views_dir/views_func.sdc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
}

# ABSTRACT, NETLIST AND PARASITICS
if {$view eq "layout"} {
  read_sdc constraints/${design}_func.sdc
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells $filler_cells $views_dir/$design.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views_dir/$design.spef
}

# CONSTRAINTS
# Each mode's constraints are written as the timer reads them behind the tree.
if {$view eq "sdc"} {
  set mode $::env(FLOW_MODE)
  read_sdc constraints/${design}_$mode.sdc
  write_sdc -map_hpins $views_dir/${design}_$mode.sdc
}
