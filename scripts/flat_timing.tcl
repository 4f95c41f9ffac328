# Flat timing of the top with its four slices

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set top_netlist $::env(TOP_NETLIST)
# With SLICE_VIEWS_DIR the slices are timed by their views, the late one for the latest and the early one for the
# earliest change, as a parent reads them, in place of their netlist and parasitics
set slice_views [expr {[info exists ::env(SLICE_VIEWS_DIR)] ? $::env(SLICE_VIEWS_DIR) : ""}]
set slice_netlist [expr {$slice_views eq "" ? $::env(SLICE_NETLIST) : ""}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/mbin_top.sdc"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flat_timing"}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5}]
set estimate [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]
set session "$mode $corner"
set slice_count 4

set problems {}
proc fail {message} {
  global session
  puts "flat_timing: $session: FAIL, $message"
  exit 1
}
proc problem {message} {
  global problems session
  puts "flat_timing: $session: problem, $message"
  lappend problems $message
}

# Run a command and keep what it reports
proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    fail "$command: $result"
  }
  return $text
}

# Check the inputs
if {$corner ni [expr {$slice_views eq "" ? {SS FF} : {SS TT FF}}]} {
  fail "CORNER must be SS or FF, or TT with the slice's views, not $corner"
}
set inputs [list $top_netlist $sdc_file]
if {$slice_views eq ""} {
  lappend inputs $slice_netlist
} else {
  set slice_late $slice_views/mbin_slice_$corner.lib
  set slice_early $slice_views/mbin_slice_${corner}_early.lib
  lappend inputs $slice_late $slice_early
}
if {$estimate} {
  puts "flat_timing: $session: no parasitics and ideal clocks, so every figure is an estimate"
} else {
  set top_spef $::env(TOP_SPEF)
  lappend inputs $top_spef
  if {$slice_views eq ""} {
    set slice_spef $::env(SLICE_SPEF)
    lappend inputs $slice_spef
  }
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path missing or empty"
  }
}
file mkdir $report_dir

# Read the corner's cell libraries and the installed macros' views
# The flow reads its constraints with scan_en free, which sign-off timing must not do.
set ::env(LEVEL) mbin_top
source flow/common.tcl
unset -nocomplain ::env(FLOW_VIEW) ::env(TIMING_VIEW)
if {[info exists ::env(MACRO_DIR)] && $::env(MACRO_DIR) ne ""} {
  set macro_libs [lmap macro $macro_names {file join $::env(MACRO_DIR) lib $macro.lib}]
}
suppress_msg 1212
puts "flat_timing: $session: reading [llength [cell_libs $corner]] $corner cell libraries and [llength $macro_libs] macro views"
foreach lib [concat [cell_libs $corner] $macro_libs] {
  if {$lib eq "" || ![file exists $lib]} {
    fail "library '$lib' missing"
  }
}

# Copy the sequential libraries without the test-mode condition on the clock gates' falling GCLK arc
# The kit's ICG gives GCLK a rising edge only in its arc without a condition. With SE held at 1 the falling arc's
# condition (ENA) + (!ENA * SE) is true, so the timer drops that default arc and no rising edge passes a gate, which
# leaves every register behind one unconstrained in shift mode. Sign-off's timing reads the arc without the condition too.
set liberty_dir $report_dir/liberty/${mode}_$corner
file mkdir $liberty_dir
set libs {}
set gate_count 0
foreach lib [cell_libs $corner] {
  if {![string match *_SEQ_* [file tail $lib]]} {
    lappend libs $lib
    continue
  }
  set channel [open $lib]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set gates [regexp -all {\ycell \(ICG} $text]
  set pattern {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  set dropped [regsub -all $pattern $text {\1} text]
  if {$gates == 0 || $dropped != $gates} {
    fail "[file tail $lib]: test-mode condition dropped on $dropped of $gates clock gate cells"
  }
  set copy $liberty_dir/[file tail [string map {.gz {}} $lib]]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  lappend libs $copy
  incr gate_count $gates
}
puts "flat_timing: $session: test-mode condition dropped from the falling GCLK arc of $gate_count clock gate cells"
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
if {$slice_views ne ""} {
  puts "flat_timing: $session: reading $slice_late for the latest and $slice_early for the earliest change"
  read_liberty -max $slice_late
  read_liberty -min $slice_early
}

# Link the top flat over the slice netlist, or over the slice's views
if {$slice_views eq ""} {
  puts "flat_timing: $session: reading $slice_netlist and $top_netlist"
  read_verilog $slice_netlist
} else {
  puts "flat_timing: $session: reading $top_netlist"
}
read_verilog $top_netlist
capture {link_design mbin_top}
if {[catch {get_cells *} top_cells] || [llength $top_cells] == 0} {
  fail "mbin_top did not link"
}

# Check that the four slice copies are the slice netlist's module
set slices {}
foreach cell $top_cells {
  if {[get_property $cell ref_name] eq "mbin_slice"} {
    lappend slices $cell
  }
}
set slice_names [lsort [lmap cell $slices {get_full_name $cell}]]
set planned_names {}
for {set index 0} {$index < $slice_count} {incr index} {
  lappend planned_names u_slice$index
}
if {$slice_names ne $planned_names} {
  problem "slice copies are {$slice_names}, planned {$planned_names}"
}
foreach cell $slices {
  if {$slice_views eq "" && ![get_property $cell is_hierarchical]} {
    problem "[get_full_name $cell] is a black box, so $slice_netlist holds no mbin_slice"
  }
  if {$slice_views ne "" && [get_property $cell liberty_cell] in {NULL {}}} {
    problem "[get_full_name $cell] has no timing view"
  }
}

# Check that every leaf instance has a timing view
# Taps, fill and decap have none and carry no timing, so they may stay black boxes.
set physical 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[get_property $cell liberty_cell] in {NULL {}}} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name]]} {
      incr physical
    } else {
      lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
}
puts "flat_timing: $session: [llength [get_cells -hierarchical *]] instances, $physical taps, fill and decap without timing"
if {[llength $unlinked] > 0} {
  problem "[llength $unlinked] instances unlinked, first [lindex $unlinked 0]"
}

# Annotate the top and each slice copy
# The top is read first, because OpenSTA joins a slice's port nets only onto top nets that already have parasitics.
if {!$estimate} {
  puts "flat_timing: $session: reading $top_spef"
  capture [list read_spef $top_spef]
  if {$slice_views eq ""} {
    foreach cell $slices {
      puts "flat_timing: $session: reading $slice_spef into [get_full_name $cell]"
      capture [list read_spef -path [get_full_name $cell] $slice_spef]
    }
  }
  set annotation [capture {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no unannotated driver count in report_parasitic_annotation"
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no partially unannotated driver count in report_parasitic_annotation"
  }

  # Pass over drivers without loads, such as unused macro outputs, which extraction skips
  # The list is cut out with string searches, because a regexp over a long report takes minutes in Tcl.
  set first [expr {[string first "unannotated drivers." $annotation] + [string length "unannotated drivers."]}]
  set last [string first "Found $partial partially" $annotation $first]
  set listing [string range $annotation $first [expr {$last - 1}]]
  set loaded {}
  set unloaded 0
  foreach name [split [string trim $listing] \n] {
    set name [string trim $name]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      problem "unannotated driver $name not found in the netlist"
      break
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set has_load [$edges has_next]
    $edges finish
    if {$has_load} {
      set loaded $name
      break
    }
    incr unloaded
  }
  if {$loaded ne ""} {
    problem "$unannotated drivers unannotated, among them $loaded, which has loads"
  } else {
    puts "flat_timing: $session: $unloaded unannotated drivers, none with a load"
  }
  if {$partial > 0} {
    problem "$partial drivers partially annotated"
  }
}

# Read the constraints of the mode
if {!$estimate} {
  set ::clock_tree_built 1
}
set sdc_log [capture [list read_sdc $sdc_file]]
set unmatched [regexp -all -line -inline {^.*(?:not found|matches no|no matches).*$} $sdc_log]
if {[llength $unmatched] > 0} {
  problem "constraints name [llength $unmatched] objects that do not exist, first [lindex $unmatched 0]"
}
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# Check that every endpoint and register clock pin is timed
set setup_log [capture {check_setup -verbose -unconstrained_endpoints -no_clock}]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_log -> unconstrained
puts "flat_timing: $session: $unconstrained unconstrained endpoints"
set findings [regexp -all -line -inline {^Warning.*$} $setup_log]
if {[llength $findings] > 0} {
  problem "timing setup incomplete: [join $findings {; }]"
}

# Report slack of the whole design
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  dict set figures $check [list $worst $total]
  puts [format "flat_timing: %s: %s WNS %.1f ps, TNS %.1f ps" $session $check $worst $total]
  if {$worst < 0} {
    problem [format "%s WNS %.1f ps" $check $worst]
  }
  report_checks -path_delay $side -group_path_count $path_count -fields {slew cap fanout} -digits 1 \
    > $report_dir/${mode}_${corner}_$check.rpt
}

# Report the worst paths through the slice boundaries
set boundary [get_pins -of_objects $slices]
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count $path_count -sort_by_slack]
  if {[llength $ends] == 0} {
    problem "no $check path crosses a slice boundary"
    continue
  }
  puts "flat_timing: $session: worst $check paths through a slice boundary"
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts [format "  %8.1f ps  %s -> %s" [get_property $end slack] $start $finish]
  }
  report_checks -through $boundary -path_delay $side -group_path_count $path_count -fields {slew cap fanout} \
    -digits 1 > $report_dir/${mode}_${corner}_${check}_boundary.rpt
}

# Report the worst paths that start or end at an SRAM macro
# The macros' check values and delays carry the constraints' 10% derate, so these paths show what it costs.
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
puts "flat_timing: $session: [llength $srams] SRAM macros"
if {[llength $srams] == 0} {
  problem "no SRAM macro found"
} else {
  foreach {check side} {setup max hold min} {
    foreach {direction option} {to -to from -from} {
      set ends [find_timing_paths $option $srams -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        problem "no $check path $direction an SRAM macro"
        continue
      }
      set end [lindex $ends 0]
      puts [format "flat_timing: %s: worst %s path %s an SRAM macro %.1f ps, %s -> %s" $session $check $direction \
        [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
}

# Give the verdict
set verdict [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
lassign [dict get $figures setup] setup_wns setup_tns
lassign [dict get $figures hold] hold_wns hold_tns
puts [format "flat_timing: %s: %s%s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps, %d unconstrained endpoints" $session \
  $verdict [expr {$estimate ? " (estimate)" : ""}] $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained]
if {$verdict ne "PASS"} {
  exit 1
}
