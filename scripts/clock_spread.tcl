# Clock spread of the top by region

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl

# Read the routed top at SS with the sign-off view of the constraints
set source_dir [expr {[info exists ::env(SPREAD_SOURCE)] ? $::env(SPREAD_SOURCE) : "build"}]
foreach file [list $source_dir/mbin_top/final.odb $source_dir/mbin_top/final.spef] {
  if {![file exists $file]} {
    flow_error "$file missing"
  }
}
read_db $source_dir/mbin_top/final.odb
read_libraries SS
unset -nocomplain ::env(FLOW_VIEW)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $source_dir/mbin_top/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the strips beside the slices
set edges {}
foreach inst [$block getInsts] {
  if {[string match u_slice* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
}
if {[llength $edges] != 8} {
  flow_error "found [expr {[llength $edges] / 2}] slices, expected 4"
}
set west [expr {[tcl::mathfunc::min {*}$edges] / double($dbu)}]
set east [expr {[tcl::mathfunc::max {*}$edges] / double($dbu)}]
puts [format "spread: slices span x %.1f to %.1f um" $west $east]

# Group the sinks of core_clk
set groups [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    flow_error "no arrival at [get_full_name $pin]"
  }
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set group [expr {[string match u_slice* $name] ? "slice clock pins" : "SRAM clock pins"}]
  } else {
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    set group [expr {$x < $west ? "west strip" : ($x > $east ? "east strip" : "centre channel")}]
    if {[string match u_intake* $name]} {
      dict lappend groups "intake" $arrival
    }
  }
  dict lappend groups $group $arrival
}
foreach group [lsort [dict keys $groups]] {
  set arrivals [dict get $groups $group]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts [format "spread: %-18s %5d sinks, earliest %6.1f, mean %6.1f, latest %6.1f ps" $group [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
