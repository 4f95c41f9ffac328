# Idle power of the flat block

set slice_netlist $::env(SLICE_NETLIST)
set top_netlist $::env(TOP_NETLIST)
set slice_spef $::env(SLICE_SPEF)
set top_spef $::env(TOP_SPEF)
set macro_lib_dir $::env(MACRO_LIB_DIR)
set report_dir $::env(REPORT_DIR)
set windows [split $::env(WINDOWS) ,]
set limit_pct 15.0
set annotated_min_pct 95.0
set groups {top u_slice0 u_slice1 u_slice2 u_slice3}

proc fail {message} {
  puts "idle_ratio: FAIL, $message"
  exit 1
}

# Check the inputs
foreach path [list $slice_netlist $top_netlist $slice_spef $top_spef] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path missing or empty"
  }
}
foreach window $windows {
  if {![file isfile $report_dir/$window.saif]} {
    fail "$report_dir/$window.saif missing"
  }
}

# Read the typical cell libraries and the macros' views
set ::env(LEVEL) mbin_top
source flow/common.tcl
suppress_msg 1212
set libraries [cell_libs TT]
foreach macro {fakeram_256x64 fakeram7_64x28} {
  lappend libraries $macro_lib_dir/$macro.lib
}
foreach lib $libraries {
  if {$lib eq "" || ![file exists $lib]} {
    fail "library '$lib' missing"
  }
  read_liberty $lib
}

# Link the top flat over the slice netlist
puts "idle_ratio: reading $slice_netlist and $top_netlist"
read_verilog $slice_netlist
read_verilog $top_netlist
link_design mbin_top

# Check the four slice copies
foreach name [lrange $groups 1 end] {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "mbin_slice"} {
    fail "instance $name of mbin_slice missing in $top_netlist"
  }
  if {![get_property $cell is_hierarchical]} {
    fail "$name is a black box, so $slice_netlist holds no mbin_slice"
  }
}

# Annotate the top, then each slice copy
# The top is read first, because OpenSTA joins a slice's port nets only onto top nets that already have parasitics.
puts "idle_ratio: reading $top_spef"
read_spef $top_spef
foreach name [lrange $groups 1 end] {
  puts "idle_ratio: reading $slice_spef into $name"
  read_spef -path $name $slice_spef
}

# Drive and load the ports as the constraints do
# No clock is defined, because OpenSTA gives every clock pin the full clock rate and would ignore the gates.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Sort the leaf instances into groups and kinds
# A buffer or inverter counts as clock tree when its input is a clock port or a net that the tree builder named.
proc on_clock {inst cell} {
  if {![regexp {^(BUF|INV|HB)} $cell]} {
    return 0
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $inst -filter "direction == input"]]
  return [expr {[llength $net] == 1 && [regexp {(^|/)(core_clk|reg_clk|clknet_\w+|delaynet_\w+)$} [get_full_name $net]]}]
}

set physical 0
set members {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R)$} $cell]} {
    incr physical
    continue
  }
  if {[get_property $inst liberty_cell] in {NULL {}}} {
    fail "$name ($cell) has no Liberty view"
  }
  if {![string match *_ASAP7_75t_* $cell]} {
    continue
  }
  set group top
  regexp {^(u_slice[0-3])/} $name -> group
  if {[regexp {^(ICG|CKINV)} $cell] || [regexp {(^|/)(clk(buf|load)|delaybuf)} $name] || [on_clock $inst $cell]} {
    set kind clock
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    set kind register
  } else {
    set kind logic
  }
  dict lappend members $group [list $inst $kind]
}
foreach group $groups {
  if {![dict exists $members $group]} {
    fail "no standard cells in $group"
  }
  puts "idle_ratio: $group holds [llength [dict get $members $group]] standard cells"
}
puts "idle_ratio: $physical taps, fill and decap without power"

# Measure each window
# Each window's file covers every driver that the other covers, so the second read replaces the first in full.
set power {}
foreach window $windows {
  puts "idle_ratio: reading $report_dir/$window.saif"
  read_saif -scope mbin_tb/dut $report_dir/$window.saif

  # Set the ports' activity, which OpenSTA doesn't take from a SAIF file
  # Densities are in transitions a picosecond, the libraries' time unit.
  set handle [open $report_dir/$window.saif.ports r]
  set port_activity {}
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 3} {
      dict set port_activity {*}$line
    }
  }
  close $handle
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![dict exists $port_activity $name]} {
      fail "$window window has no activity for port $name"
    }
    lassign [dict get $port_activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }

  # Check that the simulation gave the activity of the pins of each group
  # Only cell outputs are dumped, so an input pin counts when its activity propagates from a dumped driver.
  # OpenSTA keeps no activity on a macro's outputs, so the pins that they drive are left without one.
  foreach group $groups {
    set pins 0
    set known 0
    foreach member [dict get $members $group] {
      foreach pin [get_pins -of_objects [lindex $member 0]] {
        if {[get_property $pin direction] eq "internal"} {
          continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] in {saif propagated constant}} {
          incr known
        }
      }
    }
    set share [expr {100.0 * $known / $pins}]
    puts [format "idle_ratio: %s %s, %d of %d cell pins (%.1f%%) take their activity from the simulation" \
      $window $group $known $pins $share]
    if {$share < $annotated_min_pct} {
      fail [format "%s window gives the activity of %.1f%% of the pins of %s, below %.0f%%" $window $share \
        $group $annotated_min_pct]
    }
  }

  # Sum the power of each group and kind
  set details {}
  foreach group $groups {
    foreach kind {clock register logic} {
      dict set power $window $group $kind 0.0
    }
    foreach member [dict get $members $group] {
      lassign $member inst kind
      set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
      dict set power $window $group $kind [expr {[dict get $power $window $group $kind] + $total}]
      if {$group eq "top"} {
        lappend details [list $total [get_full_name $inst] [get_property $inst ref_name]]
      }
    }
  }

  # Keep the top's largest instances for the cause
  set handle [open $report_dir/${window}_top_instances.txt w]
  foreach item [lrange [lsort -real -decreasing -index 0 $details] 0 199] {
    lassign $item total name cell
    puts $handle [format "%9.3f uW  %-22s %s" [expr {$total * 1e6}] $cell $name]
  }
  close $handle
}

# Report each group and the block
proc group_mw {power window group} {
  set sum 0.0
  foreach kind {clock register logic} {
    set sum [expr {$sum + [dict get $power $window $group $kind]}]
  }
  return [expr {$sum * 1e3}]
}
lassign $windows workload idle
puts [format "idle_ratio: %-9s %10s %10s %8s" group "idle mW" "full mW" ratio]
set block_idle 0.0
set block_full 0.0
foreach group $groups {
  set idle_mw [group_mw $power $idle $group]
  set full_mw [group_mw $power $workload $group]
  if {$full_mw <= 0.0} {
    fail "$group draws no power in the $workload window"
  }
  set block_idle [expr {$block_idle + $idle_mw}]
  set block_full [expr {$block_full + $full_mw}]
  puts [format "idle_ratio: %-9s %10.3f %10.3f %7.1f%%" $group $idle_mw $full_mw [expr {100.0 * $idle_mw / $full_mw}]]
}
set block_ratio [expr {100.0 * $block_idle / $block_full}]
puts [format "idle_ratio: %-9s %10.3f %10.3f %7.1f%%" block $block_idle $block_full $block_ratio]

# Break the top down by kind
foreach window [list $idle $workload] {
  set parts {}
  foreach kind {clock register logic} {
    lappend parts [format "%s %.3f" $kind [expr {[dict get $power $window top $kind] * 1e3}]]
  }
  puts "idle_ratio: top in the $window window by kind (mW): [join $parts {, }]"
}

# Give the verdict
if {$block_ratio > $limit_pct} {
  puts [format "idle_ratio: FAIL, block idle power %.1f%% of full load, above %.0f%%" $block_ratio $limit_pct]
  exit 1
}
puts [format "idle_ratio: PASS, block idle power %.1f%% of full load, at most %.0f%%" $block_ratio $limit_pct]
