source flow/setup.tcl
read_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# DESIGN REPAIR
# scan_en reaches every scan flop and the chains were stitched after global placement, so both
# are buffered here.
estimate_parasitics -placement
repair_design
global_connect

# LEGALISATION
detailed_placement
optimize_mirroring

# TIMING REPAIR
# The clocks are still ideal. Setup is repaired at SS with the derates of the constraints, and hold
# waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
global_connect

# CHECKS
check_placement -verbose
check_supplies

# OUTPUTS
write_db $build_dir/6_place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
