# Detailed route

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl

read_db $build_dir/grt.odb
set block [ord::get_db_block]

# Route in detail on the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "report: $violations router violations left"

# Write the routed database before anything else touches the wires
global_connect
check_supplies $block
write_db $build_dir/route.odb
