# Corners and routing reports

# Setup slack that hold repair leaves on every path it delays, the clock tree's setup margin unless the level sets more
if {![info exists hold_setup_margin]} {
  set hold_setup_margin $clock_setup_margin
}

# Read the slow and fast corners, macros and hardened blocks included
proc read_corners {} {
  global platform_dir timing_corners macro_libs extra_libs
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
    foreach lib $extra_libs {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

# Report setup and hold at every corner
proc report_corners {label} {
  global timing_corners
  foreach corner $timing_corners {
    puts [format "report: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Run a global route command and return the total overflow from its congestion table
proc global_route_overflow {args} {
  tee -variable route_log [concat global_route $args]
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
    flow_error "no congestion total in the global router's output"
  }
  return $overflow
}

# The worst setup slack in ps of the paths that start at a register and end outside a set of registers
# Paths into the set are left out, since their endpoints move with the register. The first 200 paths in slack order
# are read; where all of them end inside the set, the last one's slack bounds the rest.
proc launch_slack_outside {instance inside} {
  set bound 1e9
  foreach path [find_timing_paths -from [get_cells $instance] -path_delay max -group_path_count 200 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set bound $slack
    set pin [get_property $path endpoint]
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] == 0 || ![dict exists $inside [get_full_name $cells]]} {
      return $slack
    }
  }
  return $bound
}

# Delay the clock of port registers that the tree reaches early, one buffer a round
# Sign-off wants the registers on port paths near the clock's mean arrival, and the tree clocks the edge registers early.
# A buffer goes in front of each early register's clock pin, shared by the early registers of one leaf net.
# A level may clock the registers behind a late input after the mean, for useful skew: ::late_port_registers lists
# {port_pattern offset_ps} pairs. Such a register gets a buffer while the buffer's step of ::late_port_step ps keeps
# it at or below its offset, and only while its paths to other registers and ports keep that step plus 20 ps of setup slack.
proc align_port_registers {clock corner tolerance_ps buffer_cell rounds} {
  set block [ord::get_db_block]
  set registers {}
  set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_*]
  # Leave out the inputs that carry no port budget, such as resets bound by a maximum delay alone
  if {[info exists ::unbudgeted_ports]} {
    set inputs [lmap port $inputs {expr {$port in $::unbudgeted_ports ? [continue] : $port}}]
  }
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_*]
  foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -flat -only_cells] {
    lappend registers [get_full_name $cell]
  }
  foreach cell [get_fanin -to [get_ports $outputs] -startpoints_only -flat -only_cells] {
    lappend registers [get_full_name $cell]
  }
  set registers [lsort -unique $registers]
  set late [dict create]
  if {[info exists ::late_port_registers]} {
    foreach {pattern offset} $::late_port_registers {
      set ports [get_ports $pattern]
      if {[llength $ports] == 0} {
        flow_error "late port pattern $pattern matches no port"
      }
      foreach cell [get_fanout -from $ports -endpoints_only -flat -only_cells] {
        set name [get_full_name $cell]
        if {$name in $registers && (![dict exists $late $name] || [dict get $late $name] < $offset)} {
          dict set late $name $offset
        }
      }
    }
  }
  set late_step [expr {[info exists ::late_port_step] ? $::late_port_step : 25.0}]
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set mean [mean_clock_arrival $clock $corner]
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set early [dict create]
    set worst 0.0
    set latest 0.0
    set count 0
    set late_count 0
    dict for {pin corners} $latencies {
      set name [get_full_name $pin]
      set instance [get_full_name [get_cells -of_objects $pin]]
      if {$instance ni $registers || ![dict exists $corners $corner]} {
        continue
      }
      set offset [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean}]
      set worst [expr {min($worst, $offset)}]
      set latest [expr {max($latest, $offset)}]
      incr count
      if {[dict exists $late $instance]} {
        incr late_count
        set launch [launch_slack_outside $instance $late]
        set delay [expr {$offset + $late_step <= [dict get $late $instance] && $launch >= $late_step + 20.0}]
      } else {
        set delay [expr {$offset < -$tolerance_ps}]
      }
      if {$delay} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend early [$net getName] $pin
      }
    }
    puts [format "report: %d port registers (%d clocked late on purpose), from %.1f to %.1f ps off the mean of %.1f ps at %s" \
      $count $late_count $worst $latest $mean $corner]
    if {[dict size $early] == 0} {
      break
    }
    dict for {net_name pins} $early {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -buffer_name clkbuf_port_$inserted -net_name clknet_port_$inserted
      incr inserted
    }
    puts [format "report: port register round %d, mean %.1f ps at %s, %d leaf nets delayed" $round $mean $corner [dict size $early]]
  }
  puts "report: $inserted clock buffers delay port registers"
}

# Repair slew, capacitance and fanout, with the level's slew margin in percent where it sets one
# The slew margin keeps pins off the limit, which one port register's input missed by 0.3 ps after a reroute.
proc repair_design_level {} {
  set margin [expr {[info exists ::repair_slew_margin] ? $::repair_slew_margin : 10}]
  repair_design -slew_margin $margin
}

# Read the constraints again once the wires are annotated
# The port budgets count from the register nearest the clock's mean arrival, chosen when the SDC is read. Read before
# any parasitics, the top's reference register sat 40 to 70 ps later than the mean on its wires (runs/top_grt.rst).
proc read_port_budgets {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}
