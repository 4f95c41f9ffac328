# Slice constraints (ps, fF)

# Select the mode
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $sdc_mode"
}

# Select the Liberty view variant and the flow's own variant
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW) eq "1"}]
set flow_view [expr {[info exists ::env(FLOW_VIEW)] && $::env(FLOW_VIEW) eq "1"}]
set scan_en_free [expr {$timing_view || $flow_view}]

# Core clock, gated at the top
set core_period_ps [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
create_clock -name core_clk -period $core_period_ps [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# Hold scan_en at 0 in functional mode and at 1 in shift mode, because each mode times only its own path through the scan muxes and clock gates.
# Leave it free while the flow writes the Liberty view, so that the one view keeps the arcs of both modes.
# Leave it free in the flow too, so that repair buffers its fanout and fixes hold on the shift paths.
if {!$scan_en_free} {
  set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
# Leave the clock port undriven while the flow writes the slice's Liberty view, because the timing model would count the driver into every arc.
# The routed views leave every input undriven at a 35 ps transition, since the parent drives the pins with its own
# cells: written with the driver, the top's model counted 47 ps of BUFx4 delay into the setup and hold of each input
# with a long wire. The transition lies midway in the 10 to 60 ps that the model comparison covers, as the setup and
# hold values are single numbers. The placed views keep their drivers, so that the top's floorplan and placement read
# the slice's view as at release 1.0.
set driven_ports [all_inputs]
if {$timing_view} {
  set driven_ports [all_inputs -no_clocks]
}
if {$timing_view && [info exists ::env(VIEW_INPUTS)] && $::env(VIEW_INPUTS) eq "undriven"} {
  set_input_transition 35 $driven_ports
  set driven_ports {}
}
if {[llength $driven_ports] > 0} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_ports
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Typical-only SRAM view
# Derate the 256x64 macro by 10% each way (delays and check values), because its Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
# Check values (setup and hold) grow by 10% as well: OpenSTA applies -late to setup checks and -early to
# hold checks, so both take 1.10.
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# Bin input, west edge
set bin_inputs [get_ports {bin_valid bin_x_min* bin_x_max* bin_y_min* bin_y_max* bin_hit bin_prim bin_close bin_width_m1* bin_height_m1*}]
set_input_delay {*}$core_reference -max 450 $bin_inputs
set_input_delay {*}$core_reference -min 0 $bin_inputs
set_output_delay {*}$core_reference -max 400 [get_ports bin_ready]
set_output_delay {*}$core_reference -min 0 [get_ports bin_ready]

# Length and flush outputs, north edge
set flush_outputs [get_ports {len_valid len_units* flush_valid flush_data* flush_units* flush_last}]
set_output_delay {*}$core_reference -max 400 $flush_outputs
set_output_delay {*}$core_reference -min 0 $flush_outputs
set_input_delay {*}$core_reference -max 450 [get_ports {len_ready flush_ready}]
set_input_delay {*}$core_reference -min 0 [get_ports {len_ready flush_ready}]

# Configuration, reset and status
set control_inputs [get_ports {cfg_slice* core_rst_n}]
set_input_delay {*}$core_reference -max 450 $control_inputs
set_input_delay {*}$core_reference -min 0 $control_inputs
set_output_delay {*}$core_reference -max 400 [get_ports stat_idle]
set_output_delay {*}$core_reference -min 0 [get_ports stat_idle]

# Scan chains, at a tenth of the period on the tester side
set scan_budget_ps [expr {$core_period_ps / 10}]
set_input_delay {*}$core_reference -max $scan_budget_ps [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max $scan_budget_ps [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
if {$scan_en_free} {
  set_input_delay {*}$core_reference -max [expr {$timing_view ? 450 : $scan_budget_ps}] [get_ports scan_en]
  set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
}

# Drop setup from scan_en in the flow's variant, because sign-off holds scan_en constant in both modes and the
# enable only ever changes between shift and capture. The flow leaves it free for buffering and for hold on the shift paths.
# Timed at 1 GHz, its setup misses led the repair at global route to strip the enable tree's buffers (316 pins over
# the slew limit on the first routed slice, runs/signoff_first.rst).
if {$flow_view && !$timing_view} {
  set_false_path -setup -from [get_ports scan_en]
}
