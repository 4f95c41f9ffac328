# Flow checks and common steps

proc flow_error {message} {
  puts "FLOW-ERROR: $message"
  error $message
}

# Read timing views of one corner, hardened blocks included
proc read_libraries {corner} {
  global macro_libs extra_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  foreach lib $extra_libs {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

# Read the level's constraints and stop on any name that matches nothing
proc read_constraints {} {
  global platform_dir
  if {![file exists $::env(SDC_FILE)]} {
    flow_error "constraints file $::env(SDC_FILE) not found"
  }
  tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
  set unmatched [regexp -all -line -inline {^.*(?:not found|matches no|no matches).*$} $sdc_log]
  if {[llength $unmatched] > 0} {
    flow_error "constraints name objects that do not exist:\n[join $unmatched \n]"
  }
  puts "check: constraints read from $::env(SDC_FILE), every name matched"

  # Use the kit's wire parasitics with the clock on M5
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Stop on endpoints or clock pins that the constraints leave untimed
proc check_constrained {} {
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  set findings [regexp -all -line -inline {^Warning:.*$} $setup_log]
  if {[llength $findings] > 0} {
    flow_error "timing setup is incomplete:\n$setup_log"
  }
  puts "check: every endpoint constrained"
}

# Macros must be fixed, inside the core, on the grid and clear of each other
proc check_macros {block} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      flow_error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      flow_error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        flow_error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "check: $count macros legal"
}

# Every supply pin of every instance must sit on a supply net with block pins
proc check_supplies {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    flow_error "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      flow_error "supply net $name has no block pin"
    }
  }
  puts "check: every supply pin connected"
}

# Record the outline and the macro placement
proc report_floorplan {block path} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set handle [open $path w]
  puts $handle [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $handle [format "macro %s %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
  close $handle
}

# Count cells by kind and Vt, and the utilization over the core less the macros
proc report_cell_usage {block} {
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create logic 0 tap 0 flop 0 scan 0 gate 0 macro 0 filler 0]
  set vt_counts [dict create L 0 R 0 SL 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict incr counts macro
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts filler
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^TAPCELL} $name]} {
      dict incr counts tap
      continue
    }
    dict incr counts logic
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
      dict incr vt_counts $tag
    }
    if {[regexp {^SDF} $name]} {
      dict incr counts scan
    } elseif {[regexp {^DFF} $name]} {
      dict incr counts flop
    } elseif {[regexp {^ICG} $name]} {
      dict incr counts gate
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set total [dict get $counts logic]
  set lines {}
  lappend lines [format "report: %d standard cells (%d scan flops, %d other flops, %d clock gates), %d taps, %d macros" \
    $total [dict get $counts scan] [dict get $counts flop] [dict get $counts gate] [dict get $counts tap] [dict get $counts macro]]
  lappend lines [format "report: Vt share LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * [dict get $vt_counts L] / $total}] [expr {100.0 * [dict get $vt_counts R] / $total}] \
    [expr {100.0 * [dict get $vt_counts SL] / $total}]]
  lappend lines [format "report: cell area %.1f um2 with taps, core %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cell_area $core_area $macro_area $utilization]
  return [join $lines \n]
}

proc write_report {path text} {
  set handle [open $path w]
  puts $handle $text
  close $handle
}

# Write one PNG chunk
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

# Map a density to a colour from blue through green to red, grey where no rows lie
proc density_colour {density} {
  if {$density < 0} {
    return {96 96 96}
  }
  set value [expr {min(1.0, $density)}]
  if {$value < 0.5} {
    set t [expr {$value / 0.5}]
    return [list 0 [expr {int(255 * $t)}] [expr {int(255 * (1 - $t))}]]
  }
  set t [expr {($value - 0.5) / 0.5}]
  return [list [expr {int(255 * $t)}] [expr {int(255 * (1 - $t))}] 0]
}

# Write the placement density map, cell area over row area in square bins
proc write_density_map {block path bin_um} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bin [expr {round($bin_um * $dbu)}]
  set columns [expr {int(ceil([$core dx] / double($bin)))}]
  set rows [expr {int(ceil([$core dy] / double($bin)))}]
  set x0 [$core xMin]
  set y0 [$core yMin]
  array set cells {}
  array set free {}

  # Add each box's overlap with the bins it touches
  proc add_box {name box_x0 box_y0 box_x1 box_y1} {
    upvar 1 $name grid x0 x0 y0 y0 bin bin columns columns rows rows
    for {set column [expr {max(0, ($box_x0 - $x0) / $bin)}]} {$column <= min($columns - 1, ($box_x1 - $x0 - 1) / $bin)} {incr column} {
      for {set row [expr {max(0, ($box_y0 - $y0) / $bin)}]} {$row <= min($rows - 1, ($box_y1 - $y0 - 1) / $bin)} {incr row} {
        set dx [expr {min($box_x1, $x0 + ($column + 1) * $bin) - max($box_x0, $x0 + $column * $bin)}]
        set dy [expr {min($box_y1, $y0 + ($row + 1) * $bin) - max($box_y0, $y0 + $row * $bin)}]
        if {$dx > 0 && $dy > 0} {
          set key $column,$row
          set grid($key) [expr {([info exists grid($key)] ? $grid($key) : 0.0) + double($dx) * $dy}]
        }
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    add_box free [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    add_box cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # Collect densities and their spread
  set total_cells 0.0
  set total_free 0.0
  set densities {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set key $column,$row
      set area [expr {[info exists free($key)] ? $free($key) : 0.0}]
      set used [expr {[info exists cells($key)] ? $cells($key) : 0.0}]
      if {$area < 0.25 * $bin * $bin} {
        set density($key) -1
        continue
      }
      set density($key) [expr {$used / $area}]
      set total_cells [expr {$total_cells + $used}]
      set total_free [expr {$total_free + $area}]
      lappend densities $density($key)
    }
  }
  set average [expr {$total_cells / $total_free}]
  set sorted [lsort -real $densities]
  set peak [lindex $sorted end]
  set high [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
  set crowded 0
  foreach value $densities {
    if {$value > 1.2 * $average} {
      incr crowded
    }
  }

  # Draw the bins, north up, four pixels a micron
  set scale [expr {max(1, int(round(4 * $bin_um)))}]
  set width [expr {$columns * $scale}]
  set height [expr {$rows * $scale}]
  set image {}
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [binary format c 0]
    for {set column 0} {$column < $columns} {incr column} {
      set colour [binary format c3 [density_colour $density($column,$row)]]
      append line [string repeat $colour $scale]
    }
    append image [string repeat $line $scale]
  }
  set handle [open $path wb]
  puts -nonewline $handle [binary format c8 {-119 80 78 71 13 10 26 10}]
  puts -nonewline $handle [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $handle [png_chunk IDAT [zlib compress $image]]
  puts -nonewline $handle [png_chunk IEND {}]
  close $handle
  return [format "report: density map %s, %.0f um bins, average %.1f%%, 95th percentile %.1f%%, peak %.1f%%, %d of %d bins above 1.2 times the average" \
    $path $bin_um [expr {100 * $average}] [expr {100 * $high}] [expr {100 * $peak}] $crowded [llength $densities]]
}

# Write the layout picture and the placement density map
proc save_pictures {block dir stage} {
  save_image -resolution 0.1 -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} $dir/${stage}_layout.png
  puts "report: layout picture $dir/${stage}_layout.png"
  set summary [write_density_map $block $dir/${stage}_density.png 5.0]
  puts $summary
  return $summary
}

# Hold register groups in areas of the core while the global placer runs
# Each anchor is {pattern x0 y0 x1 y1} in um: the registers whose names match are set in a grid of legal rows and sites
# spread over the area, fixed for the global placer, so that the logic between them follows. They are freed after it.
proc anchor_register_groups {block anchors} {
  set dbu [$block getDbUnitsPerMicron]
  set site_width 0.054
  set row_height 0.27
  set anchored {}
  foreach anchor $anchors {
    lassign $anchor pattern x0 y0 x1 y1
    set group {}
    set width 0.0
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend group $inst
        set width [expr {max($width, [[$inst getMaster] getWidth] / double($dbu))}]
      }
    }
    if {[llength $group] == 0} {
      flow_error "no register matches the anchor pattern $pattern"
    }
    set group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $group]
    set step_x [expr {ceil(2.0 * $width / $site_width) * $site_width}]
    set columns [expr {max(1, int(($x1 - $x0) / $step_x))}]
    set rows [expr {int(ceil([llength $group] / double($columns)))}]
    set step_y [expr {max(1, int(($y1 - $y0) / $row_height / $rows)) * $row_height}]
    set index 0
    foreach inst $group {
      set x [expr {ceil($x0 / $site_width) * $site_width + ($index % $columns) * $step_x}]
      set y [expr {ceil($y0 / $row_height) * $row_height + ($index / $columns) * $step_y}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      lappend anchored $inst
      incr index
    }
    puts [format "report: %d registers matching %s held in %.1f %.1f %.1f %.1f um for global placement" \
      [llength $group] $pattern $x0 $y0 $x1 $y1]
  }
  return $anchored
}

# Legalize placement, letting a cell move as far as the level allows
# At the top, repair buffers can fall beside a slice with the nearest legal site 50 um away, in the centre channel.
proc legalize {} {
  global legalize_displacement
  detailed_placement -max_displacement $legalize_displacement
}
