set corner $::env(FLOW_CORNER)
set timing_corners $corner
set view $::env(FLOW_VIEW)
set views_dir $::env(FLOW_VIEWS)
source flow/setup.tcl
set ::clock_tree_built 1

# The wires are extracted as sign-off extracts them, with the technology LEF's resistances. The kit
# has one RC model, which serves every corner.
define_process_corner -ext_model_index 0 X

# LIBERTY
# One corner and one mode per session, from constraints without the driving cell. With several
# corners loaded the fast model takes the slow clock-to-output times, and a driving cell would be
# counted into every input arc.
if {$view eq "liberty"} {
  set mode $::env(FLOW_MODE)
  read_sdc $views_dir/parts/views_$mode.sdc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res -for_timing
  write_timing_model -library_name ${design}_$corner $views_dir/parts/${design}_${corner}_$mode.lib
}

# ABSTRACT, NETLIST AND PARASITICS
if {$view eq "layout"} {
  read_sdc constraints/${design}_func.sdc
  write_abstract_lef -bloat_occupied_layers $views_dir/parts/$design.lef
  write_verilog -remove_cells $filler_cells $views_dir/$design.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res
  write_spef $views_dir/$design.spef
}

# CONSTRAINTS
# Each mode's constraints are written as the timer reads them behind the tree, so the port budgets
# name their reference registers and need no procedures sourced from elsewhere.
if {$view eq "sdc"} {
  set mode $::env(FLOW_MODE)
  read_sdc constraints/${design}_$mode.sdc
  write_sdc -map_hpins $views_dir/${design}_$mode.sdc
}
