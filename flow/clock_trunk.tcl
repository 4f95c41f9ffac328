# Top clock trunk

# Choose the cells, the stop spacing and the balance limits
set clock_net [[$block findBTerm core_clk] getNet]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer [[ord::get_db] findMaster $clock_root_buffer]
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_tag]
# Stops are up to 100 um apart, because a stage costs more than its wire. With stops 60 um apart the trunk needed nine
# buffers and reached the slice gates at x = 238 um 54 ps later at SS.
set trunk_step 100.0
set balance_tolerance 10.0
set balance_rounds 12
# The routed slice's Liberty view puts 189 to 255 ps between its clock pin and its registers at SS, and release 1.0.1
# clocked the slice pins about 240 ps before the top's registers.
set slice_insertion 240.0

# Find the cluster and the centre channel from the slices' outlines
set cluster_x0 1e12
set cluster_x1 -1e12
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macro_names} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box yMin] [$box yMax]]
    set cluster_x0 [expr {min($cluster_x0, [$box xMin])}]
    set cluster_x1 [expr {max($cluster_x1, [$box xMax])}]
  }
}
if {[llength $slice_boxes] != 4} {
  flow_error "found [llength $slice_boxes] hardened blocks, expected 4"
}
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_y0 [$core yMin]
set channel_y1 [$core yMax]
foreach box $slice_boxes {
  lassign $box y0 y1
  if {$y1 <= $middle_y} {
    set channel_y0 [expr {max($channel_y0, $y1)}]
  } elseif {$y0 >= $middle_y} {
    set channel_y1 [expr {min($channel_y1, $y0)}]
  } else {
    flow_error "a slice spans the middle of the core, so there is no centre channel"
  }
}
set trunk_y [expr {($channel_y0 + $channel_y1) / 2.0 / $dbu}]
set west_x [expr {([$core xMin] + $cluster_x0) / 2.0 / $dbu}]
set east_x [expr {$cluster_x1 / double($dbu) + 4.0}]
puts [format "report: centre channel y %.2f to %.2f um, trunk at y %.2f um from x %.1f to %.1f um" \
  [expr {$channel_y0 / double($dbu)}] [expr {$channel_y1 / double($dbu)}] $trunk_y $west_x $east_x]

# Sort the clock's loads into slice gates, other clock gates and the registers of each strip
set slice_gates {}
set channel_pins {}
set gated_nets {}
set west_pins {}
set east_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    flow_error "[$inst getName] is a block on $clock_net's own net"
  }
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set output [$inst findITerm GCLK]
    set drives_block 0
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set drives_block 1
      }
    }
    if {$drives_block} {
      lappend slice_gates $iterm
    } else {
      lappend gated_nets [list $iterm [$output getNet]]
    }
    continue
  }
  set x [lindex [$inst getLocation] 0]
  if {$x > $cluster_x0 && $x < $cluster_x1} {
    lappend channel_pins $iterm
  } elseif {$x < ($cluster_x0 + $cluster_x1) / 2} {
    lappend west_pins $iterm
  } else {
    lappend east_pins $iterm
  }
}
puts "report: [llength $west_pins] registers west, [llength $east_pins] east, [llength $channel_pins] in the channel,\
  [llength $gated_nets] gated branches, [llength $slice_gates] slice gates"
if {[llength $west_pins] == 0 || [llength $east_pins] == 0 || [llength $slice_gates] == 0} {
  flow_error "the clock's loads do not fall into both strips and the slice gates"
}

# Place a clock buffer between two nets
proc clock_buffer {block master name input_net x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# Lay the trunk stops at each slice gate pair and at most one step apart
set stops [list [expr {[$core xMin] / double($dbu) + 1.0}]]
foreach iterm $slice_gates {
  lassign [$iterm getAvgXY] found x y
  lappend stops [expr {$x / double($dbu)}]
}
lappend stops $east_x
set trunk_stops {}
foreach x [lsort -real $stops] {
  if {[llength $trunk_stops] > 0} {
    set last [lindex $trunk_stops end]
    if {$x - $last < 5.0} {
      continue
    }
    set pieces [expr {int(ceil(($x - $last) / $trunk_step))}]
    for {set i 1} {$i < $pieces} {incr i} {
      lappend trunk_stops [expr {$last + ($x - $last) * $i / $pieces}]
    }
  }
  lappend trunk_stops $x
}

# Build the trunk from the clock pin east along the channel
set net $clock_net
set trunk_nets {}
set loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $loads {
  $iterm disconnect
}
set index 0
foreach x $trunk_stops {
  set net [clock_buffer $block $trunk_buffer trunk_$index $net $x $trunk_y]
  lappend trunk_nets [list $x $net]
  incr index
}
set split_net $net
puts [format "report: trunk of %d buffers, split at x %.1f um" [llength $trunk_stops] [lindex $trunk_stops end]]

# Hang each slice gate, and each register in the channel, on the trunk stop beside it
# The channel's registers are the slice gates' enables. On a strip's local tree, the one beside the gate of slice 3
# ended a 93 ps slew at TT against the limit of 60 (sign-off of the top of f4cd0ab).
foreach iterm [concat $slice_gates $channel_pins] {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach stop $trunk_nets {
    lassign $stop stop_x stop_net
    set distance [expr {abs($stop_x - $x / double($dbu))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $stop_net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "report: %s on %s" [[$iterm getInst] getName] [$best getName]]
}

# Tap the east strip's free registers and each gated branch at the split
set east_tap [clock_buffer $block $trunk_buffer tap_east $split_net $east_x [expr {$trunk_y - 2.0}]]
foreach iterm $east_pins {
  $iterm connect $east_tap
}
set branches [list east [[$east_tap getFirstOutput] getInst] $east_tap]
set tree_nets [list [$east_tap getName]]
set index 0
foreach entry $gated_nets {
  lassign $entry iterm gated_net
  set tap [clock_buffer $block $trunk_buffer tap_gate_$index $split_net $east_x [expr {$trunk_y + 2.0}]]
  $iterm connect $tap
  lappend branches gate_$index [[$tap getFirstOutput] getInst] $gated_net
  lappend tree_nets [$gated_net getName]
  incr index
}

# Return along the channel to the west strip
# The west strip's branch leaves the trunk at the split, so that the intake shares the whole trunk with the east strip.
# A branch from the clock pin would share nothing with it.
set return_stops {}
set pieces [expr {int(ceil(($east_x - $west_x) / $trunk_step))}]
for {set i 1} {$i <= $pieces} {incr i} {
  lappend return_stops [expr {$east_x - ($east_x - $west_x) * $i / $pieces}]
}
set net $split_net
set index 0
foreach x $return_stops {
  set net [clock_buffer $block $trunk_buffer return_$index $net $x [expr {$trunk_y + 3.0}]]
  incr index
}
foreach iterm $west_pins {
  $iterm connect $net
}
lappend branches west [[$net getFirstOutput] getInst] $net
lappend tree_nets [$net getName]
puts [format "report: return of %d buffers to x %.1f um" [llength $return_stops] [lindex $return_stops end]]

# Build the local trees below the taps, and the register clock's own tree
set reg_clock_net [[$block findBTerm reg_clk] getNet]
lappend tree_nets [$reg_clock_net getName]
builder_clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load -repair_clock_nets

# Collect each branch's register clock pins below its tap
proc branch_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Mean late arrival in ps of a list of clock pins at the slow corner
proc mean_arrival {iterms} {
  global slow_corner clock_pins
  set sum 0.0
  foreach iterm $iterms {
    if {![dict exists $clock_pins $iterm]} {
      flow_error "[[$iterm getInst] getName] is no register to the timer"
    }
    set pin [dict get $clock_pins $iterm]
    set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    set key [list core_clk $slow_corner rise]
    if {![dict exists $arrivals $key]} {
      flow_error "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + [sta::time_sta_ui [dict get $arrivals $key]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Put a delay buffer in front of some loads of one net
set delay_index 0
proc delay_loads {block master iterms} {
  global delay_index
  set dbu [$block getDbUnitsPerMicron]
  set net [[lindex $iterms 0] getNet]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  foreach iterm $iterms {
    $iterm disconnect
  }
  set output [clock_buffer $block $master delay_$delay_index $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach iterm $iterms {
    $iterm connect $output
  }
  incr delay_index
}

# Balance the branches to each other and the slices to the top
# Delay goes in front of a branch's tap while its mean is early, and into the shared trunk at the split while the slices
# are late against the top, so that the slice and top registers are both clocked after the same common path. A branch
# is delayed only while one more stage leaves it within the tolerance of the latest, so that the delays do not ratchet.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}
set branch_taps [dict create]
set branch_sinks [dict create]
foreach {name tap net} $branches {
  dict set branch_taps $name [$tap findITerm A]
  dict set branch_sinks $name [branch_pins $net]
}
set slice_pins [dict create]
foreach iterm $slice_gates {
  set gate [$iterm getInst]
  dict set slice_pins $iterm [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[[[$load getInst] getMaster] isBlock] ? $load : [continue]}
  }]
}
# Start from a stage of about 25 ps, the delay buffer's on a short wire
set stage 25.0
set previous [dict create]
set delayed {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  legalize
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {name pins} $branch_sinks {
    dict set means $name [mean_arrival $pins]
  }
  dict for {iterm pins} $slice_pins {
    dict set means $iterm [mean_arrival $pins]
  }

  # Learn the stage delay from the branches delayed in the last round
  set steps [lmap key $delayed {expr {[dict get $means $key] - [dict get $previous $key]}}]
  if {[llength $steps] > 0} {
    set stage [expr {max(5.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
  }
  set previous $means
  set top [tcl::mathfunc::max {*}[lmap name [dict keys $branch_sinks] {dict get $means $name}]]
  set slice_target [expr {$top - $slice_insertion}]
  set slice_latest [tcl::mathfunc::max {*}[lmap iterm [dict keys $slice_pins] {dict get $means $iterm}]]
  puts [format "report: balance round %d, %s, slice pins %s ps, stage %.1f ps" $round \
    [join [lmap name [dict keys $branch_sinks] {format "%s %.1f" $name [dict get $means $name]}] ", "] \
    [join [lmap iterm [dict keys $slice_pins] {format %.1f [dict get $means $iterm]}] " "] $stage]

  # Delay the top after the slice taps while a slice is late
  set delayed {}
  if {$slice_latest > $slice_target + $balance_tolerance} {
    delay_loads $block $trunk_buffer [lmap iterm [$split_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    puts "report: trunk delayed at the split"
    continue
  }

  # Delay each early branch and slice
  dict for {name iterm} $branch_taps {
    if {[dict get $means $name] + $stage <= $top + $balance_tolerance} {
      delay_loads $block $delay_buffer [list $iterm]
      lappend delayed $name
    }
  }
  foreach iterm [dict keys $slice_pins] {
    if {[dict get $means $iterm] + $stage <= $slice_target + $balance_tolerance} {
      delay_loads $block $delay_buffer [list $iterm]
      lappend delayed $iterm
    }
  }
  if {[llength $delayed] == 0} {
    break
  }
  puts "report: [llength $delayed] branches delayed"
}
if {[llength $delayed] > 0} {
  flow_error "clock branches still apart after $balance_rounds rounds"
}
puts "report: $delay_index delay buffers balance the tree"
