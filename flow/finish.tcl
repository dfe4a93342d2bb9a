set timing_corners {SS FF}
source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Every gap in the rows takes a filler cell, and the taps stay where they are.
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
check_supplies
check_antennas -report_file $build_dir/final_antenna.rpt
drt::check_drc -output_file $build_dir/final_drc.rpt
set channel [open $build_dir/final_drc.rpt]
set faults [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$faults} {
  error "$faults routing faults in $build_dir/final_drc.rpt"
}

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_summary

# OUTPUTS
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v
