# Incremental ECO route trial

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/electrical.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set out_dir [setting TRIAL_DIR build/eco_wires/trial]
file mkdir $out_dir
set edit [setting EDIT hand]
set resize_count [setting RESIZE_COUNT 10]
set buffer_count [setting BUFFER_COUNT 5]
set grt_mode [setting GRT_MODE incremental]
set end_iter [setting END_ITER 64]
set timing [setting TIMING 1]

read_db [setting INPUT_DB build/eco_wires/route.odb]
set block [ord::get_db_block]
set db [ord::get_db]
read_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Annotate the routed wires
proc annotate_routed {label} {
  global platform_dir timing_corners out_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$label.spef
  estimate_parasitics -placement
  foreach corner $timing_corners {
    read_spef -corner $corner $out_dir/$label.spef
  }
  read_port_budgets
  report_corners $label
}

# Extract in this session, or read the routed wires' SPEF written by another
# Extraction rewrites every database wire and drops the router's patches, which the detailed route then sees as faults.
set spef_in [setting SPEF_IN ""]
define_process_corner -ext_model_index 0 X
if {$spef_in ne ""} {
  estimate_parasitics -placement
  foreach corner $timing_corners {
    read_spef -corner $corner $spef_in
  }
  read_port_budgets
  report_corners "routed, from $spef_in"
} elseif {$timing || $edit eq "repair"} {
  annotate_routed routed
}

# Record each cell's master and place, and each net's pins
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_pins [dict create]
set wired_before 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [net_signature $net]
    if {[$net getWire] ne "NULL"} {
      incr wired_before
    }
  }
}
puts "report: $wired_before signal nets carry wires before the change"

if {$grt_mode eq "incremental"} {
  global_route -start_incremental
}

# Put a buffer between a net's driver and its loads, at the loads' centre
# The resizer's insert_buffer stops with EST-0104 once the SPEF is read, so the database is edited directly.
proc insert_buffer_by_hand {block net_name master_name buffer_name} {
  set net [$block findNet $net_name]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      set location [[$iterm getInst] getLocation]
      incr sum_x [lindex $location 0]
      incr sum_y [lindex $location 1]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $buffer_name]
  set load_net [odb::dbNet_create $block ${buffer_name}_net]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
}

if {$edit eq "hand"} {
  # Upsize a spread of two-drive buffers
  set candidates {}
  foreach inst [$block getInsts] {
    if {[regexp {^BUFx2_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> tag]} {
      lappend candidates [list [$inst getName] $tag]
    }
  }
  set candidates [lsort -index 0 $candidates]
  set stride [expr {max(1, [llength $candidates] / max(1, $resize_count))}]
  set resized {}
  for {set i 0} {$i < $resize_count && $i * $stride < [llength $candidates]} {incr i} {
    lassign [lindex $candidates [expr {$i * $stride}]] name tag
    [$block findInst $name] swapMaster [$db findMaster BUFx4_ASAP7_75t_$tag]
    lappend resized $name
  }
  puts "report: resized [llength $resized] buffers to BUFx4: [join $resized { }]"

  # Buffer a spread of nets with three to eight loads
  set net_candidates {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= 3 && $loads <= 8 && [llength [$net getBTerms]] == 0} {
      lappend net_candidates [$net getName]
    }
  }
  set net_candidates [lsort $net_candidates]
  set stride [expr {max(1, [llength $net_candidates] / max(1, $buffer_count))}]
  set buffered {}
  for {set i 0} {$i < $buffer_count} {incr i} {
    set name [lindex $net_candidates [expr {$i * $stride + $stride / 2}]]
    insert_buffer_by_hand $block $name BUFx4_ASAP7_75t_$primary_tag eco_wires_buffer_$i
    lappend buffered $name
  }
  puts "report: buffered [llength $buffered] nets: [join $buffered { }]"
} else {
  # Repair as the ECO stage does, skipping port alignment
  # Nets that the resizer stops on with RSZ-0074 are held back, as in the ECO stage.
  unset_dont_use $hold_cells
  repair_design_level
  foreach mode {setup hold} {
    for {set attempt 0} {$attempt < 20} {incr attempt} {
      utl::redirectStringBegin
      if {$mode eq "setup"} {
        set failed [catch {repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100} message]
      } else {
        set failed [catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -repair_tns 100} message]
      }
      set output [utl::redirectStringEnd]
      puts $output
      if {!$failed} {
        break
      }
      if {![regexp {and net '([^']+)'} "$output $message" -> net_name]} {
        flow_error "repair_timing failed: $message"
      }
      puts "report: net $net_name held back from repair (RSZ-0074)"
      set_dont_touch [get_nets $net_name]
    }
  }
  report_corners "repaired on the routed wires"
}

# Legalize the new and resized cells only
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
legalize
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Collect the nets of every new, resized or moved cell, and of every net whose pins changed
set changed [dict create]
set moved 0
set resized_total 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master location
    if {$location ne [$inst getLocation]} {
      incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized_total
    }
  }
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
  if {![$net isSpecial] && (![dict exists $net_pins $name] || [dict get $net_pins $name] ne [net_signature $net])} {
    dict set changed $name 1
  }
}
puts "report: $added cells added, $resized_total resized, $moved moved by legalization"
puts "report: [dict size $changed] nets touched by the change"
set list_file [open $out_dir/touched_nets.txt w]
puts $list_file [join [lsort [dict keys $changed]] \n]
close $list_file

# Take the wires off the touched nets only
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "report: wires taken off $destroyed touched nets"

# Route the touched nets globally, then in detail beside the kept wires
set start [clock seconds]
if {$grt_mode eq "incremental"} {
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose
} else {
  global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose
}
puts "report: global route took [expr {[clock seconds] - $start}] s"
set guided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "report: $guided signal nets carry guides"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Take the non-default rules off the kept nets for the detailed route, and put them back after it
# Read anew, the kept clock wires break their rule at 66 places, 61 of them beside the rails, and the router then routes
# those clock nets and their neighbours again.
set ruled {}
if {[setting CLEAR_NDR 0]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && ![dict exists $changed [$net getName]]} {
      lappend ruled $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  puts "report: non-default rules taken off [expr {[llength $ruled] / 2}] kept nets"
}
set start [clock seconds]
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $end_iter -verbose 1
puts "report: detailed route took [expr {[clock seconds] - $start}] s"
puts "report: [detailed_route_num_drvs] router violations left"
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}
global_connect
write_db $out_dir/trial.odb
write_def $out_dir/trial.def
if {$timing} {
  annotate_routed trial
  electrical_violations "trial routed"
}
