set timing_corners {SS FF}
source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The route must end without overflow, so congestion is not allowed here.
global_route -congestion_report_file $build_dir/congestion_route.rpt -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8

# The repaired cells are legalised and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_stage_summary

write_db $build_dir/8_groute.odb
