# Routed timing of a database

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/electrical.tcl

set out_dir $::env(TRIAL_DIR)
file mkdir $out_dir
read_db $::env(INPUT_DB)
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Extract the wires and report both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/timing.spef
estimate_parasitics -placement
foreach corner $timing_corners {
  read_spef -corner $corner $out_dir/timing.spef
}
read_port_budgets
report_corners [file tail [file dirname $::env(INPUT_DB)]]/[file tail $::env(INPUT_DB)]
electrical_violations "routed"

# Write the worst setup paths at the slow corner
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $out_dir/paths_$slow_corner.rpt
puts "report: worst paths in $out_dir/paths_$slow_corner.rpt"
