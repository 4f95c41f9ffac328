# Clock gate enable paths of the top

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl
source flow/timing.tcl

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
read_corners
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Report each gate's worst enable path and its place
set block [ord::get_db_block]
set gates [get_cells -hierarchical u_slice_clock*u_*gate*u_icg]
if {[llength $gates] == 0} {
  flow_error "no clock gate found in $stage.odb"
}
foreach gate $gates {
  set name [get_full_name $gate]
  set inst [sta::sta_to_db_inst $gate]
  lassign [$inst getLocation] x y
  foreach corner $timing_corners {
    set path [find_timing_paths -to [get_pins $name/ENA] -path_delay max -scenes $corner]
    if {[llength $path] == 0} {
      flow_error "no timed enable path at $name"
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "gate: %-46s at %6.1f %6.1f um, %s enable slack %7.1f ps from %s" $name \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] \
      $corner $slack $start]
  }
}
