# Synthesis

yosys -import
source flow/common.tcl
source flow/$level.tcl
file mkdir $build_dir

# Read cell and macro views as black boxes
foreach lib [concat [cell_libs $slow_corner] $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL
set slang_args [list -D SYNTHESIS --top $level --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Keep the flops of registers marked keep, which are copies made for fanout
# Without the attribute on the flop cells, opt_merge folds each copy back into the register it repeats.
yosys proc -noopt
setattr -set keep 1 a:keep %ci1:+\$dff\[Q\] t:\$dff %i

# Map to generic gates
synth -top $level -flatten -noabc {*}$synth_options
opt -purge

# Name flops after the registers they hold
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

# Clean up for the placer
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
check -assert -mapped

# Report and write
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
set handle [open $build_dir/synth_stat.txt r]
set stat_text [read $handle]
close $handle
if {[regexp -line {^\s*(\d+)\s+\S+\s+cells$} $stat_text -> cell_count]} {
  set macro_count 0
  foreach macro [concat $macro_names $synth_blackboxes] {
    if {[regexp -line "^\\s*(\\d+)\\s+\\S+\\s+$macro\$" $stat_text -> count]} {
      incr macro_count $count
    }
  }
  puts "\nsynth: [expr {$cell_count - $macro_count}] standard cells and $macro_count macros and blocks"
}
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Drop parameters from hardened blocks, whose views take none
if {[llength $synth_blackboxes] > 0} {
  set handle [open $build_dir/synth.v r]
  set netlist [read $handle]
  close $handle
  foreach module $synth_blackboxes {
    regsub -all "(\\m$module)\\s+#\\((?:\[^()\]|\\(\[^()\]*\\))*\\)" $netlist {\1} netlist
  }
  set handle [open $build_dir/synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
