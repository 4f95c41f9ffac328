# Hand-off LEF abstract

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl

set output $::env(HANDOFF_LEF)
file mkdir [file dirname $output]
read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  flow_error "die of $level starts at [$die xMin] [$die yMin], not at the origin"
}

# Find the supply layers: the pin layer and every layer above routing that carries straps
set top_routing_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set supply_layers [list $supply_pin_layer]
set supply_boxes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set name [$layer getName]
      if {$name ne $supply_pin_layer && [$layer getRoutingLevel] <= $top_routing_level} {
        continue
      }
      if {$name ni $supply_layers} {
        lappend supply_layers $name
      }
      dict lappend supply_boxes [$net getName] [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set supply_layers [lsort -decreasing $supply_layers]
puts "handoff: $level supply pins on [join $supply_layers {, }], obstructions on [join $routing_layers {, }]"

# Write the draft abstract for its signal pins
set draft [file rootname $output]_draft.lef
write_abstract_lef -bloat_occupied_layers $draft
set handle [open $draft r]
set text [read $handle]
close $handle
file delete $draft

# Stop on any layer above routing that holds more than the supply straps
set occupied {}
set start [string first "\n  OBS\n" $text]
foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text $start end]] {
  lappend occupied $layer
}
foreach layer $occupied {
  set level_number [[$tech findLayer $layer] getRoutingLevel]
  if {$level_number > $top_routing_level && $layer ni $supply_layers} {
    flow_error "$layer holds shapes other than supply straps"
  }
}

# Cut each signal pin out of its layer, cleared by the wide-metal spacing as in the flow's abstract
set cutouts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $routing_layers} {
        flow_error "pin [$bterm getName] on $layer, outside the routing layers"
      }
      set spacing [expr {3 * [[$box getTechLayer] getSpacing]}]
      dict lappend cutouts $layer [list \
        [expr {max([$die xMin], [$box xMin] - $spacing)}] [expr {max([$die yMin], [$box yMin] - $spacing)}] \
        [expr {min([$die xMax], [$box xMax] + $spacing)}] [expr {min([$die yMax], [$box yMax] + $spacing)}]]
    }
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Cover each routing layer with slabs, leaving out the pin cutouts
set obs_lines [list "  OBS"]
set slab_count 0
foreach layer $routing_layers {
  set boxes [expr {[dict exists $cutouts $layer] ? [dict get $cutouts $layer] : {}}]
  set edges [list [$die yMin] [$die yMax]]
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  lappend obs_lines "    LAYER $layer ;"
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set y0 [lindex $edges $i]
    set y1 [lindex $edges [expr {$i + 1}]]
    set blocked {}
    foreach box $boxes {
      if {[lindex $box 1] < $y1 && [lindex $box 3] > $y0} {
        lappend blocked [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend obs_lines "      RECT [microns $x] [microns $y0] [microns $x0] [microns $y1] ;"
        incr slab_count
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend obs_lines "      RECT [microns $x] [microns $y0] [microns [$die xMax]] [microns $y1] ;"
      incr slab_count
    }
  }
}
lappend obs_lines "  END"

# Write the supply pins from the straps on the supply layers
set supply_lines {}
foreach net_name [lsort [dict keys $supply_boxes]] {
  set net [$block findNet $net_name]
  lappend supply_lines "  PIN $net_name" "    DIRECTION INOUT ;" "    USE [$net getSigType] ;" "    PORT"
  foreach layer $supply_layers {
    set straps {}
    foreach box [dict get $supply_boxes $net_name] {
      lassign $box name x0 y0 x1 y1
      if {$name ne $layer} {
        continue
      }
      if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
        flow_error "$net_name strap on $layer reaches outside the die"
      }
      lappend straps [list $x0 $y0 $x1 $y1]
    }
    if {![llength $straps]} {
      flow_error "$net_name has no strap on $layer"
    }
    set straps [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $straps]]]
    lappend supply_lines "      LAYER $layer ;"
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      lappend supply_lines "        RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
    }
    puts "handoff: $net_name [llength $straps] straps on $layer"
  }
  lappend supply_lines "    END" "  END $net_name"
}

# Replace the draft's supply pins and obstructions, and allow mirrored copies
foreach net_name [dict keys $supply_boxes] {
  regsub "\n  PIN [string map {[ \\[ ] \\]} $net_name]\n.*?\n  END $net_name\n" $text "\n" text
}
if {![regexp {SYMMETRY} $text]} {
  regsub {CLASS BLOCK ;} $text "CLASS BLOCK ;\n  SYMMETRY X Y ;" text
}
set start [string first "\n  OBS\n" $text]
set stop [string first "\n  END\n" $text $start]
if {$start < 0 || $stop < 0} {
  flow_error "no OBS section in the draft abstract"
}
set text "[string range $text 0 $start][join $supply_lines \n]\n[join $obs_lines \n][string range $text [expr {$stop + 6}] end]"
write_report $output [string trimright $text]
puts "handoff: LEF $output from $build_dir/final.odb, $slab_count obstruction rectangles"
