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

# Take out the synthesis buffers, once the outline is sized from the synthesized netlist's area
# ABC strings buffers of fanout 10 into chains: seven of them, 0.5 ns, led the worst path of the first routed slice
# (runs/signoff_first.rst). Repair after placement buffers those nets again as trees.
set buffers_before [llength [get_cells -filter "ref_name =~ BUF*"]]
remove_buffers
puts "report: [expr {$buffers_before - [llength [get_cells -filter "ref_name =~ BUF*"]]}] of $buffers_before synthesis buffers removed"


# Check the result
check_macros $block
report_floorplan $block $build_dir/floorplan.rpt

write_db $build_dir/floorplan.odb
