# Utilization and outline check

set level $::env(LEVEL)
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/final.odb"}]

proc fail {message} {
  puts "check_utilization: FAIL, $message"
  exit 1
}

# Read the windows
proc window {name} {
  if {![info exists ::env($name)]} {
    fail "no $name window given"
  }
  set bounds $::env($name)
  if {[llength $bounds] != 2 || ![string is double -strict [lindex $bounds 0]] ||
      ![string is double -strict [lindex $bounds 1]] || [lindex $bounds 0] > [lindex $bounds 1]} {
    fail "$name must be two numbers, low then high, not '$bounds'"
  }
  return $bounds
}
lassign [window UTILIZATION] utilization_min utilization_max
set aspect_window {}
if {[info exists ::env(ASPECT)]} {
  set aspect_window [window ASPECT]
}

puts "check_utilization: reading $database"
if {![file exists $database]} {
  fail "database $database missing"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sum cell and macro areas
# Fill and decap are told apart by their LEF class (CORE SPACER), which the kit gives both and no other cell.
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 taps 0 spacers 0 macros 0]
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr counts spacers
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  dict incr counts [expr {[$master getType] eq "CORE_WELLTAP" ? "taps" : "cells"}]
  set cell_area [expr {$cell_area + $area}]
}
if {[dict get $counts cells] == 0} {
  fail "no standard cells in $database"
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] cells not placed, first [lindex $unplaced 0]"
}

# Relate them to the core less the macro footprints
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set aspect [expr {max($width, $height) / min($width, $height)}]
puts "check_utilization: counted are placed standard cells with taps, without fill and decap"
puts [format "check_utilization: %d cells and %d taps, %.1f um2; %d fill and decap left out" \
  [dict get $counts cells] [dict get $counts taps] $cell_area [dict get $counts spacers]]
puts [format "check_utilization: core %.1f um2 less %d macros of %.1f um2 leaves %.1f um2" \
  $core_area [dict get $counts macros] $macro_area $free_area]
puts [format "check_utilization: %s outline %.3f x %.3f um, %.2f:1" $level $width $height $aspect]
puts [format "check_utilization: %s utilization %.1f%%" $level $utilization]

# Compare with the windows
set failed 0
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  puts [format "check_utilization: FAIL, utilization %.1f%% outside %s%% to %s%%" $utilization $utilization_min $utilization_max]
  set failed 1
}
if {$aspect_window ne {}} {
  lassign $aspect_window aspect_min aspect_max
  if {$aspect < $aspect_min || $aspect > $aspect_max} {
    puts [format "check_utilization: FAIL, outline %.2f:1 outside %s to %s" $aspect $aspect_min $aspect_max]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "check_utilization: PASS"
