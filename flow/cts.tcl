# Clock tree

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl
source flow/timing.tcl

read_db $build_dir/place.odb
set block [ord::get_db_block]

# Read the slow and fast corners
read_corners
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Take the SRAM clock pins off their gated nets
# The builder would put the SRAMs on a tree of their own that arrives well before the flops they exchange data with,
# so they are connected to the flops' leaf nets once the tree stands.
# Hardened blocks stay on the builder's macro tree, which allows for their own insertion delay.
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
puts "report: [llength $macro_clocks] SRAM clock pins set aside, on [lsort -unique [lmap entry $macro_clocks {lindex $entry 1}]]"

# Build the tree through the clock gates
# Dummy loads are left out, because the builder finds no layout for them with two corners loaded (CTS-0118).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load -repair_clock_nets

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

    # Keep only leaves that clock registers, so that an SRAM never joins a hardened block's branch
    set driver [$net getFirstOutput]
    if {!$buffered && $registers > 0 && $driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $parent $x $y]
    }
  }
  return $leaves
}

# Hang each SRAM beside the nearest leaf of its own gated tree, through a buffer at its pin
# The buffer hangs on the net that drives that leaf's buffer, so the SRAM sits at the flops' depth in the tree.
# Without it, the leaf's long wire gave the SRAM clock pin a slew of about 180 ps at SS.
set dbu [$block getDbUnitsPerMicron]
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
    set loads [lmap iterm [[$block findNet $net_name] getITerms] {list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]}]
    flow_error "no clock leaf found below $net_name, whose loads are $loads"
  }
  $iterm connect $best
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_sram_$sram_index -net_name clknet_sram_$sram_index
  puts [format "report: %s on %s through clkbuf_sram_%d, nearest leaf driver %.1f um away" $pin_name [$best getName] \
    $sram_index [expr {$best_distance / double($dbu)}]]
  incr sram_index
}

# Legalize the tree buffers
legalize
estimate_parasitics -placement

# Read the constraints again against the built tree and its wires
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_port_budgets

# Clock the registers behind a late input after the mean, where the level asks for it, so that repair works on the
# skewed tree; the early port registers are brought to the mean with them, and the ECO aligns both again on the routed wires.
if {[info exists late_port_registers]} {
  set tolerance [expr {[info exists port_register_tolerance] ? $port_register_tolerance : 20.0}]
  align_port_registers core_clk $slow_corner $tolerance BUFx4_ASAP7_75t_$primary_tag 3
  estimate_parasitics -placement
  read_port_budgets
}

# Report the tree and slack before repair
foreach corner $timing_corners {
  puts "report: clock skew and latency at $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_corners "after tree"

# Repair setup, then hold at both corners
# The hold cells are freed here only, because the kit's dont-use list bars them with every other xp67 cell.
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -repair_tns 100
report_corners "after repair"

# Legalize the repair buffers
legalize
check_placement -verbose
estimate_parasitics -placement
global_connect
check_supplies $block

# Report the tree, slack and cells
foreach corner $timing_corners {
  puts "report: clock skew and latency at $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
  puts [format "report: mean register clock arrival %.1f ps at %s" [mean_clock_arrival core_clk $corner] $corner]
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build_dir/cts_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $build_dir/cts_hold_$corner.rpt
}
report_corners "cts"
puts [report_cell_usage $block]

write_db $build_dir/cts.odb
