# Read-back of one hand-off SDC

# Take every view from the hand-off folder, except the kit's cells and the macros' views
set level $::env(LEVEL)
set handoff $::env(HANDOFF)
set mode $::env(SIGNOFF_MODE)
set sdc $::env(CHECK_SDC)
set reference [file rootname $::env(HANDOFF_ENDPOINTS)]
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_list {LVT RVT SLVT}
set failures {}
set condition [expr {[info exists ::env(ICG_CONDITION)] ? $::env(ICG_CONDITION) : "kept"}]
if {$condition ni {kept dropped}} {
  puts "sdc check: FAIL, ICG_CONDITION is '$condition', expected kept or dropped"
  exit 1
}
if {$condition eq "dropped" && ![info exists ::env(LIBERTY_COPY)]} {
  puts "sdc check: FAIL, ICG_CONDITION=dropped needs LIBERTY_COPY, the folder for the copied libraries"
  exit 1
}
set reading [dict get {kept "the kit's Liberty as installed" dropped "the ICG test-mode condition dropped"} $condition]
puts "sdc check: $level $mode, $sdc alone with the hand-off netlist, $reading"

proc fail {message} {
  global failures
  puts "sdc check: FAIL, $message"
  lappend failures $message
}

# Read the slow corner's cells and the level's netlist
suppress_msg 1212
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
  set sequential $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  if {$condition eq "kept"} {
    read_liberty $sequential
    continue
  }

  # Copy the sequential cells without the test-mode condition on the clock gates' falling GCLK arc
  # With SE held at 1 that condition is true, so OpenSTA turns off the gate's only arc with a rising edge and every
  # register behind a gate goes unconstrained. Flat timing reads the same copies, and sign-off's own timing the arc
  # without the condition.
  set handle [open $sequential r]
  set text [read $handle]
  close $handle
  set gates [regexp -all {\ycell \(ICG} $text]
  set pattern {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  set dropped [regsub -all $pattern $text {\1} text]
  if {$gates == 0 || $dropped != $gates} {
    puts "sdc check: FAIL, [file tail $sequential]: test-mode condition dropped on $dropped of $gates clock gate cells"
    exit 1
  }
  file mkdir $::env(LIBERTY_COPY)
  set copy $::env(LIBERTY_COPY)/[file tail $sequential]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  puts "sdc check: test-mode condition dropped from the falling GCLK arc of $gates clock gate cells in [file tail $sequential]"
  read_liberty $copy
}
foreach macro {fakeram_256x64 fakeram7_64x28} {
  read_liberty $::env(HANDOFF_PLATFORM)/lib/$macro.lib
}
if {$level eq "mbin_top"} {
  read_liberty $handoff/mbin_slice_SS.lib
}
read_verilog $handoff/$level.v
link_design $level
read_spef $handoff/$level.spef

# Stop on any file that the constraints would source
set handle [open $sdc r]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\s} $text]} {
  fail "$sdc sources another file"
}

# Read the constraints and stop on any name that matches nothing
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set read_log [sta::redirect_string_end]
puts -nonewline $read_log
if {$read_error} {
  fail "reading $sdc stopped: $message"
}
foreach line [regexp -all -line -inline {^.*(?:Warning|Error).*$} $read_log] {
  fail "reading $sdc: $line"
}

# Compare the untimed endpoints with those of the original constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
set untimed {}
foreach line [split $setup_log \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
    lappend untimed $pin
  }
}
set handle [open $reference.untimed r]
set original [split [string trim [read $handle]] \n]
close $handle
set added {}
foreach pin $untimed {
  if {$pin ni $original} {
    lappend added $pin
  }
}
puts "sdc check: [llength $untimed] endpoints unconstrained, [llength $original] with the original constraints"
if {[llength $added]} {
  fail "[llength $added] unconstrained endpoints beyond the original, first [lrange $added 0 4]"
}

# Require every endpoint constrained once the clock gates pass their rising edge
if {$condition eq "dropped" && [llength $untimed]} {
  fail "[llength $untimed] endpoints unconstrained with the ICG test-mode condition dropped, first [lrange $untimed 0 4]"
}

# Compare the setup figures at the slow corner
# The original figures come from the kit's Liberty as installed, so only that reading is held to them.
set handle [open $reference.slack r]
lassign [read $handle] original_worst original_total
close $handle
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "sdc check: setup worst %.2f ps, total %.2f ps; original %.2f ps, %.2f ps" $worst $total $original_worst $original_total]
if {$condition eq "kept" && (abs($worst - $original_worst) > 0.5 || abs($total - $original_total) > 0.5)} {
  fail "setup differs from the original constraints by more than 0.5 ps"
}

set figure "[llength $untimed] endpoints unconstrained with $reading"
if {[llength $failures]} {
  puts "sdc check: FAIL $level $mode, $figure, [llength $failures] problems"
  exit 1
}
puts "sdc check: PASS $level $mode, $figure"
