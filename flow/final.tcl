# Fill, extraction and hand-off views

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/electrical.tcl

read_db $build_dir/eco.odb
set block [ord::get_db_block]

# Fill every row gap
# Plain fillers only, because decap cells placed after routing can break spacing to the signal wires.
# Each Vt gets fillers of its own implant, which the placer matches to the neighbours.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies $block

# Give a net of its own name to each net that carries a port's name but is not on that port
# A Verilog netlist reads a net of a port's name as the port. Once the synthesis buffers were removed, the slice's
# tie-low net kept the name scan_out[0] while the port sat on the scan chain's output net, and the netlist then drove
# the port from both (sign-off's structure check: drivers that can fight on scan_out[0]).
set renamed 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  set other [$block findNet [$bterm getName]]
  if {$other ne "NULL" && $port_net ne "NULL" && [$other getId] != [$port_net getId]} {
    set new_name "[$bterm getName]_internal"
    regsub -all {[\[\]]} $new_name _ new_name
    $other rename $new_name
    puts "report: net [$bterm getName] is not on its port; renamed $new_name"
    incr renamed
  }
}
puts "report: $renamed nets renamed off port names"

# Write the hand-off database, DEF and netlist before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# Extract the wires, one rule set serving both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Report slack on the extracted wires
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/final.spef
}
read_port_budgets
report_corners "final"
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build_dir/final_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $build_dir/final_hold_$corner.rpt
  puts "report: clock skew and latency at $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [electrical_violations "final"]
puts [report_cell_usage $block]

# Write the pictures
save_image -resolution 0.1 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $build_dir/final_layout.png
puts "report: layout picture $build_dir/final_layout.png"

# Stop on any pin over its slew, capacitance or fanout limit
if {$electrical > 0} {
  flow_error "$electrical electrical violations on the final database"
}
puts "report: no electrical violation at any corner"
