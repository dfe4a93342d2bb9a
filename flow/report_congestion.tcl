source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TRIAL GLOBAL ROUTE
# Nothing is saved. The overflow shows whether the placement and the macro channels will route.
global_route -allow_congestion -congestion_report_file $build_dir/congestion_markers.rpt -verbose
