# Cells of the top by unit

yosys -import
source flow/common.tcl
source flow/$level.tcl
file mkdir $build_dir
file delete $build_dir/instances.txt $build_dir/units.txt $build_dir/units.rst

proc fail {message} {
  puts "synth_units: FAIL, $message"
  exit 1
}

# Units of the top, each a label and its instances
# "." is the level's own cells. Every other instance counts with the nearest instance above it that a unit names.
set units {
  {AXI write master, table beat FIFO and burst control} {u_axi_wr}
  {receive data FIFOs, four} {u_merge.g_receive[0].u_data_fifo u_merge.g_receive[1].u_data_fifo
    u_merge.g_receive[2].u_data_fifo u_merge.g_receive[3].u_data_fifo}
  {merger, offsets and beat packing} {u_merge}
  {staging flop FIFO and staging macro control} {u_axi_wr.u_data_staging}
  {intake and broadcast} {u_intake}
  {registers} {u_csr}
  {batch context} {u_batch_context}
  {batch table control} {u_table_control}
  {receive length FIFOs, four} {u_merge.g_receive[0].u_len_fifo u_merge.g_receive[1].u_len_fifo
    u_merge.g_receive[2].u_len_fifo u_merge.g_receive[3].u_len_fifo}
  {bridge, register-port side with its synchronizer} {u_bridge_reg}
  {bridge, core side with its synchronizer} {u_bridge_core}
  {top level, slice clock gates, reset tree and synchronizer} {. u_slice_clock u_core_reset_tree u_reg_reset_sync}
}
if {[info exists ::env(UNITS_FILE)]} {
  puts "synth_units: units from $::env(UNITS_FILE)"
  source $::env(UNITS_FILE)
}

# Read cell and macro views as black boxes
if {[info exists ::env(MACRO_DIR)]} {
  set macro_libs [lmap macro $macro_names {file join $::env(MACRO_DIR) lib $macro.lib}]
}
foreach lib [concat [cell_libs $slow_corner] $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL, keeping one module for each instance
puts "synth_units: reading the RTL of $level"
set slang_args [list -D SYNTHESIS --top $level --ignore-assertions --keep-hierarchy]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Synthesize as flow/synth.tcl does, without flattening
puts "synth_units: synthesizing $level with its hierarchy"
yosys proc -noopt
setattr -set keep 1 a:keep %ci1:+\$dff\[Q\] t:\$dff %i
synth -top $level -noabc {*}$synth_options
opt -purge
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean

# Map flops and logic
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib [cell_libs $slow_corner] {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $handle "set_load 3.9"
close $handle
abc -D $clock_period_ps {*}$liberty_args {*}$dont_use_args -constr $constraint_file

# Clean up as the flow does for the placer
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
check -assert -mapped

# Write the statistics and the hierarchical netlist
tee -q -o $build_dir/synth_units_stat.txt stat -top $level {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth_units.v

# Sort the kit's cells into flops, clock gates and the rest
set cell_kind [dict create]
foreach lib [cell_libs $slow_corner] {
  if {[string match *.gz $lib]} {
    set handle [open $lib rb]
    set text [zlib gunzip [read $handle]]
  } else {
    set handle [open $lib r]
    set text [read $handle]
  }
  close $handle
  set marks {}
  foreach {match name} [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
    lappend marks [list [lindex $match 0] cell [string range $text {*}$name]]
  }
  foreach match [regexp -all -inline -indices {\n\s*(?:ff|latch)\s*\(} $text] {
    lappend marks [list [lindex $match 0] flop {}]
  }
  foreach match [regexp -all -inline -indices {\n\s*clock_gating_integrated_cell\s*:} $text] {
    lappend marks [list [lindex $match 0] gate {}]
  }
  set current {}
  foreach mark [lsort -integer -index 0 $marks] {
    lassign $mark position kind name
    if {$kind eq "cell"} {
      set current $name
      dict set cell_kind $name logic
    } elseif {$current ne {} && [dict get $cell_kind $current] ne "gate"} {
      dict set cell_kind $current $kind
    }
  }
}
if {[dict size $cell_kind] == 0} {
  fail "no cells found in the kit's Liberty files"
}

# Read the cells and instances of every module back from the netlist
set handle [open $build_dir/synth_units.v r]
set netlist [split [read $handle] \n]
close $handle
set module_cells [dict create]
set module {}
set parameter_type {}
set keywords {module endmodule input output inout wire reg assign}
foreach line $netlist {
  if {[regexp {^module\s+\\?([^\s(]+)} $line -> name]} {
    set module $name
    dict set module_cells $module {}
  } elseif {[regexp {^endmodule} $line]} {
    set module {}
  } elseif {$module eq {}} {
    continue
  } elseif {[regexp {^  \)\s+(\S+)\s+\($} $line -> name]} {
    if {$parameter_type eq {}} {
      fail "unexpected line in $module: $line"
    }
    dict lappend module_cells $module [list [string trimleft $parameter_type \\] [string trimleft $name \\]]
    set parameter_type {}
  } elseif {[regexp {^  (\S+)\s+(\S+)\s+\($} $line -> type name]} {
    if {$type in $keywords} {
      fail "unexpected line in $module: $line"
    }
    dict lappend module_cells $module [list [string trimleft $type \\] [string trimleft $name \\]]
  } elseif {[regexp {^  (\S+)\s+#\($} $line -> type]} {
    set parameter_type $type
  }
}

# Check the count of every module against the synthesis statistics
set handle [open $build_dir/synth_units_stat.txt r]
set stat_text [read $handle]
close $handle
set stat_counts [dict create]
set name {}
foreach line [split $stat_text \n] {
  if {[regexp {^=== (.+) ===$} $line -> name]} {
    continue
  }
  if {$name ne {} && ![dict exists $stat_counts $name] && [regexp {^\s*(\d+)\s+(?:\S+\s+)?cells$} $line -> count]} {
    dict set stat_counts $name $count
  }
}
set checked 0
dict for {name cells} $module_cells {
  set leaves [llength [lmap cell $cells {
    if {[dict exists $module_cells [lindex $cell 0]]} continue
    set cell
  }]]
  set count [expr {[dict exists $stat_counts $name] ? [dict get $stat_counts $name] : 0}]
  if {$leaves != $count} {
    fail "$name has $count cells in the statistics and $leaves in the netlist"
  }
  incr checked
}
puts "synth_units: $checked modules read back, each with the count of the statistics"

# Count each instance's own cells down the hierarchy
set macros [concat $macro_names $synth_blackboxes]
set rows {}
set pending [list [list . $level]]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item path name
  set counts [dict create flop 0 gate 0 logic 0 macro 0]
  foreach cell [dict get $module_cells $name] {
    lassign $cell type instance
    set child [expr {$path eq "." ? $instance : "$path.$instance"}]
    if {[dict exists $module_cells $type]} {
      lappend pending [list $child $type]
    } elseif {$type in $macros} {
      dict incr counts macro
    } elseif {[dict exists $cell_kind $type]} {
      dict incr counts [dict get $cell_kind $type]
    } else {
      fail "$child is a $type, which is neither a kit cell, a macro nor a module"
    }
  }
  lappend rows [list $path [lindex [split $name \$] 0] {*}[dict values $counts]]
}

# Write the counts of each instance
# A run on an exported commit names it in SOURCE_NOTE, and a run on the checkout says whether its sources differ from HEAD.
if {[info exists ::env(SOURCE_NOTE)]} {
  set source_note $::env(SOURCE_NOTE)
} else {
  set commit [exec git rev-parse --short HEAD]
  set changed [exec git status --porcelain -- {*}$::env(RTL_FILES) flow/common.tcl flow/$level.tcl]
  set source_note [expr {$changed eq "" ? "commit $commit" : "commit $commit with local changes"}]
}
set handle [open $build_dir/instances.txt w]
puts $handle "# Cells of $level by instance, hierarchy kept, $source_note (scripts/synth_units.tcl)"
puts $handle [format "%-40s %-22s %6s %6s %6s %6s %6s" instance module flops gates logic total macros]
set totals [dict create flop 0 gate 0 logic 0 macro 0]
foreach row [lsort -index 0 $rows] {
  lassign $row path name flops gates logic macros
  puts $handle [format "%-40s %-22s %6d %6d %6d %6d %6d" $path $name $flops $gates $logic \
    [expr {$flops + $gates + $logic}] $macros]
  dict incr totals flop $flops
  dict incr totals gate $gates
  dict incr totals logic $logic
  dict incr totals macro $macros
}
set total_cells [expr {[dict get $totals flop] + [dict get $totals gate] + [dict get $totals logic]}]
puts $handle [format "%-40s %-22s %6d %6d %6d %6d %6d" total {} {*}[lrange [dict values $totals] 0 2] $total_cells \
  [dict get $totals macro]]
close $handle
puts "synth_units: $total_cells standard cells and [dict get $totals macro] macros and blocks in [llength $rows] instances"
if {![regexp -line "^\\s*(\\d+)\\s+\\S+\\s+$level\$" $stat_text -> design_count]} {
  fail "no count of the whole design in $build_dir/synth_units_stat.txt"
}
if {$design_count != $total_cells + [dict get $totals macro]} {
  fail "the statistics give $design_count cells for the whole design, the instances add up to\
    [expr {$total_cells + [dict get $totals macro]}]"
}

# Give each instance to the nearest unit at or above it
set unit_of [dict create]
foreach {label instances} $units {
  foreach instance $instances {
    if {[dict exists $unit_of $instance]} {
      fail "$instance is named by two units"
    }
    dict set unit_of $instance $label
  }
}
set unit_counts [dict create]
set unit_members [dict create]
foreach {label instances} $units {
  dict set unit_counts $label {0 0 0}
  dict set unit_members $label {}
}
foreach row $rows {
  lassign $row path name flops gates logic
  set owner $path
  while {![dict exists $unit_of $owner] && $owner ne "."} {
    set owner [expr {[string first . $owner] < 0 ? "." : [join [lrange [split $owner .] 0 end-1] .]}]
  }
  if {![dict exists $unit_of $owner]} {
    fail "no unit holds $path"
  }
  set label [dict get $unit_of $owner]
  lassign [dict get $unit_counts $label] unit_flops unit_gates unit_logic
  dict set unit_counts $label [list [expr {$unit_flops + $flops}] [expr {$unit_gates + $gates}] \
    [expr {$unit_logic + $logic}]]
  if {$owner eq $path} {
    dict lappend unit_members $label $name
  }
}
set paths [lmap row $rows {lindex $row 0}]
foreach {label instances} $units {
  foreach instance $instances {
    if {$instance ni $paths} {
      fail "unit \"$label\" names $instance, which $level does not hold"
    }
  }
}

# Write the unit table
set handle [open $build_dir/units.txt w]
puts $handle "# Cells of $level by unit, hierarchy kept, $source_note (scripts/synth_units.tcl)"
puts $handle [format "%-54s %6s %6s %6s %6s" unit flops gates logic total]
foreach {label instances} $units {
  lassign [dict get $unit_counts $label] flops gates logic
  puts $handle [format "%-54s %6d %6d %6d %6d" $label $flops $gates $logic [expr {$flops + $gates + $logic}]]
}
puts $handle [format "%-54s %6d %6d %6d %6d" total {*}[lrange [dict values $totals] 0 2] $total_cells]
close $handle

# Write the unit table as the specification lists it, largest unit first
set order [lsort -integer -decreasing -index 1 [lmap {label instances} $units {
  list $label [::tcl::mathop::+ {*}[dict get $unit_counts $label]]
}]]
# Group thousands as the specification writes them
proc number {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,}
}
set handle [open $build_dir/units.rst w]
puts $handle ".. Generated by make cell-accounting (scripts/synth_units.tcl), $source_note\n"
puts $handle ".. list-table::\n   :header-rows: 1\n"
puts $handle "   * - Unit\n     - Module\n     - Flops\n     - Other cells\n     - Total"
foreach item $order {
  set label [lindex $item 0]
  lassign [dict get $unit_counts $label] flops gates logic
  set modules [join [lmap name [lsort -unique [dict get $unit_members $label]] {format ``%s`` $name}] ", "]
  puts $handle "   * - $label\n     - $modules\n     - [number $flops]\n     - [number [expr {$gates + $logic}]]"
  puts $handle "     - [number [expr {$flops + $gates + $logic}]]"
}
puts $handle "   * - total\n     -\n     - [number [dict get $totals flop]]"
puts $handle "     - [number [expr {[dict get $totals gate] + [dict get $totals logic]}]]\n     - [number $total_cells]"
close $handle

puts "synth_units: wrote $build_dir/instances.txt, $build_dir/units.txt and $build_dir/units.rst"
