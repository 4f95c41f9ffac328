# Hand-off constraints of one mode

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl

# Read the sign-off variant of the constraints, with scan_en held by mode
unset -nocomplain ::env(FLOW_VIEW) ::env(TIMING_VIEW)
set mode $::env(SIGNOFF_MODE)
set output $::env(HANDOFF_SDC)
set endpoint_list $::env(HANDOFF_ENDPOINTS)
file mkdir [file dirname $output] [file dirname $endpoint_list]

# Use the macro views of the source run
set macro_libs {}
foreach macro $macro_names {
  lappend macro_libs $::env(HANDOFF_PLATFORM)/lib/$macro.lib
}

# Load the slow corner, where port budgets and setup are judged
# One corner gives one reference register: the kit's FF cell views differ in their arcs from the SS ones, and the
# single-view macros can't be loaded twice in one session.
read_libraries $slow_corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Resolve the constraints on the routed tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
puts "handoff: $level $mode constraints resolved on $build_dir/final.odb at $slow_corner"

# Record the endpoints that the constraints leave untimed
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set untimed {}
foreach line [split $setup_log \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
    lappend untimed $pin
  }
}
write_report $endpoint_list [join [lsort $untimed] \n]
puts "handoff: $level $mode leaves [llength $untimed] endpoints unconstrained"

# Record the setup figures at the slow corner for the read-back
set slack [format "%.2f %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
write_report [file rootname $endpoint_list].slack $slack
puts "handoff: $level $mode setup worst and total slack at $slow_corner: $slack ps"

# Write the resolved constraints under a title of their own
set draft [file rootname $output]_draft.sdc
write_sdc -no_timestamp -digits 4 $draft
set handle [open $draft r]
set text [read $handle]
close $handle
file delete $draft
if {[regexp -line {^\s*source\s} $text]} {
  flow_error "written constraints still source a file"
}
set title [list \
  "# $level constraints, $mode mode" \
  "# Written by scripts/handoff_sdc.tcl from $::env(SDC_FILE) as resolved on $build_dir/final.odb." \
  "# The reasons for each exception stand in $::env(SDC_FILE)." \
  "set sdc_version 2.1"]
regsub -line {^set sdc_version .*$} $text "" text
write_report $output "[join $title \n]\n[string trim $text]"
puts "handoff: SDC $output"
