source flow/setup.tcl
read_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# Ports keep the places given in the floorplan. The timing-driven pass counts the scan flops and the
# derates of the constraints.
global_placement -timing_driven -routability_driven -density $place_density

write_db $build_dir/4_global.odb
