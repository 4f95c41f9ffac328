# Clock tree trial on the placed top

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl
source flow/timing.tcl

# Pick the tree, the input and the report folder
set tree $::env(TRIAL_TREE)
if {$tree ni {stock trunk}} {
  flow_error "TRIAL_TREE must be stock or trunk, not $tree"
}
set trial_dir build/clock_trunk
set input [expr {[info exists ::env(TRIAL_INPUT)] ? $::env(TRIAL_INPUT) : "$trial_dir/place.odb"}]
set build_dir $trial_dir/$tree
file mkdir $build_dir
puts "trial: $tree tree on $input, reports in $build_dir"
set start [clock seconds]

# Read the run-time copies of the SRAM views
set macro_dir $trial_dir/platform
set macro_libs [lmap macro $macro_names {string cat $macro_dir/lib/$macro.lib}]
foreach file [concat $macro_libs [list $input] [lmap corner $timing_corners {string map [list CORNER $corner] $extra_libs}]] {
  if {![file exists $file]} {
    flow_error "$file missing"
  }
}

read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the slow and fast corners
read_corners
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Take the SRAM clock pins off their gated nets
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {[llength $macro_clocks] == 0} {
  flow_error "no SRAM clock pin found"
}
puts "trial: [llength $macro_clocks] SRAM clock pins set aside"

# Build the tree
set tree_start [clock milliseconds]
if {$tree eq "stock"} {
  builder_clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load -repair_clock_nets
} else {
  source flow/clock_trunk.tcl
}
set tree_seconds [expr {([clock milliseconds] - $tree_start) / 1000.0}]
puts [format "trial: tree built in %.0f s" $tree_seconds]

# Collect the leaf nets below one gated net, each with the net above it and its driver's centre
proc clock_leaves {block net_name} {
  set leaves {}
  set root [$block findNet $net_name]
  set pending [list [list $root $root]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parent
    set pending [lrange $pending 1 end]
    set buffered 0
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isCore]} {
        continue
      }
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        incr registers
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $net]
          set buffered 1
        }
      }
    }
    set driver [$net getFirstOutput]
    if {!$buffered && $registers > 0 && $driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $parent $x $y]
    }
  }
  return $leaves
}

# Hang each SRAM beside the nearest leaf of its own gated tree, as the flow does
set leaves [dict create]
foreach entry $macro_clocks {
  set net_name [lindex $entry 1]
  if {[$block findNet $net_name] eq "NULL"} {
    flow_error "gated clock net $net_name is gone after the tree"
  }
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [clock_leaves $block $net_name]
  }
}
set sram_index 0
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $net_name] {
    lassign $leaf net parent x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_error "no clock leaf found below $net_name"
  }
  $iterm connect $best

  # Estimate the changed net again, because a tree balanced on placement wires leaves the estimator tracking edits,
  # and insert_buffer stops on the pending net (EST-0104).
  estimate_parasitics -placement
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_sram_$sram_index -net_name clknet_sram_$sram_index
  puts [format "trial: %s on %s, nearest leaf driver %.1f um away" $pin_name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr sram_index
}

# Legalize the tree buffers
legalize
estimate_parasitics -placement

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_port_budgets

# Bring the port registers to the mean, as the flow does
if {[info exists late_port_registers]} {
  set tolerance [expr {[info exists port_register_tolerance] ? $port_register_tolerance : 20.0}]
  align_port_registers core_clk $slow_corner $tolerance BUFx4_ASAP7_75t_$primary_tag 3
  estimate_parasitics -placement
  read_port_budgets
}

# Tabulate core_clk arrival by region at the slow corner
# The groups are those of the routed top's spread report, with the late rising arrival on placement wires.
proc spread_table {block label} {
  global slow_corner
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  foreach inst [$block getInsts] {
    if {[string match u_slice* [$inst getName]] && [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend edges [$box xMin] [$box xMax]
    }
  }
  if {[llength $edges] != 8} {
    flow_error "found [expr {[llength $edges] / 2}] slices, expected 4"
  }
  set west [expr {[tcl::mathfunc::min {*}$edges] / double($dbu)}]
  set east [expr {[tcl::mathfunc::max {*}$edges] / double($dbu)}]
  set groups [dict create]
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    set key [list core_clk $slow_corner rise]
    if {![dict exists $arrivals $key]} {
      flow_error "no arrival at [get_full_name $pin] at $slow_corner"
    }
    set arrival [sta::time_sta_ui [dict get $arrivals $key]]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      set group [expr {[string match u_slice* $name] ? "slice clock pins" : "SRAM clock pins"}]
    } else {
      set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
      set group [expr {$x < $west ? "west strip" : ($x > $east ? "east strip" : "centre channel")}]
      if {[string match u_intake* $name]} {
        dict lappend groups "intake" $arrival
      }
    }
    dict lappend groups $group $arrival
  }
  foreach group [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $group]
    set sum [tcl::mathop::+ {*}$arrivals]
    puts [format "spread: %s %-18s %5d sinks, earliest %6.1f, mean %6.1f, latest %6.1f ps" $label $group \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals]]
  }
}

# Report the worst slew at register clock pins, which the slow corner sets
proc clock_pin_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      flow_error "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "trial: worst clock pin slew %.1f ps, %s" $worst $worst_pin]
}

# Report the worst slack between the strips' registers, setup at SS and hold at FF
proc strip_slack {block label} {
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  foreach inst [$block getInsts] {
    if {[string match u_slice* [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  set west {}
  set east {}
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set x [lindex [$inst getLocation] 0]
    if {$x < [tcl::mathfunc::min {*}$edges]} {
      lappend west [get_cells -of_objects $pin]
    } elseif {$x > [tcl::mathfunc::max {*}$edges]} {
      lappend east [get_cells -of_objects $pin]
    }
  }
  foreach {check corner} {max SS min FF} {
    foreach {from to name} [list $west $east "west to east" $east $west "east to west" $west $west "west to west"] {
      set paths [find_timing_paths -from $from -to $to -path_delay $check -scenes $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        flow_error "no $check path $name at $corner"
      }
      puts [format "strips: %s %s %s at %s, worst slack %.1f ps" $label $name \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner [get_property [lindex $paths 0] slack]]
    }
  }
}

# Report the tree and slack before repair
foreach corner $timing_corners {
  puts "trial: clock skew and latency at $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
spread_table $block "after tree"
strip_slack $block "after tree"
clock_pin_slew
report_corners "after tree"

# Count the hold buffers by the names that repair gives them, apart from any that the placed top holds
proc hold_buffers {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Repair setup, then hold at both corners
unset_dont_use $hold_cells
set placed_hold_buffers [hold_buffers $block]
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -repair_tns 100
report_corners "after repair"
puts "trial: [expr {[hold_buffers $block] - $placed_hold_buffers}] hold buffers added, $placed_hold_buffers from placement"

# Legalize the repair buffers and report again
legalize
estimate_parasitics -placement
spread_table $block "after repair"
strip_slack $block "after repair"
clock_pin_slew
report_corners "legalized"
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build_dir/paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $build_dir/hold_$corner.rpt
}
puts [report_cell_usage $block]
write_db $build_dir/cts.odb
puts [format "trial: %s tree done in %d s" $tree [expr {[clock seconds] - $start}]]
