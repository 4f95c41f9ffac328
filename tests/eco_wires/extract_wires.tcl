# Wires before and after extraction

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl
source flow/timing.tcl

set out_dir $::env(TRIAL_DIR)
file mkdir $out_dir
read_db $::env(INPUT_DB)
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write the routed wires, extract them, then write them again
write_def $out_dir/routed.def
puts "report: wires written before extraction"
define_process_corner -ext_model_index 0 X
puts "report: extracting"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_def $out_dir/extracted.def
puts "report: wires written after extraction"
