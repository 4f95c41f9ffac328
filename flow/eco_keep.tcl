# Timing ECO of the top: repair on the extracted routed wires, route the changed nets globally, then every signal net in detail

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/electrical.tcl

# Each round and each extraction runs in a session of its own, started from this script with ECO_STEP set
# Extraction rewrites every wire of the database it runs on and drops the router's patches, and the detailed router
# then reads the kept wires as broken, so no session both extracts and routes. The incremental global route starts
# from the guides stored in the database, so each round starts in a fresh session from the database written before it.
set script_path [file normalize [info script]]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "rounds"}]
# Each round routes every signal net again in detail after its incremental global route (see the round below); set to 0,
# it routes only the changed nets beside the kept wires.
set reroute_all 1

# Read both corners and the level's routing settings
proc read_timing_setup {} {
  global dont_use_cells min_routing_layer max_routing_layer layer_adjustments
  read_corners
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Annotate both corners with a SPEF
# The placement estimate is made first, because a SPEF read onto a database that has none stopped a second round's
# repair with EST-0104, inconsistent parasitics state, on the top of 12f8b51.
proc annotate {spef label} {
  global timing_corners
  estimate_parasitics -placement
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
  read_port_budgets
  report_corners $label
}

# Count the signal nets that connect two or more pins and carry no wire
proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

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
# Buffer removal merges two nets' global routes, and on the top the first one stopped with GRT-0703, no segment at a
# pin position, so a repair that stops so runs again without buffer removal.
proc repair_around_routes {args} {
  for {set attempt 0} {$attempt < 20} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {repair_timing {*}$args} message]
    set output [utl::redirectStringEnd]
    puts $output
    if {!$failed} {
      return
    }
    if {[regexp {GRT-0703} "$output $message"] && "-skip_buffer_removal" ni $args} {
      puts "report: repair_timing stopped with GRT-0703, repeated without buffer removal"
      lappend args -skip_buffer_removal
      continue
    }
    if {![regexp {and net '([^']+)'} $output -> net_name] && ![regexp {and net '([^']+)'} $message -> net_name]} {
      flow_error "repair_timing failed: $message"
    }
    puts "report: net $net_name held back from repair (RSZ-0074)"
    set_dont_touch [get_nets $net_name]
  }
  flow_error "repair_timing stopped on RSZ-0074 twenty times"
}

# Route in detail, taking the wires off a kept net whose pin the router finds without an access point
# The router can take up a kept net again at a violation, and on the slice and the top it then stopped with DRT-1231
# on a pin of such a net in its third iteration. Routed from scratch, the net gets its access point. The violation
# passes need this as well: on the routed top of 3dcc81d, a pass stopped with DRT-1231 on a scan input in the merger.
proc route_in_detail {} {
  global block build_dir ruled changed
  for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set output [utl::redirectStringEnd]
    puts $output
    if {!$failed} {
      return $attempt
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+)/(\w+) does not have access point} "$output\n$message" -> inst_name pin_name]} {
      flow_error "detailed_route failed: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      flow_error "detailed_route stopped on $inst_name/$pin_name, which is not found: $message"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set index [lsearch -exact $ruled $net]
    if {$index >= 0} {
      $net setNonDefaultRule [lindex $ruled [expr {$index + 1}]]
      set ruled [lreplace $ruled $index [expr {$index + 1}]]
    }
    dict set changed [$net getName] 1
    puts "report: DRT-1231 on $inst_name/$pin_name, wires taken off [$net getName] and the detailed route run again"
  }
}

# Extract a written database and score it on its own wires
if {$step eq "extract"} {
  read_db $::env(ECO_INPUT)
  set block [ord::get_db_block]
  read_timing_setup
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  annotate $::env(ECO_SPEF) $::env(ECO_LABEL)
  set electrical [electrical_violations $::env(ECO_LABEL)]
  set result [open $::env(ECO_RESULT) w]
  puts $result [list [sta::worst_slack -max] [sta::worst_slack -min] $electrical [llength [unwired_nets $block]]]
  close $result
  exit 0
}

# One round: repair on the extracted wires, legalize what changed, route the changed nets beside the kept wires
if {$step eq "round"} {
  set round $::env(ECO_ROUND)
  read_db $::env(ECO_INPUT)
  set block [ord::get_db_block]
  read_timing_setup
  annotate $::env(ECO_SPEF) "eco round $round starts on"

  # Give the nets that the repair changes 1.4 times the kit's wire resistance in their placement estimate
  # On the top of f784095, the 2,052 sink pins of the 583 nets that the ECO changed read 1.44 times the estimate's wire
  # delay once routed, at the same wire capacitance (1.04 times), and the worst path gave back 27.6 ps of arrival in the
  # reroute, 14.4 ps of it on one 18-sink net (runs/top_margin.rst). The kept nets are timed on their extracted wires.
  set handle [open $platform_dir/setRC.tcl]
  set found [regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $handle] -> kit_resistance kit_capacitance]
  close $handle
  if {!$found} {
    flow_error "no signal wire resistance in $platform_dir/setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$kit_resistance * 1.4}] -capacitance $kit_capacitance
  puts "report: nets changed by the repair are estimated at 1.4 times the kit's signal wire resistance"

  # Record each cell's master and place, and each net's pins
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set net_pins [dict create]
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set net_pins [$net getName] [net_signature $net]
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr wired
      }
    }
  }

  # Follow the repair in the incremental global route, from the guides stored in the database
  # Started after the repair, the router takes up only the nets it has seen change, and the slice's route stopped with
  # DRT-1231 on a pin of an untouched net, as after a global route made anew (runs/eco_wires.rst).
  global_route -start_incremental

  # Bring the port registers to the clock's mean arrival, then repair slew, setup, then hold at both corners
  # Registers within 20 ps of the mean stay, inside the 30 ps that sign-off allows on this kit, unless the level asks
  # for less: the top's budgets count from a register about 40 ps after the mean (runs/top_grt.rst).
  # The hold cells are freed here only, because the kit's dont-use list bars them with every other xp67 cell.
  set port_skew_tolerance [expr {[info exists port_register_tolerance] ? $port_register_tolerance : 20.0}]
  align_port_registers core_clk $slow_corner $port_skew_tolerance BUFx4_ASAP7_75t_$primary_tag 3

  # Give each register far from its leaf buffer a clock buffer at its pin
  # The builder hung slice 2's gate enable register, in the centre channel, on a leaf buffer in the west strip 77 um
  # away. Kept on the routed leaf wire, its clock pin read 61.6 ps of slew at TT against sign-off's 60 ps (clean build 1
  # of 34287b0, runs/release_1_1.rst). Leaf nets may run on M2, so a long one is slow.
  set dbu [$block getDbUnitsPerMicron]
  set far_sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(BUF|INV|ICG|HB)} [$master getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > 40.0} {
        lappend far_sinks [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
      }
    }
  }
  set far_index 0
  foreach sink $far_sinks {
    lassign $sink pin_name x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_tag -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_far_$far_index -net_name clknet_far_$far_index
    puts "report: $pin_name more than 40 um from its leaf buffer, clocked through clkbuf_far_$far_index"
    incr far_index
  }
  puts "report: $far_index registers given a clock buffer at their pin"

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
  global_connect

  # Collect the nets whose pins, or whose cells' masters or places, changed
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
  set list_file [open $build_dir/eco_round${round}_nets.txt w]
  puts $list_file [join [lsort [dict keys $changed]] \n]
  close $list_file

  # Take the wires off the changed nets only
  set destroyed 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "report: wires taken off $destroyed changed nets, kept on [expr {$wired - $destroyed}]"

  # Route the changed nets globally
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt -allow_congestion
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

  # Take the wires off every other signal net as well, and route all of them again in detail from their guides
  # Routed beside the kept wires, the top's changed nets left router violations that the passes below did not clear:
  # 68 on both clean builds of 3dcc81d and 308 in run N (runs/top_margin.rst), and 53 in release 1.2.1's release
  # build, where the first pass held all 53 and the route took 4,341 s in two attempts after DRT-1231 on a kept net
  # (runs/release_1_2_1.rst). The route stage, which routes every net from its guides, ended clean on every build.
  # The kept wires' lower giveback (runs/eco_wires.rst) is traded for that; the rounds below score the new wires.
  set rerouted 0
  if {$reroute_all} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set changed [$net getName] 1
        incr rerouted
      }
    }
    puts "report: wires taken off the other $rerouted signal nets as well, every signal net routed again in detail"
  }

  # Take the non-default rules off the kept nets for the detailed route, and put them back after it
  # Read anew, the kept clock wires break their rule beside the rails, and the router then routes those clock nets and
  # their neighbours again. With the rule off, the same wires meet the default spacing and stay where they are.
  set ruled {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && ![dict exists $changed [$net getName]]} {
      lappend ruled $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  puts "report: non-default rules taken off [expr {[llength $ruled] / 2}] kept nets for the detailed route"
  # Route in detail, taking the wires off a kept net whose pin the router finds without an access point
  set start [clock seconds]
  set attempt [route_in_detail]
  puts "report: [detailed_route_num_drvs] router violations left after ECO round $round,\
    detailed route [expr {[clock seconds] - $start}] s in $attempt attempts"

  # Route the nets at and around any violation left again from their guides
  # On the top of release 1.0.1 the route held at 202 violations from its fourth iteration to its 64th, 179 of them at
  # the staging macros (runs/eco_wires.rst). On both clean builds of 3dcc81d it held at 68, mostly on M2 in the east
  # strip, and three passes over the nets that the report names left the same 68. Taking the wires off every net with
  # a pin on a cell within 1 um of a violation as well cleared all 68 in one pass on that database (runs/top_margin.rst).
  # Each pass widens the window; the kept wires elsewhere stay.
  if {[detailed_route_num_drvs] > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set bucket [expr {5 * $dbu}]
    set cell_grid [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      for {set gx [expr {[$box xMin] / $bucket}]} {$gx <= [$box xMax] / $bucket} {incr gx} {
        for {set gy [expr {[$box yMin] / $bucket}]} {$gy <= [$box yMax] / $bucket} {incr gy} {
          dict lappend cell_grid $gx,$gy $inst
        }
      }
    }
  }
  foreach {pass window} {1 1.0 2 3.0 3 6.0} {
    if {[detailed_route_num_drvs] == 0} {
      break
    }
    set handle [open $build_dir/eco_drc.rpt r]
    set report [read $handle]
    close $handle
    set names [dict create]
    foreach entry [regexp -all -inline {net:[^ \n]+} $report] {
      dict set names [string range $entry 4 end] 1
    }
    set margin [expr {round($window * $dbu)}]
    foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $report] {
      set left [expr {round($x0 * $dbu) - $margin}]
      set bottom [expr {round($y0 * $dbu) - $margin}]
      set right [expr {round($x1 * $dbu) + $margin}]
      set top [expr {round($y1 * $dbu) + $margin}]
      for {set gx [expr {$left / $bucket}]} {$gx <= $right / $bucket} {incr gx} {
        for {set gy [expr {$bottom / $bucket}]} {$gy <= $top / $bucket} {incr gy} {
          if {![dict exists $cell_grid $gx,$gy]} {
            continue
          }
          foreach inst [dict get $cell_grid $gx,$gy] {
            set box [$inst getBBox]
            if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
              continue
            }
            foreach iterm [$inst getITerms] {
              if {[set net [$iterm getNet]] ne "NULL"} {
                dict set names [$net getName] 1
              }
            }
          }
        }
      }
    }
    set cleared 0
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      set index [lsearch -exact $ruled $net]
      if {$index >= 0} {
        $net setNonDefaultRule [lindex $ruled [expr {$index + 1}]]
        set ruled [lreplace $ruled $index [expr {$index + 1}]]
      }
      dict set changed [$net getName] 1
    }
    if {$cleared == 0} {
      flow_error "[detailed_route_num_drvs] router violations left on nets that carry no wire to take off"
    }
    puts "report: violation pass $pass, wires taken off $cleared nets at or within $window um of\
      [detailed_route_num_drvs] violations"
    set attempts [route_in_detail]
    puts "report: [detailed_route_num_drvs] router violations left after violation pass $pass, in $attempts attempts"
  }
  if {[detailed_route_num_drvs] > 0} {
    flow_error "ECO round $round left [detailed_route_num_drvs] router violations after three passes, see $build_dir/eco_drc.rpt"
  }
  foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
  }

  # Stop on a net that the router left without a wire
  # The router reports no violation on a net that has no guides, such as a new net the global route never took up.
  set unwired [unwired_nets $block]
  if {[llength $unwired] > 0} {
    flow_error "ECO round $round left [llength $unwired] nets without wires: [lrange $unwired 0 9]"
  }
  puts "check: every signal net of ECO round $round carries a wire"

  global_connect
  check_supplies $block
  write_db $::env(ECO_OUTPUT)
  exit 0
}

# Run one step in a session of its own, and copy its reports into this log
proc run_step {name log settings} {
  global script_path
  foreach {key value} $settings {
    set ::env($key) $value
  }
  set start [clock seconds]
  set failed [catch {exec [info nameofexecutable] -no_init -no_splash -threads [ord::thread_count] -exit $script_path >& $log} message]
  foreach {key value} $settings {
    unset ::env($key)
  }
  set text ""
  if {[file exists $log]} {
    set handle [open $log]
    set text [read $handle]
    close $handle
  }
  foreach line [split $text \n] {
    if {[regexp {^(report|check|FLOW-ERROR):} $line]} {
      puts $line
    }
  }
  if {$failed} {
    flow_error "$name failed, see $log: $message"
  }
  puts "report: $name took [expr {[clock seconds] - $start}] s"
}

# Extract the routed input in a session of its own
run_step "extraction of route.odb" $build_dir/eco_before_extract.log [list ECO_STEP extract ECO_INPUT $build_dir/route.odb \
  ECO_SPEF $build_dir/eco_before.spef ECO_LABEL routed ECO_RESULT $build_dir/eco_before.result]

# Run rounds until setup, hold and the electrical limits are met on the new wires, as many as the level allows, and keep the best round
# A round's score is its worst setup or hold slack at any corner on its own extracted wires. A round that leaves a pin
# over its slew, capacitance or fanout limit at any corner is rejected, since its repair ran before the reroute: the top
# of 113dfe3 ended its second round with one pin over the slow corner's slew limit (runs/top_closure4.rst).
# A later round starts from the routed database and wires of the round before it.
# A round that ends below the top's sign-off margin of 15 ps of setup at SS and hold at FF is followed by the next one.
# The first round of release 1.2's build B repaired hold to +16.7 ps at FF and its reroute left +3.0 ps, on a scan path
# from the merger into the east strip's reset register, which the free tree clocks 143 ps after the merger at FF through
# an 84 ps buffer for far sinks (runs/release_1_2.rst). The ECO had stopped there, since both slacks were positive.
set target_slack 15.0
set best_round 0
set best_score {}
set rounds_run 0
set input $build_dir/route.odb
set spef $build_dir/eco_before.spef
for {set round 1} {$round <= $eco_rounds} {incr round} {
  run_step "ECO round $round" $build_dir/eco_round$round.log [list ECO_STEP round ECO_ROUND $round ECO_INPUT $input \
    ECO_SPEF $spef ECO_OUTPUT $build_dir/eco_round$round.odb]
  run_step "extraction of ECO round $round" $build_dir/eco_round${round}_extract.log [list ECO_STEP extract \
    ECO_INPUT $build_dir/eco_round$round.odb ECO_SPEF $build_dir/eco_after.spef ECO_LABEL "eco round $round routed" \
    ECO_RESULT $build_dir/eco_round$round.result]
  set rounds_run $round
  set handle [open $build_dir/eco_round$round.result]
  lassign [read $handle] setup hold electrical unwired
  close $handle
  if {$unwired != 0} {
    flow_error "ECO round $round left $unwired nets without wires"
  }
  set score [expr {min($setup, $hold)}]
  puts [format "report: eco round %d scores %.1f ps (setup %.1f ps, hold %.1f ps), %d electrical violations" $round \
    $score $setup $hold $electrical]
  if {$electrical == 0 && ($best_score eq {} || $score > $best_score)} {
    set best_round $round
    set best_score $score
  }
  if {$setup >= $target_slack && $hold >= $target_slack && $electrical == 0} {
    break
  }
  set input $build_dir/eco_round$round.odb
  file copy -force $build_dir/eco_after.spef $build_dir/eco_round$round.spef
  set spef $build_dir/eco_round$round.spef
}
if {$best_round == 0} {
  flow_error "each of the $rounds_run ECO rounds left electrical violations; their databases are eco_round*.odb"
}
file copy -force $build_dir/eco_round$best_round.odb $build_dir/eco.odb
for {set other 1} {$other <= $eco_rounds} {incr other} {
  file delete $build_dir/eco_round$other.odb $build_dir/eco_round$other.spef
}
puts [format "report: eco.odb holds round %d of %d, the best at %.1f ps" $best_round $rounds_run $best_score]
