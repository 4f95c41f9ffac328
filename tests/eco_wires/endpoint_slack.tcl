# Setup slack of every endpoint at the slow corner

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
estimate_parasitics -placement
foreach corner $timing_corners {
  read_spef -corner $corner $::env(SPEF_IN)
}
read_port_budgets
report_corners [file tail $::env(INPUT_DB)]

# Write each endpoint's worst path, with the nets it crosses
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 2000}]
set paths [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count $count -endpoint_path_count 1]
set report [open $out_dir/endpoints.txt w]
set unnamed 0
foreach path $paths {
  set nets {}
  foreach point [get_property $path points] {
    # Skip the clock source and other points without a pin
    if {[catch {get_property $point pin} pin] || [catch {get_property $pin direction} direction] || $direction ne "input"} {
      continue
    }
    if {![catch {get_full_name [get_nets -of_objects $pin]} net]} {
      lappend nets $net
    }
  }
  # Name a path without an endpoint pin by its position
  if {[catch {get_full_name [get_property $path endpoint]} endpoint]} {
    set endpoint "unnamed_[incr unnamed]"
  }
  puts $report "$endpoint [format %.1f [get_property $path slack]] [join $nets { }]"
}
close $report
puts "report: [llength $paths] endpoints written to $out_dir/endpoints.txt, $unnamed without an endpoint pin"
