# Power grid

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# Insert taps, beside macros too
# Taps come before the grid, because tapcell cuts the rows at the macros and the rails must follow the cut rows.
tapcell -distance $tap_pitch \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_tag -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source flow/${level}_pdn.tcl
pdngen

# Check the grid
check_supplies $block
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    flow_error "power grid of $net is not connected"
  }
}

write_db $build_dir/pdn.odb
