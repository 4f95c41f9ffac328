# Earliest and latest clock-to-output times of a routed level at one output load, for its timing model
# Run in sta, one session for each corner and load, by flow/view_tables.py. The load is set once, before the first
# timing update, because OpenSTA keeps the reduced network of an extracted net from the first load it is timed with.
# Clocks are propagated from their ports with a 0 ps transition, as the views leave the clock ports undriven, and no
# derate applies, since a parent's derates scale the model's arcs.

source flow/common.tcl
source flow/checks.tcl

set build $::env(VIEW_BUILD)
set corner $::env(VIEW_CORNER)
set load $::env(VIEW_LOAD)
set output $::env(VIEW_TABLE_OUT)
if {[info exists ::env(VIEW_SLICE_VIEWS)]} {
  set ::env(SLICE_VIEWS) $::env(VIEW_SLICE_VIEWS)
}
source flow/$level.tcl
suppress_msg 1212

# Cell and macro views, and each hardened block's late view for the latest and early view for the earliest change
foreach lib [concat [cell_libs $corner] $macro_libs] {
  if {![file readable $lib]} {
    flow_error "Liberty file $lib not found"
  }
  read_liberty $lib
}
foreach pattern $extra_libs {
  set late [string map [list CORNER $corner] $pattern]
  set early [string map [list CORNER ${corner}_early] $pattern]
  foreach lib [list $late $early] {
    if {![file readable $lib]} {
      flow_error "Liberty file $lib not found"
    }
  }
  read_liberty -max $late
  read_liberty -min $early
}
foreach path [list $build/final.v $build/final.spef] {
  if {![file readable $path]} {
    flow_error "$path not found"
  }
}
read_verilog $build/final.v
link_design $level
read_spef $build/final.spef

# Clocks on their ports, with a period longer than any path
set period 10000.0
set clocks {}
foreach name {core_clk reg_clk} {
  if {[llength [get_ports -quiet $name]] == 1} {
    create_clock -name $name -period $period [get_ports $name]
    set_input_transition 0 [get_ports $name]
    lappend clocks $name
  }
}
if {[llength $clocks] == 0} {
  flow_error "no clock port on $level"
}
if {[llength $clocks] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap name $clocks {list -group $name}]]
}
set_propagated_clock [all_clocks]
set_load $load [all_outputs]

# Time every output against each clock in turn
proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  return [format %.5f $value]
}
set handle [open $output w]
set count 0
foreach clock $clocks {
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port [all_outputs] {
    set values {}
    foreach edge {rise fall} {
      lappend values [figure [expr {$period - [get_property $port slack_max_$edge]}]]
    }
    foreach edge {rise fall} {
      lappend values [figure [get_property $port slack_min_$edge]]
    }
    if {[lsearch -not $values -] < 0} {
      continue
    }
    foreach bound {max min} {
      foreach edge {rise fall} {
        lappend values [figure [get_property $port slew_${bound}_$edge]]
      }
    }
    puts $handle "output [get_full_name $port] $clock $load [join $values { }]"
    incr count
  }
  unset_output_delay -clock $clock [all_outputs]
}
close $handle
puts "view_tables: $level $corner at $load fF, $count output arcs written to $output"
