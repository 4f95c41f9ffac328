# Global route

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl
source flow/timing.tcl

read_db $build_dir/cts.odb
set block [ord::get_db_block]

# Read the slow and fast corners
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Reserve capacity on the lower layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, keeping the result even where it overflows so that the congestion can be judged
pin_access
set overflow [global_route_overflow -congestion_report_file $build_dir/grt_congestion.rpt -allow_congestion -verbose]
puts "report: global route overflow $overflow before repair"
estimate_parasitics -global_routing
read_port_budgets
report_corners "grt before repair"

# Repair slew and capacitance on the routed wires, then reroute what moved
global_route -start_incremental
repair_design_level
legalize
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repair.rpt -allow_congestion
estimate_parasitics -global_routing

# Repair setup, then hold at both corners, then slew again where timing repair moved buffers, then reroute what moved
# The hold cells are freed here only, because the kit's dont-use list bars them with every other xp67 cell.
# Timing repair runs outside an incremental routing session: inside one, the top's stopped on GRT-0228 (a horizontal
# edge usage of 65535, an underflow) in its first iteration.
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -repair_tns 100
repair_design_level
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repair.rpt -allow_congestion
check_placement -verbose

# Route every net again with the router's full rip-up iterations
# The incremental router leaves some overflow after repair where the first full route had none. This route stops on any overflow, since it runs without -allow_congestion.
# Repair after it stops with EST-0104 (inconsistent parasitics state) in this OpenROAD, so what it gives back is left to
# the ECO stage, which repairs on the extracted routed wires.
global_route -congestion_report_file $build_dir/grt_congestion_final.rpt
global_connect
check_supplies $block
estimate_parasitics -global_routing
read_port_budgets

# Report slack, cells and the layout
report_corners "grt"
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build_dir/grt_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $build_dir/grt_hold_$corner.rpt
}
puts [report_cell_usage $block]
save_image -resolution 0.1 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $build_dir/grt_layout.png
puts "report: layout picture $build_dir/grt_layout.png"
write_db $build_dir/grt.odb
