# Slice abstract and timing model

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl

# Read the placed database for early views, or the final one with its tree and extracted wires
set corner $::env(VIEW_CORNER)
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "place"}]
set view_dir [expr {$source eq "final" ? "$build_dir/views" : $build_dir}]
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir
set ::env(TIMING_VIEW) 1
read_db $build_dir/$source.odb
read_libraries $corner
if {$source eq "place"} {
  read_constraints
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  if {$source eq "final"} {
    read_spef $build_dir/final.spef
  } else {
    estimate_parasitics -placement
  }
}

# Write the timing model of this corner alone
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
puts "abstract: timing model $view_dir/${level}_$corner.lib from $source.odb"
if {$corner ne $slow_corner} {
  exit
}

# Write the LEF abstract, then block every routing layer but the pin access
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set draft $view_dir/${level}_draft.lef
write_abstract_lef -bloat_occupied_layers $draft

set die [$block getDieArea]
set cutouts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      # Clear each pin by the wide-metal spacing (three times the minimum), because the slabs around it are wide metal.
      set spacing [expr {3 * [[$box getTechLayer] getSpacing]}]
      dict lappend cutouts $layer [list \
        [expr {max([$die xMin], [$box xMin] - $spacing)}] [expr {max([$die yMin], [$box yMin] - $spacing)}] \
        [expr {min([$die xMax], [$box xMax] + $spacing)}] [expr {min([$die yMax], [$box yMax] + $spacing)}]]
    }
  }
}

# Cover each layer with slabs, leaving out the pin cutouts
set obs_lines [list "  OBS"]
foreach layer [lrange $routing_layers 0 end] {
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
        lappend obs_lines [format "      RECT %.3f %.3f %.3f %.3f ;" \
          [expr {$x / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend obs_lines [format "      RECT %.3f %.3f %.3f %.3f ;" \
        [expr {$x / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
}
lappend obs_lines "  END"

# Splice the obstructions into the abstract and allow mirrored copies
set handle [open $draft r]
set text [read $handle]
close $handle
if {![regexp {SYMMETRY} $text]} {
  regsub {CLASS BLOCK ;} $text "CLASS BLOCK ;\n  SYMMETRY X Y ;" text
}
set start [string first "\n  OBS\n" $text]
set stop [string first "\n  END\n" $text $start]
if {$start < 0 || $stop < 0} {
  flow_error "no OBS section in $draft"
}
set text "[string range $text 0 $start][join $obs_lines \n][string range $text [expr {$stop + 6}] end]"
write_report $view_dir/$level.lef [string trimright $text]
file delete $draft
puts "abstract: LEF $view_dir/$level.lef, [expr {[llength $obs_lines] - 2 - [llength $routing_layers]}] obstruction rectangles"
