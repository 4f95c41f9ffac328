# Slice settings

# Synthesis
set synth_blackboxes {}
set synth_options {}
set extra_lefs {}
set extra_libs {}

# Floorplan
# The growth factor covers taps, scan flops, the clock tree and every repair on top of the synthesized area, as measured
# on the routed slice after its ECO (3,085.8 to 3,760.7 um2, 1.219), with 1.6 points more for the core's inset rows.
set aspect_ratio 1.4
set target_utilization 0.54
set growth_factor 1.25
set core_margin_x 0.432
set core_margin_y 0.54
set macro_halo 2.0
set macro_channel 10.0
set macro_pattern {u_buf([01])_bank([01])_(lo|hi)[./]u_macro$}
set west_pin_layer M4
set north_pin_layer M5
set pin_pitch_tracks 4
set min_routing_layer M2
set max_routing_layer M6
set routing_layers {M1 M2 M3 M4 M5 M6}

# Power grid
set supply_pin_layer M6

# Scan
set scan_exclude_pattern {sync_stage1|rst_stage[12]_n}
set scan_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_chains [list scan_in\[$chain\] scan_out\[$chain\]]
}
set scan_chains_by_clock [list core_clk $scan_chains]

# Placement
# Taps every 25 um keep every cell within the kit's 30 um of a tap, beside macros too.
set tap_pitch 25
set place_density 0.62
# The legalizer's reach in um: the placer's default of 500 sites and 100 rows.
set legalize_displacement {27 27}

# The global placer places every register freely.
proc register_anchors {block} {
  return {}
}
set setup_margin 0.0

# Clock tree
# Hold is repaired 8 ps beyond zero at both corners, because flat timing at the top reads hold inside a block a few ps
# worse. The first routed slice lost 11 ps of hold from global to detailed route (runs/signoff_first.rst); the ECO stage
# repairs that on the extracted wires.
set timing_corners {SS FF}
set clock_root_buffer BUFx12_ASAP7_75t_$primary_tag
set clock_buffers [list BUFx4_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag BUFx12_ASAP7_75t_$primary_tag]
set sram_clock_buffer BUFx8_ASAP7_75t_$primary_tag
# Leaf clusters of 30 um at most, because a 50 um leaf of 21 flops gave 78 ps of clock slew at TT (limit 60) on the first
# routed slice.
set clock_cluster_size 16
set clock_cluster_diameter 30
set clock_setup_margin 0.0
# The ECO repairs 60 ps above zero on the routed wires, since routing every net again gave back 48 to 58 ps (runs/slice_eco.rst),
# and runs up to three rounds: the second round's reroute gave back less than the first.
set eco_setup_margin 60.0
set eco_rounds 3
set hold_margin 8.0
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# Checks
set utilization_min_pct 50.0
set utilization_max_pct 58.0
set expected_orientations {{u_buf[01]_bank0_} MY {u_buf[01]_bank1_} R0}
set pin_rules {bin_* west M4 * north M5}
# Slices are mirrored about x only (MX), the top about either axis.
set mirrored_pin_layers {M4}
set max_chain_length 300
set hardened_blocks {}
set max_block_channel 12.0
