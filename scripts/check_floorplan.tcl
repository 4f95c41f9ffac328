# Floorplan and scan target check

source flow/common.tcl
source flow/$level.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
set limits_file signoff/$level.limits.toml

set passed 0
set failed 0
proc verdict {name problems} {
  global passed failed
  if {[llength $problems] == 0} {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    incr failed
  }
}

if {![file exists $database]} {
  puts "FAIL database $database missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Gather macros and cell area
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check utilization over the core less the macro footprints
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set problems {}
if {$utilization < $utilization_min_pct || $utilization > $utilization_max_pct} {
  lappend problems [format "utilization %.1f%% outside %.1f%% to %.1f%%" $utilization $utilization_min_pct $utilization_max_pct]
}
puts [format "utilization %.1f%% (cells with taps %.1f um2 over %.1f um2)" $utilization $cell_area $free_area]
verdict utilization $problems

# Check that no standard cell enters a macro's halo
set problems {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      lappend problems "[$inst getName] inside the halo of [$macro getName]"
    }
  }
}
verdict macro_halos $problems

# Check macro orientations against the floorplan
set problems {}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  set expected {}
  foreach {pattern orientation} $expected_orientations {
    if {[regexp $pattern $name]} {
      set expected $orientation
    }
  }
  if {$expected eq {}} {
    lappend problems "$name matches no planned macro"
  } elseif {$orient ne $expected} {
    lappend problems "$name is $orient, planned $expected"
  }
}
verdict macro_orientations $problems

# Check the channels between hardened blocks
set problems {}
set blocks {}
foreach macro $macros {
  if {[[$macro getMaster] getName] in $hardened_blocks} {
    lappend blocks $macro
  }
}
foreach first $blocks {
  foreach second $blocks {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {($gap_x < 0 || $gap_y < 0) && [um $gap] > $max_block_channel} {
      lappend problems [format "%s to %s channel %.3f um, more than %.1f" [$first getName] [$second getName] [um $gap] $max_block_channel]
    }
  }
}
verdict block_channels $problems

# Check pin sides, layers and tracks, in both orientations where the level may be mirrored
set problems {}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend problems "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side {}
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  set expected {}
  foreach {pattern pin_side pin_layer} $pin_rules {
    if {$expected eq {} && [string match $pattern $name]} {
      set expected [list $pin_side $pin_layer]
    }
  }
  if {$expected eq {}} {
    lappend problems "$name has no pin rule"
    continue
  }
  if {$side ne [lindex $expected 0] || $layer ne [lindex $expected 1]} {
    lappend problems "$name on $side $layer, planned [join $expected { }]"
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid != 0} {
      lappend problems "$name off the manufacturing grid"
    }
  }
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set track_pitch [expr {round(0.048 * $dbu)}]
  set track_offset [expr {round(0.012 * $dbu)}]
  if {$layer eq "M4"} {
    set positions [list $centre_y]
    set mirrored [expr {[$die dy] - $centre_y}]
  } else {
    set positions [list $centre_x]
    set mirrored [expr {[$die dx] - $centre_x}]
  }
  if {$layer in $mirrored_pin_layers} {
    lappend positions $mirrored
  }
  foreach position $positions {
    if {($position - $track_offset) % $track_pitch != 0} {
      lappend problems [format "%s at %.3f um off the %s tracks" $name [um $position] $layer]
    }
  }
}
verdict pins $problems

# Check routing and supply layers against the limits
set problems {}
if {![file exists $limits_file]} {
  lappend problems "limits file $limits_file missing"
} else {
  set handle [open $limits_file r]
  set limits [read $handle]
  close $handle
  if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> limit_top]} {
    lappend problems "no top_layer in $limits_file"
  } elseif {$max_routing_layer ne $limit_top} {
    lappend problems "flow routes up to $max_routing_layer, limit $limit_top"
  }
  if {![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply]} {
    lappend problems "no top_supply_layer in $limits_file"
  } elseif {$supply_pin_layer ne $limit_supply} {
    lappend problems "supply pins on $supply_pin_layer, limit $limit_supply"
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend problems "no $net_name net"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne [list $supply_pin_layer]} {
    lappend problems "$net_name pins on [lsort -unique $layers], planned $supply_pin_layer"
  }
}
verdict layers $problems

# Collect scan inputs and ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  set visited {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $visited $current]} {
      continue
    }
    dict set visited $current 1
    foreach bterm [$current getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $loads
}

# Trace every stitched chain from its input to its output
set problems {}
set longest 0
foreach {clock chains} $scan_chains_by_clock {
  foreach chain $chains {
    lassign $chain in_port out_port
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    set seen {}
    set reached 0
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      if {[lsearch -exact $loads [list port $out_port]] >= 0 && [llength $flops] == 0} {
        set reached 1
        break
      }
      if {[llength $flops] != 1} {
        lappend problems "$in_port reaches [llength $flops] scan inputs after $length flops"
        break
      }
      set next [lindex $flops 0 1]
      if {[dict exists $seen [$next getName]]} {
        lappend problems "$in_port loops at [$next getName]"
        break
      }
      dict set seen [$next getName] 1
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$reached} {
      lappend problems "$in_port does not reach $out_port after $length flops"
    }
    if {$length > $max_chain_length} {
      lappend problems "$in_port has $length flops, more than $max_chain_length"
    }
    set longest [expr {max($longest, $length)}]
  }
}
puts "longest chain $longest flops"
verdict scan_chains $problems

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
