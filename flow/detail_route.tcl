set timing_corners {SS FF}
source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# The global routes are not saved in the database, so they are made again from the same placement.
global_route -congestion_report_file $build_dir/congestion_detail.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -verbose 1

# ANTENNAS
check_antennas -report_file $build_dir/antenna.rpt

write_db $build_dir/9_route.odb
