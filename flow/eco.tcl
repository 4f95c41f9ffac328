# Timing ECO on the routed database

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/electrical.tcl

read_db $build_dir/route.odb
set block [ord::get_db_block]

# Read both corners with the routed wires extracted
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef

# Estimate from placement, then annotate every net with the extracted wires
estimate_parasitics -placement
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/eco_before.spef
}
read_port_budgets
report_corners "routed"

# Record a net's pins
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# Repair, holding back each net whose route the resizer can't rebuild
# On the routed database the resizer stops on a few nets with RSZ-0074; such a net is set dont_touch and the repair runs again.
proc repair_around_routes {args} {
  for {set attempt 0} {$attempt < 20} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {repair_timing {*}$args} message]
    set output [utl::redirectStringEnd]
    puts $output
    if {!$failed} {
      return
    }
    if {![regexp {and net '([^']+)'} $output -> net_name] && ![regexp {and net '([^']+)'} $message -> net_name]} {
      flow_error "repair_timing failed: $message"
    }
    puts "report: net $net_name held back from repair (RSZ-0074)"
    set_dont_touch [get_nets $net_name]
  }
  flow_error "repair_timing stopped on RSZ-0074 twenty times"
}

# Port register alignment
# Registers within 20 ps of the mean stay, inside the 30 ps that sign-off allows on this kit, unless the level asks
# for less: the top's budgets count from a register about 40 ps after the mean (runs/top_grt.rst).
set port_clocks {core_clk}
set port_skew_tolerance [expr {[info exists port_register_tolerance] ? $port_register_tolerance : 20.0}]
set port_clock_buffer BUFx4_ASAP7_75t_$primary_tag

# One round: repair on the extracted wires, legalize what changed, take every signal wire off, route again, extract
# Every signal wire is routed again, so the repair may buffer and clone as at global route. A detailed route over the
# old wires rerouted every net beside them and left over a million markers (runs/signoff_first.rst), so every signal
# net is routed again inside the guides, as the routed stage did. The reroute gives back 17 to 58 ps of setup on the
# slice (runs/slice_eco.rst), so the repair aims at the level's ECO margin, and later rounds repair what is still missed.
# Taking the wires off the changed nets only, and routing them beside the others, showed 300,690 router violations 30% into
# the first iteration on the slice, where that trial was stopped. The cause was this script, not the router: the
# extraction in the same session rewrites every database wire and drops the router's patches, so the router read the
# kept wires as broken (runs/eco_wires.rst). flow/eco_keep.tcl extracts in sessions of its own and keeps those wires.
# Vt swaps after the reroute left 33 nets open, since the flavours' pin shapes differ, so nothing changes after it.
# The global route is made anew after the repair, since every net is routed again anyway. An incremental global route
# around the repair starts from the guides saved by the global route stage, and the repair's first move stopped in it
# with GRT-0703, no segment at a pin position (first round on the top of 8a3b462, also with -skip_buffer_removal, and a
# second round on the top of c1fd432).
proc eco_round {round} {
  global block build_dir hold_cells hold_margin hold_setup_margin eco_setup_margin timing_corners platform_dir
  global min_routing_layer max_routing_layer port_clocks slow_corner port_skew_tolerance port_clock_buffer
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set net_pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set net_pins [$net getName] [net_signature $net]
    }
  }

  # Bring the port registers to the clock's mean arrival, then repair slew, setup, then hold at both corners
  # The hold cells are freed here only, because the kit's dont-use list bars them with every other xp67 cell.
  # The slew margin keeps pins off the limit, which one port register's input missed by 0.3 ps after a reroute.
  foreach clock $port_clocks {
    align_port_registers $clock $slow_corner $port_skew_tolerance $port_clock_buffer 3
  }
  unset_dont_use $hold_cells
  repair_design_level
  repair_around_routes -setup -setup_margin $eco_setup_margin -repair_tns 100
  repair_around_routes -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -repair_tns 100
  report_corners "eco round $round repaired on the routed wires"

  # Legalize the new and resized cells only, holding the rest where they are routed
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $before [$inst getName]] master location
      if {$master eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  legalize
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Count the nets whose pins, or whose cells' masters or places, changed
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} &&
        (![dict exists $net_pins $name] || [dict get $net_pins $name] ne [net_signature $net])} {
      dict set changed $name 1
    }
  }
  puts "report: ECO round $round changed the pins or cells of [dict size $changed] nets"

  # Take the wires off every signal net, keeping the global routes as guides, and route again
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "report: wires taken off $destroyed signal nets"
  global_route -congestion_report_file $build_dir/eco_congestion.rpt -allow_congestion
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  puts "report: [detailed_route_num_drvs] router violations left after ECO round $round"

  # Write the routed database before extraction, which drops the router's patches: written after it, the slice lost
  # its min-area and via-enclosure patches (hundreds of Min_Area and 9,547 V1.M2.EN.2 faults at sign-off).
  global_connect
  check_supplies $block
  write_db $build_dir/eco_round$round.odb

  # Extract the new wires and report slack as the final stage will see it
  # The placement estimate is made again before the SPEF is read, as at the start: after the round's global route, a
  # second round's repair stopped with EST-0104, inconsistent parasitics state, on the top of 12f8b51.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_after.spef
  estimate_parasitics -placement
  foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/eco_after.spef
  }
  read_port_budgets
  report_corners "eco round $round routed"
}

# Run rounds until setup, hold and the electrical limits are met on the new wires, as many as the level allows, and keep the best round
# Each round routes every signal net again, so a later round can end worse than an earlier one: on the top of 12f8b51
# the second round repaired the first round's -47.3 ps and its reroute ended at -81.3 ps (runs/release_1_0.rst).
# A round's score is its worst setup or hold slack at any corner on its own extracted wires. A round that leaves a pin
# over its slew, capacitance or fanout limit at any corner is rejected, since its repair ran before the reroute: the top
# of 113dfe3 ended its second round with one pin over the slow corner's slew limit (runs/top_closure4.rst).
set best_round 0
set best_score {}
set rounds_run 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  eco_round $round
  set rounds_run $round
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set electrical [electrical_violations "eco round $round routed"]
  set score [expr {min($setup, $hold)}]
  puts [format "report: eco round %d scores %.1f ps (setup %.1f ps, hold %.1f ps), %d electrical violations" $round \
    $score $setup $hold $electrical]
  if {$electrical == 0 && ($best_score eq {} || $score > $best_score)} {
    set best_round $round
    set best_score $score
  }
  if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
    break
  }
}
if {$best_round == 0} {
  flow_error "each of the $rounds_run ECO rounds left electrical violations; their databases are eco_round*.odb"
}
file copy -force $build_dir/eco_round$best_round.odb $build_dir/eco.odb
for {set other 1} {$other <= $eco_rounds} {incr other} {
  file delete $build_dir/eco_round$other.odb
}
puts [format "report: eco.odb holds round %d of %d, the best at %.1f ps" $best_round $rounds_run $best_score]
