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
if {$source eq "final"} {
  set ::env(VIEW_INPUTS) undriven
}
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
# The routed views are written at each end of the input transitions that the integration notes allow, and
# merge_check_arcs below keeps the worse of the two for every setup and hold value.
set view_slews {10 60}
if {$source ne "final"} {
  write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
  puts "abstract: timing model $view_dir/${level}_$corner.lib from $source.odb"
}

# Put the on-chip variation derates into the setup and hold values
# write_timing_model ignores derates, and a parent's derates scale a model's delay arcs but not its checks, so the
# slice's setup and hold read up to 26 ps better at SS than the routed slice. Each check value gets the change that
# the derates make to the data delay and the clock arrival of its port's worst path to that clock's registers.
proc path_delays {port edge clock bound} {
  set paths [find_timing_paths -${edge}_from $port -to $clock -path_delay $bound -group_path_count 1]
  if {[llength $paths] == 0} {
    flow_error "no $bound path from [get_full_name $port] $edge to [get_property $clock name]"
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  set end [get_property [lindex $points end] arrival]
  set slack [get_property $path slack]
  set required [expr {$bound eq "max" ? $end + $slack : $end - $slack}]
  return [list [expr {$end - $start}] $required]
}

# List the setup and hold values of a model, one entry for each edge of each arc: port, clock, check, edge, span
# An arc carries a rise constraint, a fall constraint or both: the release of a reset has a rise constraint alone.
proc check_values {text path} {
  set head {related_pin : "([^"]+)";\s*timing_type : (setup|hold)_rising;}
  set table {\A\s*(rise|fall)_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}}
  set values {}
  set arcs 0
  foreach {span clock_span check_span} [regexp -all -indices -inline $head $text] {
    if {![regexp {.*pin\("([^"]+)"\)} [string range $text 0 [lindex $span 0]] -> port]} {
      flow_error "check arc without a pin in $path"
    }
    set clock [string range $text {*}$clock_span]
    set check [string range $text {*}$check_span]
    set at [expr {[lindex $span 1] + 1}]
    set edges {}
    while {[regexp -indices $table [string range $text $at end] whole edge_span value_span]} {
      set edge [string range $text [expr {$at + [lindex $edge_span 0]}] [expr {$at + [lindex $edge_span 1]}]]
      lappend values [list $port $clock $check $edge \
        [list [expr {$at + [lindex $value_span 0]}] [expr {$at + [lindex $value_span 1]}]]]
      lappend edges $edge
      set at [expr {$at + [lindex $whole 1] + 1}]
    }
    if {[llength $edges] == 0 || [llength $edges] != [llength [lsort -unique $edges]]} {
      flow_error "$check arc of $port against $clock in $path not understood"
    }
    incr arcs
  }
  if {$arcs == 0} {
    flow_error "no setup or hold arc in $path"
  }
  return $values
}

proc correct_check_arcs {model_file} {
  set handle [open $model_file r]
  set model [read $handle]
  close $handle
  set values [check_values $model $model_file]
  set clocks [dict create]
  foreach clock [all_clocks] {
    dict set clocks [get_full_name [get_property $clock sources]] $clock
  }
  set delays [dict create]
  foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
      unset_timing_derate
    }
    foreach value $values {
      lassign $value port clock_port check edge
      if {![dict exists $clocks $clock_port]} {
        flow_error "no clock on $clock_port"
      }
      set bound [expr {$check eq "setup" ? "max" : "min"}]
      dict set delays $pass $port $clock_port $check $edge \
        [path_delays [get_ports $port] $edge [dict get $clocks $clock_port] $bound]
    }
  }
  set largest 0.0
  foreach value [lreverse $values] {
    lassign $value port clock_port check edge span
    lassign [dict get $delays derated $port $clock_port $check $edge] data required
    lassign [dict get $delays nominal $port $clock_port $check $edge] nominal_data nominal_required
    set shift [expr {($data - $nominal_data) - ($required - $nominal_required)}]
    if {$check eq "hold"} {
      set shift [expr {-$shift}]
    }
    set largest [expr {max($largest, abs($shift))}]
    set model [string replace $model {*}$span [format %.5f [expr {[string range $model {*}$span] + $shift}]]]
  }
  write_report $model_file [string trimright $model]
  puts [format "abstract: %d setup and hold values take the derates, the largest change %.1f ps" [llength $values] $largest]
}

# Take each clock's insertion again from its sinks, with a hardened block's own tree added
# write_timing_model picks the latest sink by a latency that counts a block's own clock tree, but writes the arrival at
# that block's clock pin alone: the top's SS view gave about 210 ps for core_clk, whose registers are clocked at 442 ps.
# A value that agrees with the sinks within 0.01 ps stays as written.
proc block_clock_trees {libs} {
  set trees [dict create]
  foreach lib $libs {
    set handle [open $lib r]
    set text [read $handle]
    close $handle
    if {![regexp {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> cell]} {
      flow_error "no cell in $lib"
    }
    foreach span [regexp -all -indices -inline {timing_type\s*:\s*(?:min|max)_clock_tree_path\s*;} $text] {
      set head [string range $text 0 [lindex $span 0]]
      set tail [string range $text [lindex $span 0] end]
      if {![regexp {.*pin\("?([^")]+)"?\)} $head -> pin] ||
          ![regexp {^timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-\d.]+)"\);} $tail -> bound rise fall]} {
        flow_error "clock tree path in $lib not understood"
      }
      dict set trees $cell $pin $bound [list $rise $fall]
    }
  }
  return $trees
}

proc sink_insertion {clock trees} {
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set found [dict create]
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property $pin lib_pin_name]
    incr count
    foreach bound {min max} {
      foreach edge {rise fall} offset [list 0.0 $fall_edge] index {0 1} {
        set arrival [get_property $pin arrival_${bound}_$edge]
        if {![string is double -strict $arrival]} {
          continue
        }
        set value [expr {$arrival - $offset}]
        if {[dict exists $trees $cell $port $bound]} {
          set value [expr {$value + [lindex [dict get $trees $cell $port $bound] $index]}]
        }
        set key $bound/$edge
        if {![dict exists $found $key] ||
            ($bound eq "min" && $value < [dict get $found $key]) || ($bound eq "max" && $value > [dict get $found $key])} {
          dict set found $key $value
        }
      }
    }
  }
  if {$count == 0} {
    flow_error "clock [get_property $clock name] reaches no sink"
  }
  return $found
}

proc correct_clock_insertion {model_file} {
  global extra_libs corner
  set handle [open $model_file r]
  set model [read $handle]
  close $handle
  set block_trees [block_clock_trees [lmap lib $extra_libs {string map [list CORNER $corner] $lib}]]
  # Time the sinks without the on-chip variation derates, as the written clock tree paths are
  unset_timing_derate
  set corrected 0
  foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    set insertion [sink_insertion $clock $block_trees]
    set pin_start [string first "\n    pin(\"$port\") \{" $model]
    if {$pin_start < 0} {
      flow_error "no pin $port in $model_file"
    }
    foreach bound {min max} {
      set arc_start [string first "timing_type : ${bound}_clock_tree_path;" $model $pin_start]
      set next_pin [string first "\n    pin(" $model [expr {$pin_start + 1}]]
      if {$arc_start < 0 || ($next_pin >= 0 && $arc_start > $next_pin)} {
        flow_error "no ${bound}_clock_tree_path on $port in $model_file"
      }
      foreach edge {rise fall} {
        set value_start [expr {[string first {values("} $model $arc_start] + 8}]
        if {$edge eq "fall"} {
          set value_start [expr {[string first {values("} $model $value_start] + 8}]
        }
        set value_end [expr {[string first {"} $model $value_start] - 1}]
        set written [string range $model $value_start $value_end]
        set sinks [dict get $insertion $bound/$edge]
        if {abs($written - $sinks) > 0.01} {
          set model [string replace $model $value_start $value_end [format %.5f $sinks]]
          incr corrected
        }
        puts [format "abstract: %s %s_clock_tree_path %s %.2f ps written, %.2f ps from the sinks" $port $bound $edge \
          $written $sinks]
      }
    }
  }
  if {$corrected > 0} {
    write_report $model_file [string trimright $model]
  }
  puts "abstract: $corrected clock insertion values corrected in $model_file"
}

# Keep the larger of each setup and hold value over the models written at each input transition
# A setup or hold value is one number, and the routed level's figure moves by up to 19 ps between a 10 and a 60 ps
# transition at the pin (setup grows with it, hold shrinks), so a model written at one transition is optimistic at
# the other end: by up to 10 ps from 35 ps on release 1.1. The larger value errs on the safe side over the range.
proc merge_check_arcs {paths target} {
  set texts {}
  foreach path $paths {
    set handle [open $path r]
    lappend texts [read $handle]
    close $handle
  }
  set base [lindex $texts 0]
  set base_values [check_values $base [lindex $paths 0]]
  set worst [lmap value $base_values {string range $base {*}[lindex $value 4]}]
  foreach text [lrange $texts 1 end] path [lrange $paths 1 end] {
    set values [check_values $text $path]
    if {[llength $values] != [llength $base_values]} {
      flow_error "$path has [llength $values] setup and hold values, [lindex $paths 0] [llength $base_values]"
    }
    set merged {}
    foreach value $values base_value $base_values found $worst {
      if {[lrange $value 0 3] ne [lrange $base_value 0 3]} {
        flow_error "$path gives [lrange $value 0 3] where [lindex $paths 0] gives [lrange $base_value 0 3]"
      }
      lappend merged [expr {max($found, [string range $text {*}[lindex $value 4]])}]
    }
    set worst $merged
  }
  set largest 0.0
  foreach value [lreverse $base_values] found [lreverse $worst] {
    set span [lindex $value 4]
    set largest [expr {max($largest, $found - [string range $base {*}$span])}]
    set base [string replace $base {*}$span [format %.5f $found]]
  }
  write_report $target [string trimright $base]
  puts [format "abstract: %d setup and hold values take the larger over %d input transitions, up to %.1f ps above the first" \
    [llength $base_values] [llength $paths] $largest]
}

if {$source eq "final"} {
  set data_inputs [all_inputs -no_clocks]
  set slew_models {}
  foreach slew $view_slews {
    set slew_model $view_dir/${level}_${corner}_${slew}ps.lib
    # correct_check_arcs takes the derates off, so each later transition reads the constraints again
    if {[llength $slew_models] > 0} {
      read_constraints
      set_propagated_clock [all_clocks]
    }
    set_input_transition $slew $data_inputs
    write_timing_model -library_name ${level}_$corner $slew_model
    puts "abstract: timing model $slew_model from $source.odb, inputs at $slew ps"
    correct_check_arcs $slew_model
    lappend slew_models $slew_model
  }
  merge_check_arcs $slew_models $view_dir/${level}_$corner.lib
  file delete {*}$slew_models
  correct_clock_insertion $view_dir/${level}_$corner.lib
}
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
# Add the supply straps above the routing layers to the supply pins
# write_abstract_lef gives the supply pins the straps of the pin layer alone, so that a chip router would see the top's
# M8 free over the whole top. Each supply pin gets its straps on every layer above the routing layers.
set tech [[ord::get_db] getTech]
set top_routing_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia] || [$layer getRoutingLevel] <= $top_routing_level || [$layer getName] eq $supply_pin_layer} {
        continue
      }
      dict lappend straps [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $straps] == 0} {
    continue
  }
  set name [$net getName]
  set pin_start [string first "\n  PIN $name\n" $text]
  set port_end [string first "\n    END\n  END $name\n" $text $pin_start]
  if {$pin_start < 0 || $port_end < 0} {
    flow_error "no supply pin $name in the abstract"
  }
  set lines {}
  foreach layer [lsort [dict keys $straps]] {
    lappend lines "      LAYER $layer ;"
    set boxes [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique [dict get $straps $layer]]]]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
        flow_error "$name strap on $layer reaches outside the die"
      }
      lappend lines [format "        RECT %.3f %.3f %.3f %.3f ;" \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
    puts "abstract: $name [llength $boxes] straps on $layer"
  }
  set text [string replace $text $port_end $port_end "\n[join $lines \n]\n"]
}
write_report $view_dir/$level.lef [string trimright $text]
file delete $draft
puts "abstract: LEF $view_dir/$level.lef, [expr {[llength $obs_lines] - 2 - [llength $routing_layers]}] obstruction rectangles"
