# Floorplan

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
  read_lef $lef
}
read_libraries $slow_corner
read_verilog $build_dir/synth.v
link_design $level
read_constraints
check_constrained

# Derive the outline and place macros and pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/${level}_floorplan.tcl

# Check the result
check_macros $block
report_floorplan $block $build_dir/floorplan.rpt

write_db $build_dir/floorplan.odb
