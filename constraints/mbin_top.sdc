# Top constraints (ps, fF)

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

# Core clock, west edge
set core_period_ps [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
create_clock -name core_clk -period $core_period_ps [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Register clock, south edge
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan enable
# Hold scan_en at 0 in functional mode and at 1 in shift mode, because each mode times only its own path through the scan muxes and clock gates.
# Leave it free while the flow writes the Liberty view, so that the one view keeps the arcs of both modes.
# Leave it free in the flow too, so that repair buffers its fanout and fixes hold on the shift paths.
if {!$scan_en_free} {
  set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
# Leave the clock ports undriven while the flow writes the block's Liberty view, because the timing model would count the driver into every arc.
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

# Typical-only SRAM views
# Derate the staging and batch table macros by 10% each way (delays and check values), because their Liberty has a typical view only.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
# Check values (setup and hold) grow by 10% as well: OpenSTA applies -late to setup checks and -early to
# hold checks, so both take 1.10.
set_timing_derate -early -cell_check 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]

# Primitive port, west edge
set prim_inputs [get_ports {prim_valid prim_data*}]
set_input_delay {*}$core_reference -max 450 $prim_inputs
set_input_delay {*}$core_reference -min 0 $prim_inputs
set_output_delay {*}$core_reference -max 450 [get_ports prim_ready]
set_output_delay {*}$core_reference -min 0 [get_ports prim_ready]

# AXI4 write master, east edge
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_reference -max 550 $axi_inputs
set_input_delay {*}$core_reference -min 0 $axi_inputs
set_output_delay {*}$core_reference -max 550 $axi_outputs
set_output_delay {*}$core_reference -min 0 $axi_outputs

# Register port, south edge
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$reg_reference -max 4000 $csr_inputs
set_input_delay {*}$reg_reference -min 0 $csr_inputs
set_output_delay {*}$reg_reference -max 4000 $csr_outputs
set_output_delay {*}$reg_reference -min 0 $csr_outputs

# Scan chains, at a tenth of each clock's period on the tester side
# Chain 87 holds the register port's flops on reg_clk, and every other chain is on core_clk.
set reg_scan_in [get_ports {scan_in[87]}]
set reg_scan_out [get_ports {scan_out[87]}]
set core_scan_in [delete_from_list [get_ports scan_in*] $reg_scan_in]
set core_scan_out [delete_from_list [get_ports scan_out*] $reg_scan_out]
set_input_delay {*}$core_reference -max [expr {$core_period_ps / 10}] $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max [expr {$core_period_ps / 10}] $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$reg_reference -max 1000 $reg_scan_in
set_input_delay {*}$reg_reference -min 0 $reg_scan_in
set_output_delay {*}$reg_reference -max 1000 $reg_scan_out
set_output_delay {*}$reg_reference -min 0 $reg_scan_out
if {$scan_en_free} {
  set_input_delay {*}$core_reference -max [expr {$core_period_ps / 10}] [get_ports scan_en]
  set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
}

# Drop setup from scan_en in the flow's variant, because sign-off holds scan_en constant in both modes and the
# enable only ever changes between shift and capture. The flow leaves it free for buffering and for hold on the shift paths.
if {$flow_view && !$timing_view} {
  set_false_path -setup -from [get_ports scan_en]
}

# Register bridge crossings
# Bound every register-to-register path from reg_clk to core_clk by one core_clk period and drop its hold check, because reg_clk
# clocks only the register side of the bridge. These paths are the request into its synchronizer and the held address, write flag and data.
set reg_launch [all_registers -clock_pins -clock reg_clk]
set core_launch [all_registers -clock_pins -clock core_clk]
set reg_capture [all_registers -data_pins -clock reg_clk]
set core_capture [all_registers -data_pins -clock core_clk]
set_max_delay 1000 -ignore_clock_latency -from $reg_launch -to $core_capture
set_false_path -hold -from $reg_launch -to $core_capture

# Bound the return paths the same way. These are the acknowledge into its synchronizer and the read data, held while the acknowledge is high.
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to $reg_capture
set_false_path -hold -from $core_launch -to $reg_capture

# Reset inputs
# Time each reset against its own clock at the registers that it clears, its two-flop synchronizer and the port
# registers that fall with it: recovery bounds the release before the next edge, and removal after the edge before
# it. The assertion is asynchronous, and the release passes a synchronizer, so neither needs these checks to work;
# they are here so that the block's timing model can carry the reset pins as setup and hold against their clocks,
# which a parent checks as it checks any input. A maximum delay that ignores clock latency, as before, has no form in
# a model, and the model then read the setup of core_rst_n up to 41 ps below the routed top (runs/models.rst).
# The budgets are those of the nearest data ports: 450 ps for core_rst_n, as the primitive port on the west edge,
# and 4.0 ns for reg_rst_n, as the register port.
set_input_delay {*}$core_reference -max 450 [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]
set_input_delay {*}$reg_reference -max 4000 [get_ports reg_rst_n]
set_input_delay {*}$reg_reference -min 0 [get_ports reg_rst_n]
