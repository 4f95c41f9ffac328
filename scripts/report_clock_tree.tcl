# Clock tree report

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl

set corner $::env(CORNER)
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/cts.odb"}]
set session "$level $corner"

proc fail {message} {
  global session
  puts "report_clock_tree: $session: FAIL, $message"
  exit 1
}

# Read the tree at one corner
if {$corner ni {SS FF}} {
  fail "CORNER must be SS or FF, not $corner"
}
puts "report_clock_tree: $session: reading $database"
if {![file exists $database]} {
  fail "database $database missing"
}
read_db $database
set block [ord::get_db_block]
read_libraries $corner

# Time the sign-off view of the constraints, with scan_en held by the mode
unset -nocomplain ::env(FLOW_VIEW)
if {![info exists ::env(SDC_FILE)]} {
  set ::env(SDC_FILE) constraints/$level.sdc
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  puts "report_clock_tree: $session: reading $::env(SPEF)"
  if {![file exists $::env(SPEF)]} {
    fail "parasitics $::env(SPEF) missing"
  }
  read_spef $::env(SPEF)
} else {
  puts "report_clock_tree: $session: wires estimated from placement"
  estimate_parasitics -placement
}

# Follow a clock from its port through buffers, inverters and clock gates
proc trace_clock {block port} {
  set found [dict create buffers 0 gates 0 sinks 0 other {}]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $found
  }
  set pending [list [$bterm getNet]]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set cell [sta::find_instance [$inst getName]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict incr found buffers
      } elseif {[get_property $cell is_clock_gate]} {
        dict incr found gates
      } elseif {$pin ne "NULL" && [get_property $pin is_register_clock]} {
        dict incr found sinks
        continue
      } else {
        dict lappend found other "[$inst getName] ([[$inst getMaster] getName])"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Report each clock's tree and insertion delay
set failed 0
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "the constraints define no clock"
}
foreach clock $clocks {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    puts "report_clock_tree: $session: FAIL, $name has [llength $sources] sources"
    set failed 1
    continue
  }
  set port [get_full_name [lindex $sources 0]]
  set tree [trace_clock $block $port]
  puts [format "report_clock_tree: %s: %s from %s, %d buffers and inverters, %d clock gates, %d sinks reached" \
    $session $name $port [dict get $tree buffers] [dict get $tree gates] [dict get $tree sinks]]
  foreach entry [lrange [dict get $tree other] 0 4] {
    puts "  also reaches $entry"
  }
  if {[dict get $tree buffers] == 0} {
    puts "report_clock_tree: $session: FAIL, $name has no clock tree"
    set failed 1
    continue
  }

  # Gather register and macro clock pins, leaving the clock gates out
  # Arrivals are taken on the rising edge, which clocks every flop and macro of the design.
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set late {}
  set early {}
  set unclocked {}
  foreach pin [all_registers -clock_pins -clock $name] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
      continue
    }
    set max_arrival [get_property $pin arrival_max_rise]
    set min_arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $max_arrival] || ![string is double -strict $min_arrival] ||
        abs($max_arrival) > 1e6 || abs($min_arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend late [list [expr {$max_arrival - $edge}] [get_full_name $pin]]
    lappend early [expr {$min_arrival - $edge}]
  }
  if {[llength $unclocked] > 0} {
    puts "report_clock_tree: $session: FAIL, [llength $unclocked] $name sinks without arrival, first [lindex $unclocked 0]"
    set failed 1
  }
  if {[llength $late] == 0} {
    puts "report_clock_tree: $session: FAIL, $name reaches no register"
    set failed 1
    continue
  }

  # Summarize the insertion delay and skew
  set late [lsort -real -index 0 $late]
  lassign [lindex $late 0] late_min first_pin
  lassign [lindex $late end] late_max last_pin
  set late_mean [expr {[tcl::mathop::+ {*}[lmap item $late {lindex $item 0}]] / [llength $late]}]
  set early_min [tcl::mathfunc::min {*}$early]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  puts [format "report_clock_tree: %s: %s %d sinks, late insertion delay min %.1f mean %.1f max %.1f ps, early min %.1f mean %.1f ps" \
    $session $name [llength $late] $late_min $late_mean $late_max $early_min $early_mean]
  puts [format "report_clock_tree: %s: %s skew %.1f ps, earliest %s, latest %s" \
    $session $name [expr {$late_max - $late_min}] $first_pin $last_pin]
}

# Report the tool's skew with uncertainty and pessimism removal
# The -clocks option of report_clock_skew fails in this OpenSTA release, so every clock is reported at once.
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

if {$failed} {
  exit 1
}
puts "report_clock_tree: $session: PASS"
