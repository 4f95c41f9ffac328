# Global and detailed routing

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl

set stage $::env(ROUTE_STAGE)
set input [dict get {grt cts route grt} $stage]
read_db $build_dir/$input.odb
set block [ord::get_db_block]

# Read the slow and fast corners
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

proc report_corners {label} {
  global timing_corners
  foreach corner $timing_corners {
    puts [format "report: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

if {$stage eq "grt"} {
  # Reserve capacity on the lower layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Route globally, keeping the result even where it overflows so that the congestion can be judged
  pin_access
  global_route -congestion_report_file $build_dir/grt_congestion.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_corners "grt before repair"

  # Repair slew and capacitance on the routed wires, then reroute what moved
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repair.rpt -allow_congestion
  estimate_parasitics -global_routing

  # Repair setup, then hold at both corners, then reroute what moved
  unset_dont_use $hold_cells
  repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -setup_margin $clock_setup_margin -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_final.rpt -allow_congestion
  check_placement -verbose
  global_connect
  check_supplies $block
  estimate_parasitics -global_routing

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
  exit
}

# Route in detail
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "report: $violations router violations left"
global_connect
check_supplies $block
write_db $build_dir/route.odb
write_def $build_dir/route.def

# Report slack on the extracted wires, the one rule set serving both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/route.spef
}
report_corners "route"
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build_dir/route_paths_$corner.rpt
}
