# Timing model against the routed level

source flow/common.tcl
source flow/checks.tcl

set source $::env(MODEL_SOURCE)
set corner $::env(MODEL_CORNER)
set side $::env(MODEL_SIDE)
set model_lib [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$source/$level/views/${level}_$corner.lib"}]
set early_lib [expr {[info exists ::env(MODEL_EARLY_LIB)] ? $::env(MODEL_EARLY_LIB) : "$source/$level/views/${level}_${corner}_early.lib"}]
set output $::env(MODEL_OUT)
set slew $::env(MODEL_SLEW)
set load $::env(MODEL_LOAD)
if {$side ni {routed model}} {
  flow_error "MODEL_SIDE must be routed or model, not $side"
}

# Clocks of the level constraints
set clock_periods {core_clk 1000 reg_clk 10000}

# Collect the clock tree paths of each macro in a Liberty file
proc clock_tree_paths {path} {
  if {![file readable $path]} {
    flow_error "Liberty file $path not found"
  }
  set handle [open $path r]
  set trees {}
  set cell ""
  set pin ""
  set type ""
  set arc ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
      set type ""
      continue
    }
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set type ""
      continue
    }
    if {[regexp {timing_type\s*:\s*"?(\w+)"?} $line -> type]} {
      continue
    }
    if {[regexp {^(min|max)_clock_tree_path$} $type -> extreme] && [regexp {^\s*cell_(rise|fall)\s*\(} $line -> arc]} {
      continue
    }
    if {$arc ne "" && [regexp {^\s*values\s*\(\s*"([^"]+)"} $line -> value]} {
      if {![string is double -strict [string trim $value]]} {
        close $handle
        flow_error "unparsed clock tree value in $path: $line"
      }
      dict set trees $cell $pin $extreme $arc [string trim $value]
      set arc ""
    }
  }
  close $handle
  return $trees
}

# Print a figure in ps, or a dash where no path exists
proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  return [format %.2f $value]
}

# Tell whether a port reaches or is reached by any cell
proc port_connected {port} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set edges [expr {[get_property $port direction] eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
  set connected [$edges has_next]
  $edges finish
  return $connected
}

# Read the libraries
set load_start [clock seconds]
set ::env(SLICE_VIEWS) $source/mbin_slice/views
source flow/$level.tcl
set netlist $source/$level/final.v
foreach path [list $netlist $model_lib $early_lib] {
  if {![file readable $path]} {
    flow_error "$path not found"
  }
}
if {$side eq "routed"} {
  set macro_libs {}
  foreach macro $macro_names {
    lappend macro_libs $source/platform/lib/$macro.lib
  }
  # A hardened block's late view gives its latest change and its early view the earliest, as a parent reads them
  set level_libs {}
  set early_libs {}
  foreach lib $extra_libs {
    lappend level_libs [string map [list CORNER $corner] $lib]
    lappend early_libs [string map [list CORNER ${corner}_early] $lib]
  }
  foreach lib [concat [cell_libs $corner] $macro_libs $level_libs $early_libs] {
    if {![file readable $lib]} {
      flow_error "Liberty file $lib not found"
    }
  }
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  foreach late $level_libs early $early_libs {
    read_liberty -max $late
    read_liberty -min $early
  }
  set macro_trees {}
  foreach lib [concat $macro_libs $level_libs] {
    set macro_trees [dict merge $macro_trees [clock_tree_paths $lib]]
  }
  read_verilog $netlist
  link_design $level
  read_spef $source/$level/final.spef
} else {
  # The late view for the latest change, setup and the latest clock tree path, the early view for the rest
  read_liberty -max $model_lib
  read_liberty -min $early_lib

  # Wrap the model in the level's own port list
  set wrapper [file rootname $output].v
  set handle [open $netlist r]
  set header {}
  set ports {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(wire|[A-Za-z_]\w*\s+[A-Za-z_\\])} $line] && ![regexp {^\s*(module|input|output|inout)\s} $line]} {
      break
    }
    lappend header $line
    if {[regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports $name
    }
  }
  close $handle
  if {[llength $ports] == 0} {
    flow_error "no ports read from the header of $netlist"
  }
  foreach name $ports {
    if {[llength [get_lib_pins -quiet */$level/$name]] == 0} {
      flow_error "$model_lib has no pin $name"
    }
  }
  set connections {}
  foreach name $ports {
    lappend connections "  .$name\($name\)"
  }
  set text [string map [list "module $level " "module ${level}_model "] [join $header \n]]
  append text "\n $level u_model (\n[join $connections ,\n]);\nendmodule\n"
  write_report $wrapper $text
  read_verilog $wrapper
  link_design ${level}_model
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  flow_error "session units are not ps and fF"
}
puts "models: $level $corner $side side read in [expr {[clock seconds] - $load_start}] s"

# Constrain the clocks and ports
set clocks {}
foreach {name period} $clock_periods {
  if {[llength [get_ports -quiet $name]] == 1} {
    create_clock -name $name -period $period [get_ports $name]
    lappend clocks $name
  }
}
set clock_ports [get_ports $clocks]
set data_inputs [delete_from_list [all_inputs] $clock_ports]
set_clock_groups -asynchronous {*}[concat {*}[lmap name $clocks {list -group $name}]]
set_input_transition 0 $clock_ports

# Derate both sides as the level constraints do
# On the model side the derates reach the model's delay arcs but not its scalar check arcs, as in the session of a
# parent level that reads the model.
# MODEL_DERATE=0 leaves both sides without derates, to tell the model's own error from the derates it lacks.
set_propagated_clock [all_clocks]
if {![info exists ::env(MODEL_DERATE)] || $::env(MODEL_DERATE)} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
  foreach macro $macro_names {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells] > 0} {
      set_timing_derate -early -cell_delay 0.90 $cells
      set_timing_derate -late -cell_delay 1.10 $cells
      set_timing_derate -early -cell_check 1.10 $cells
      set_timing_derate -late -cell_check 1.10 $cells
    }
  }
  puts "models: derated as the level constraints"
} else {
  puts "models: not derated"
}

# Set the slew and load before the first timing update
# Set them once a session, because a load set after the extracted wires have been reduced does not reach the delay
# calculation of the net (OpenSTA keeps the reduced network of the first load).
set_input_transition $slew $data_inputs
set_load $load [all_outputs]
set handle [open $output w]
set connected_inputs {}
set connected_outputs {}
foreach port [concat $data_inputs [all_outputs]] {
  set connected [port_connected $port]
  puts $handle "port [get_full_name $port] [get_property $port direction] [expr {$connected ? "connected" : "open"}]"
  if {$connected} {
    if {[get_property $port direction] eq "input"} {
      lappend connected_inputs $port
    } else {
      lappend connected_outputs $port
    }
  }
}

# Time the ports of each clock in turn
foreach clock $clocks {
  set period [dict get $clock_periods $clock]
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]
  set start [clock seconds]
  set inputs 0
  set outputs 0

  # Setup as period less slack, hold as the negative hold slack
  foreach port $connected_inputs {
    set values {}
    foreach edge {rise fall} {
      lappend values [figure [expr {$period - [get_property $port slack_max_$edge]}]]
    }
    foreach edge {rise fall} {
      lappend values [figure [expr {-[get_property $port slack_min_$edge]}]]
    }
    if {[lsearch -not $values -] >= 0} {
      puts $handle "input [get_full_name $port] $clock $slew [join $values { }]"
      incr inputs
    }
  }

  # Clock to output as the arrival against an output delay of 0
  foreach port $connected_outputs {
    set values {}
    foreach edge {rise fall} {
      lappend values [figure [expr {$period - [get_property $port slack_max_$edge]}]]
    }
    foreach edge {rise fall} {
      lappend values [figure [get_property $port slack_min_$edge]]
    }
    if {[lsearch -not $values -] >= 0} {
      puts $handle "output [get_full_name $port] $clock $load [join $values { }]"
      incr outputs
    }
  }
  puts "models: $clock at $slew ps and $load fF, $inputs inputs and $outputs outputs timed in [expr {[clock seconds] - $start}] s"
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock [all_outputs]
}

# Clock insertion over the sinks, a macro's own tree included
# Measure it without derates, because the model's clock tree paths are written without them and clock tree balancing
# reads them as nominal delays.
unset_timing_derate
foreach clock $clocks {
  set half [expr {[dict get $clock_periods $clock] / 2.0}]
  if {$side eq "model"} {
    set trees [clock_tree_paths $model_lib]
    if {![dict exists $trees $level $clock]} {
      flow_error "$model_lib gives no clock tree path for $clock"
    }
    set tree [dict get $trees $level $clock]
    set values {}
    foreach extreme {max min} {
      foreach edge {rise fall} {
        if {![dict exists $tree $extreme $edge]} {
          flow_error "$model_lib gives no ${extreme}_clock_tree_path $edge for $clock"
        }
        lappend values [dict get $tree $extreme $edge]
      }
    }
    puts $handle "insertion $clock [join $values { }] 1 model model"
    continue
  }
  set extremes {}
  set sinks 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set instance [get_cells -of_objects $pin]

    # Leave out clock gates, whose outputs carry the clock on to the sinks
    set gate 0
    foreach out [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    incr sinks
    set cell [get_name [get_property $instance liberty_cell]]
    set port [get_property $pin lib_pin_name]
    set latency [dict create \
      max,rise [get_property $pin arrival_max_rise] max,fall [expr {[get_property $pin arrival_max_fall] - $half}] \
      min,rise [get_property $pin arrival_min_rise] min,fall [expr {[get_property $pin arrival_min_fall] - $half}]]
    if {[dict exists $macro_trees $cell $port]} {
      foreach key [dict keys $latency] {
        lassign [split $key ,] extreme edge
        if {![dict exists $macro_trees $cell $port $extreme $edge]} {
          flow_error "$cell/$port has no ${extreme}_clock_tree_path $edge"
        }
        dict set latency $key [expr {[dict get $latency $key] + [dict get $macro_trees $cell $port $extreme $edge]}]
      }
    }
    dict for {key value} $latency {
      if {![string is double -strict $value] || abs($value) > 1e20} {
        flow_error "sink [get_full_name $pin] has no $key arrival"
      }
      lassign [split $key ,] extreme edge
      set compare [expr {$extreme eq "max" ? ">" : "<"}]
      if {![dict exists $extremes $key] || [expr "$value $compare [lindex [dict get $extremes $key] 0]"]} {
        dict set extremes $key [list $value [get_full_name $pin]]
      }
    }
  }
  if {$sinks == 0} {
    flow_error "$clock reaches no sink"
  }
  set values {}
  foreach key {max,rise max,fall min,rise min,fall} {
    lappend values [figure [lindex [dict get $extremes $key] 0]]
  }
  set latest [lindex [dict get $extremes max,rise] 1]
  set earliest [lindex [dict get $extremes min,rise] 1]
  puts $handle "insertion $clock [join $values { }] $sinks $latest $earliest"
  puts "models: $clock insertion over $sinks sinks, latest $latest, earliest $earliest"
}
close $handle
puts "models: $level $corner $side side written to $output"
