# Scan enable timing in shift mode

set scan_level $::env(SCAN_LEVEL)
set slice_dir $::env(SLICE_DIR)
set top_dir $::env(TOP_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/scan_enable_timing"}]
set slice_sdc [expr {[info exists ::env(SLICE_SDC)] ? $::env(SLICE_SDC) : "constraints/mbin_slice.sdc"}]
set top_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/mbin_top.sdc"}]
set corner SS

proc fail {message} {
  global scan_level
  puts "scan_enable_timing: $scan_level: FAIL, $message"
  exit 1
}

# Select the level's netlists, parasitics and constraints
switch -- $scan_level {
  mbin_slice {
    set design mbin_slice
    set netlists [list $slice_dir/$stage.v]
    set top_spef {}
    set slice_spef $slice_dir/$stage.spef
    set sdc_file $slice_sdc
    set block_libs {}
  }
  mbin_top {
    set design mbin_top
    set netlists [list $top_dir/$stage.v]
    set top_spef $top_dir/$stage.spef
    set slice_spef {}
    set sdc_file $top_sdc
    set block_libs [list $slice_dir/views/mbin_slice_$corner.lib]
  }
  flat {
    set design mbin_top
    set netlists [list $slice_dir/$stage.v $top_dir/$stage.v]
    set top_spef $top_dir/$stage.spef
    set slice_spef $slice_dir/$stage.spef
    set sdc_file $top_sdc
    set block_libs {}
  }
  default {
    fail "SCAN_LEVEL must be mbin_slice, mbin_top or flat"
  }
}

# Read the cell libraries, the macros' views and the slice's view
# The constraints are read as the flow's variant, the one in which scan_en is free and has its input delay.
set ::env(LEVEL) $design
source flow/common.tcl
set ::env(SIGNOFF_MODE) shift
if {[info exists ::env(MACRO_DIR)] && $::env(MACRO_DIR) ne ""} {
  set macro_libs [lmap macro $macro_names {file join $::env(MACRO_DIR) lib $macro.lib}]
}
set inputs [concat [cell_libs $corner] $macro_libs $block_libs $netlists $top_spef $slice_spef $sdc_file]
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path missing or empty"
  }
}
file mkdir $report_dir
suppress_msg 1212 198
puts "scan_enable_timing: $scan_level: reading the $corner libraries and [join $netlists { and }]"
foreach lib [concat [cell_libs $corner] $macro_libs $block_libs] {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

# Annotate the parasitics, the top first
if {$top_spef ne ""} {
  puts "scan_enable_timing: $scan_level: reading $top_spef"
  read_spef $top_spef
}
if {$slice_spef ne ""} {
  set slice_paths [expr {$scan_level eq "flat" ? [lmap cell [get_cells -filter "ref_name == mbin_slice" *] {get_full_name $cell}] : {{}}}]
  foreach path $slice_paths {
    puts "scan_enable_timing: $scan_level: reading $slice_spef[expr {$path eq "" ? "" : " into $path"}]"
    if {$path eq ""} {
      read_spef $slice_spef
    } else {
      read_spef -path $path $slice_spef
    }
  }
}

# Read the shift mode's constraints
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find the input delay that the constraints give scan_en
write_sdc -no_timestamp $report_dir/${scan_level}_shift.sdc
set channel [open $report_dir/${scan_level}_shift.sdc]
set written [read $channel]
close $channel
set input_delay {}
foreach line [split $written \n] {
  if {[regexp {^set_input_delay (\S+) .*\[get_ports \{?scan_en\}?\]$} $line -> delay] && ![string match "* -min *" $line]} {
    lappend input_delay $delay
  }
}
if {[llength $input_delay] == 0} {
  fail "$sdc_file gives scan_en no input delay in shift mode"
}
set input_delay [tcl::mathfunc::max {*}$input_delay]
set shift_period [get_property [get_clocks core_clk] period]
set cycle $shift_period
if {[info exists ::env(SHIFT_CYCLE_PS)] && $::env(SHIFT_CYCLE_PS) ne ""} {
  set cycle $::env(SHIFT_CYCLE_PS)
}
set budget [expr {$cycle - $input_delay}]
puts [format "scan_enable_timing: %s: shift cycle %.1f ps, scan_en input delay %.1f ps, budget %.1f ps" $scan_level $cycle $input_delay $budget]

# Collect the scan enables of the flops and the test enables of the clock gates
set enables {}
set types {}
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(SDF|ICG)} $cell]} {
    lappend enables $pin
    dict incr types $cell
  }
}
if {[llength $enables] == 0} {
  fail "no scan enable or clock gate test enable pin in $design"
}
puts "scan_enable_timing: $scan_level: [llength $enables] enable pins ([join [lmap {cell count} $types {format "%d %s" $count $cell}] {, }])"

# Launch scan_en once more from a virtual clock at 0 ps, so that its arrival is the delay from the port alone
# The flow's variant drops setup from scan_en, so the exception is removed here to let its late arrivals through.
create_clock -name scan_en_launch -period $shift_period
set_input_delay 0 -clock scan_en_launch -add_delay [get_ports scan_en]
unset_path_exceptions -setup -from [get_ports scan_en]
set ends [find_timing_paths -from [get_clocks scan_en_launch] -to $enables -path_delay max \
  -group_path_count [expr {[llength $enables] + 1}] -endpoint_path_count 1 -unconstrained]

# Check that scan_en reaches every enable that is not tied
set reached {}
set worst_arrival 0.0
set worst_pin {}
set gate_arrival 0.0
set gate_pin {}
foreach end $ends {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  dict set reached $name 1
  if {$arrival > $worst_arrival} {
    set worst_arrival $arrival
    set worst_pin $pin
  }
  if {$arrival > $gate_arrival && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set gate_arrival $arrival
    set gate_pin $pin
  }
}
set tied 0
set missed {}
foreach pin $enables {
  set name [get_full_name $pin]
  if {[dict exists $reached $name]} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
  } else {
    lappend missed $name
  }
}
puts "scan_enable_timing: $scan_level: scan_en reaches [dict size $reached] enable pins, $tied tied"
if {[llength $missed] > 0} {
  fail "scan_en reaches [llength $missed] enable pins not at all, first [lindex $missed 0]"
}
if {[dict size $reached] == 0} {
  fail "scan_en reaches no enable pin"
}

# Report the worst path and give the verdict
report_checks -from [get_clocks scan_en_launch] -to $worst_pin -path_delay max -unconstrained \
  -fields {slew cap fanout} -digits 1 > $report_dir/${scan_level}_worst.rpt
puts [format "scan_enable_timing: %s: worst arrival %.1f ps at %s" $scan_level $worst_arrival [get_full_name $worst_pin]]
if {$gate_pin ne ""} {
  puts [format "scan_enable_timing: %s: worst at a clock gate %.1f ps at %s" $scan_level $gate_arrival [get_full_name $gate_pin]]
}
set margin [expr {$budget - $worst_arrival}]
if {$margin < 0} {
  fail [format "worst arrival %.1f ps exceeds the budget of %.1f ps by %.1f ps" $worst_arrival $budget [expr {-$margin}]]
}
puts [format "scan_enable_timing: %s: PASS, worst arrival %.1f ps against %.1f ps, margin %.1f ps" $scan_level $worst_arrival $budget $margin]
