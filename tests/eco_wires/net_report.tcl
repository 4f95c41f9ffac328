# Wires, guides and delays of named nets

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl
source flow/timing.tcl

set out_dir $::env(TRIAL_DIR)
file mkdir $out_dir
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum a net's wire by layer and its vias by type
proc wire_summary {net} {
  set lengths [dict create]
  set vias [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "no wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last {}
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [$decoder getPoint]
        if {[llength $last] == 2} {
          dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last [lrange $point 0 1]
      } \
      $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [[$decoder getVia] getName] : [[$decoder getTechVia] getName]}]
        dict incr vias $via
        set layer [[$decoder getLayer] getName]
      }
  }
  set total 0
  foreach length [dict values $lengths] {
    incr total $length
  }
  set text [list [format "%.1f um" [expr {$total / double($::dbu)}]]]
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.1f" $layer [expr {[dict get $lengths $layer] / double($::dbu)}]]
  }
  foreach via [lsort [dict keys $vias]] {
    lappend text "$via x[dict get $vias $via]"
  }
  return [join $text ", "]
}

# Sum a net's guides by layer
proc guide_summary {net} {
  set counts [dict create]
  foreach guide [$net getGuides] {
    dict incr counts [[$guide getLayer] getName]
  }
  set text {}
  foreach layer [lsort [dict keys $counts]] {
    lappend text "$layer [dict get $counts $layer]"
  }
  return [expr {[llength $text] ? [join $text ", "] : "no guides"}]
}

# Report each net's pins, wires and guides
set report [open $out_dir/nets.rpt w]
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $report "$name: not in the database"
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set driver ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
    }
  }
  puts $report [format "%s: %d pins, box %.1f x %.1f um, driver %s" $name [llength [$net getITerms]] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $driver]
  puts $report "  wire: [wire_summary $net]"
  puts $report "  guides: [guide_summary $net]"
  puts $report "  rule: [expr {[$net getNonDefaultRule] eq {NULL} ? {default} : [[$net getNonDefaultRule] getName]}]"
}
close $report
puts "report: nets written to $out_dir/nets.rpt"

# Time the paths through the named pins on the given SPEF
if {[info exists ::env(SPEF_IN)] && [info exists ::env(THROUGH)]} {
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
  foreach pin $::env(THROUGH) {
    report_checks -path_delay max -scenes $slow_corner -through [get_pins $pin] -fields {slew cap fanout input_pin} -digits 1 \
      >> $out_dir/through.rpt
  }
  puts "report: paths written to $out_dir/through.rpt"
}
