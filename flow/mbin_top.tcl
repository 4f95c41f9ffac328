# Top settings

# Synthesis
set synth_blackboxes {mbin_slice}
# Registers stay out of the memories' read ports: merged into the write data FIFO's read port, the read pointer came
# back from memory mapping as an unnamed copy that drove all 128 write data bits (_48043_ on the top of c1fd432).
set synth_options {-nordff}

# Slice views
# Placement reads the placed slice's views, and the clock tree on reads the routed slice's, named by SLICE_VIEWS.
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/mbin_slice"}]
set extra_lefs [list $slice_views/mbin_slice.lef]
set extra_libs [list $slice_views/mbin_slice_CORNER.lib]

# Floorplan
# The slice channels are 10.8 um across and 9.72 or 11.88 um along, so that copies land at x = k 0.432 and y = k 2.16 um.
set aspect_ratio 2.0
set target_utilization 0.54
set growth_factor 1.13
set core_margin 2.16
set slice_channel_x 10.8
set slice_channel_y_max 12.0
set min_west_strip 21.6
set macro_halo 2.0
set slice_pattern {^u_slice([0-3])$}
set staging_pattern {u_staging_(lo|hi)[./]u_macro$}
set table_pattern {u_batch_table[./]u_macro$}
set edge_pin_layer M4
set south_pin_layer M5
set pin_pitch_tracks 4
set min_routing_layer M2
set max_routing_layer M7
set routing_layers {M1 M2 M3 M4 M5 M6 M7}

# Power grid
set supply_pin_layer M9

# Scan
# The top's own chains are scan_in[64] to [87]; the last one is the reg_clk chain.
set scan_exclude_pattern {sync_stage1|rst_stage[12]_n}
set core_chains {}
for {set chain 64} {$chain < 87} {incr chain} {
  lappend core_chains [list scan_in\[$chain\] scan_out\[$chain\]]
}
set scan_chains_by_clock [list core_clk $core_chains reg_clk [list [list {scan_in[87]} {scan_out[87]}]]]

# Placement
# Taps every 25 um keep every cell within the kit's 30 um of a tap, beside macros too.
set tap_pitch 25
set place_density 0.55

# The legalizer's reach in um: 65 um either way, because the vertical channel has no rows beside the slices and a
# repair buffer that falls there has its nearest legal site in the centre channel or a strip.
set legalize_displacement {65 65}

# Register groups held in their strips while the global placer runs
# With the channels kept free of logic, the placer put the intake in the east strip, so that the primitive port and the
# four bin words crossed the centre channel, and the receive length FIFOs of slices 0 and 2 in the west strip, 300 um
# from the merger (-537 ps at placement). The intake's registers are held in the west strip beside the west slices' bin
# pins, the length FIFOs' registers in the east strip beside the merger.
# The AXI write data registers followed the staging macros' pins over 100 um, so that axi_wready's load enable ran
# through a chain of twelve buffers (-153 ps at global route, runs/top_grt.rst). They are held in a 44 um band beside
# the macros, level with the write data pins.
# The write channel's control registers (the write queue, beat and table counts, the staging FIFO's count and read
# pointer, axi_wvalid and axi_wlast) follow axi_wready's load enable. The placer put them with the burst planner at the
# strip's south end, 150 um of wire from the axi_wready pin (runs/top_closure.rst). They are held beside the write
# data band, level with the write channel's pins.
# The write data FIFO's and the staging FIFO's read pointer copies (u_axi_wr.table_select,
# u_axi_wr.u_data_staging.fifo_select) each select 32 bits of write data and are held in the write data band.
# The east strip's registers of the intake's open, close and batch flag, and those of the completion and the table's
# entry flag that go back to the intake, are held at the strip's west edge, level with the centre channel. Free, the
# completion's register and the table's flag followed the intake's copies into the west strip, so that the logic in
# front of them crossed the top (-79.9 ps and -62.6 ps at placement, runs/top_margin.rst).
# The intake's output registers (open_event, close_event, the batch settings and flag, slice_wake) carry the names of
# the top's nets, not the intake's, and are held with it: free, the open and close registers followed their captures
# into the east strip, so that the intake's close logic crossed the top in front of them (-26.0 ps at placement on the
# top of e62f958, runs/top_margin.rst, run J).
# The primitive port's ready register and the core reset's synchronizer are held beside the west edge's pins. Free,
# the raw reset's net drew them to the east edge with axi_bready_reg, and the intake's ready logic reached its
# register through 280 ps of wire (-20.3 ps at placement).
# The AXI reset flag (axi_bready_reg) gates axi_awvalid and axi_wvalid and drives axi_bready: once its set pin had a tie
# cell of its own, the raw reset's net drew it west and its paths to the east ports missed by 134 ps at placement. It is
# held beside the east edge's AXI pins.
# The registers that core_clk still reaches without a gate outside the intake (the slice gates' enable registers, the
# reset registers of the west strip and the slices, and the bridge's request synchronizer) are held in the west strip
# with the intake, so that the free registers' tree stays there. With 14 of its 137 registers in the centre and east,
# that tree spanned the die and drew 1.2 mW in idle, more than the whole tree of release 1.1.1 (build B,
# runs/release_1_2.rst).
proc register_anchors {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cluster_x0 1e12
  set cluster_x1 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mbin_slice"} {
      set cluster_x0 [expr {min($cluster_x0, [[$inst getBBox] xMin])}]
      set cluster_x1 [expr {max($cluster_x1, [[$inst getBBox] xMax])}]
    }
  }
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  set west_x0 [expr {[$core xMin] / double($dbu) + 1.0}]
  set west_x1 [expr {$cluster_x0 / double($dbu) - 1.0}]
  set east_x0 [expr {$cluster_x1 / double($dbu) + 1.0}]
  set staging_x0 1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set staging_x0 [expr {min($staging_x0, [[$inst getBBox] xMin] / double($dbu))}]
    }
  }
  return [list \
    [list {^(axi_w(data|strb)|u_axi_wr[./](table_select|u_data_staging[./]fifo_select))} [expr {$staging_x0 - 24.0}] [expr {$middle_y - 22.0}] \
      [expr {$staging_x0 - 2.0}] [expr {$middle_y + 22.0}]] \
    [list {^(u_axi_wr[./](wq_|w_beat|table_count|table_read|u_data_staging[./]fifo_(count|read))|axi_w(valid|last)_reg)} \
      [expr {$staging_x0 - 34.0}] [expr {$middle_y + 4.0}] [expr {$staging_x0 - 26.0}] [expr {$middle_y + 20.0}]] \
    [list {^(u_intake[./]|(open_(event|flag|width_m1|height_m1|awcache|awprot)|close_event|slice_wake)[^a-z])} $west_x0 \
      [expr {$middle_y - 40.0}] $west_x1 [expr {$middle_y + 40.0}]] \
    [list {^u_merge[./]g_receive.*[./]u_len_fifo[./]} $east_x0 [expr {$middle_y - 20.0}] \
      [expr {$east_x0 + 10.0}] [expr {$middle_y + 20.0}]] \
    [list {^(open_fire|close_fire|open_seen|open_status|slot_free|entry_ready)_reg$} $east_x0 [expr {$middle_y - 20.0}] \
      [expr {$east_x0 + 10.0}] [expr {$middle_y + 20.0}]] \
    [list {^(u_slice_clock[./]g_slice_gate.*[./]enable_reg|u_core_reset_tree[./]g_region\\?\[[01]\\?\][./]region_rst_n_reg|u_bridge_core[./](u_req_sync[./].*|req_sync_reg))$} \
      $west_x0 [expr {$middle_y - 20.0}] $west_x1 [expr {$middle_y + 20.0}]] \
    [list {^(prim_ready_reg|core_rst_sync_n_reg|u_core_reset_tree[./]u_sync[./].*)$} [expr {[$core xMin] / double($dbu) + 1.0}] \
      [expr {$middle_y - 10.0}] [expr {[$core xMin] / double($dbu) + 10.0}] [expr {$middle_y + 10.0}]] \
    [list {^axi_bready_reg$} [expr {[$core xMax] / double($dbu) - 10.0}] [expr {$middle_y - 10.0}] \
      [expr {[$core xMax] / double($dbu) - 1.0}] [expr {$middle_y + 10.0}]]]
}

# Slice clock gates beside the slices' clock pins, held there while the global placer runs
# Each gate sits on the early branch of the tree, ahead of its slice's own insertion delay, so its enable has about half
# a period from registers on the late branch. The placer put the gates of slices 1 and 3 at the east end of the centre
# channel, 140 um from their pins, and the enable path from the west strip missed by 98 ps at SS with 0.54 ns of slew
# on the gated clock (runs/top_route.rst). Each gate now goes in the centre channel's row next to its slice's pin.
proc place_level_cells {block} {
  set dbu [$block getDbUnitsPerMicron]
  set site_width 0.054
  set row_height 0.27
  set placed {}
  foreach index {0 1 2 3} {
    set slice [$block findInst u_slice$index]
    set gate ""
    foreach inst [$block getInsts] {
      if {[regexp [format {^u_slice_clock[./]g_slice_gate\\?\[%d\\?\][./]u_gate[./]u_icg$} $index] [$inst getName]]} {
        set gate $inst
      }
    }
    if {$slice eq "NULL" || $gate eq ""} {
      flow_error "no slice $index or no clock gate for it"
    }
    lassign [[$slice findITerm core_clk] getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]
    set width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
    set x [expr {round(($pin_x - $width / 2.0) / $site_width) * $site_width}]
    if {[$slice getOrient] eq "MX"} {
      set y [expr {floor($pin_y / $row_height + 1e-6) * $row_height - $row_height}]
    } else {
      set y [expr {ceil($pin_y / $row_height - 1e-6) * $row_height}]
    }
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus FIRM
    lappend placed $gate
    puts [format "report: %s held at %.3f %.3f um beside its slice's clock pin" [$gate getName] $x $y]
  }
  return $placed
}
set setup_margin 0.0

# Clock tree
# The slices sit on the builder's macro tree, which reaches their clock pins early by their own insertion delay.
set timing_corners {SS FF}
set clock_root_buffer BUFx12_ASAP7_75t_$primary_tag
set clock_buffers [list BUFx4_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag BUFx12_ASAP7_75t_$primary_tag]
set sram_clock_buffer BUFx8_ASAP7_75t_$primary_tag
# Leaf clusters of 30 um at most, as in the slice, where 50 um leaves broke the 60 ps clock slew limit at TT.
set clock_cluster_size 16
set clock_cluster_diameter 30
set clock_setup_margin 0.0
set eco_setup_margin 40.0
# Up to two ECO rounds, the second for what the first round's reroute gave back. Second rounds had stopped in the
# incremental global route (signal 11 after ef09e6f, GRT-0703 on c1fd432), which the ECO no longer runs.
set eco_rounds 2
# Port registers more than 5 ps before the clock's mean arrival get a clock buffer in the ECO. The AXI registers sat
# 50 to 80 ps early after the tree, and the port budgets count from a register about 40 ps after the mean.
set port_register_tolerance 5.0
# No register is clocked late on purpose. Behind the skid register, axi_wready reaches only the load enables of the
# write data, last, valid and skid flags, through one gate. The 40 ps of useful skew that the counts once needed there
# (runs/top_closure.rst) put a 130 ps hold cell on the top's worst setup path after sign-off on d514378, and on 3dcc81d
# it stopped the ECO's hold repair at +9.7 ps at FF on axi_wdata[68]_reg (runs/top_margin.rst). The empty list keeps
# the clock tree stage's alignment of the early port registers.
set late_port_registers {}
set late_port_step 25.0
# The registers on the raw resets are left where the tree puts them, although the resets now carry a budget for their
# recovery and removal checks. Counted as port registers, the reset synchronizer's output register was delayed with
# them, and the slice gates' enable paths that it starts lost 80 ps in the ECO (runs/top_route.rst).
set unbudgeted_ports {core_rst_n reg_rst_n}
# Hold is repaired 25 ps beyond zero, because flat timing across the hierarchy read the top's bin words into slice 0's
# input registers 17.7 ps short at SS and 4.6 ps at FF where the top, timed against the slice's Liberty view with 6 ps
# of margin, read them met (scripts/flat_timing.sh on the levels of a54f3bb).
set hold_margin 25.0
# Hold repair leaves 30 ps of setup on every path it delays, more than the 24 ps that the ECO's reroute gave back. A
# 129 ps hold cell that the ECO put where a setup-critical branch shares its net with a local branch that needed hold
# (hold8622 on the top of c1fd432, repaired with no setup margin) left that path -16.7 ps after the reroute.
set hold_setup_margin 30.0
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing
# Slew is repaired 30% below the limit: two 160 and 190 um nets that the ECO's reroute put on M2 and M3 reached 0.34 and
# 0.36 ns of slew at the next buffer against 0.32 ns (wire2473/A, wire2679/A on the top of a906073), 27% more than the
# ECO's repair, with a margin of 10%, had left on their earlier routes. A longest wire of 100 um for the repair instead
# kept the global route stage in slew repair for over 15 minutes, legalizing the whole top again and again, where the
# stage had taken 10 minutes in all; that run was stopped.
set repair_slew_margin 30
# The upper layers keep more of their tracks, because the centre channel is the only horizontal way past the slices.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.10 M7 0.10}

# Checks
# The 2:1 outline leaves the strips sparse, so only a ceiling applies.
set utilization_min_pct 0.0
set utilization_max_pct 70.0
set expected_orientations {{^u_slice[01]$} R0 {^u_slice[23]$} MX {u_staging_} R0 {u_batch_table} R0}
set pin_rules {prim_* west M4 core_* west M4 axi_* east M4 * south M5}
set mirrored_pin_layers {M4 M5}
set max_chain_length 300
set hardened_blocks {mbin_slice}
set max_block_channel 12.0

# Build the clock tree on the top's own trunk
# flow/cts.tcl calls the builder once for the whole clock. At the top that call builds the trunk of flow/clock_trunk.tcl
# instead, which runs the builder only below the trunk's taps (runs/clock_tree.rst). The trunk's balancing leaves the
# placement parasitics updated edit by edit, and insert_buffer then stops on the next net that the stage connects
# (EST-0104), so each later insert_buffer of the stage estimates them again first.
set clock_trunk 0

# Keep registers off the tree's branch nets
# The global router keeps a clock net on M4 and above only while it drives no register; a net with a register is routed
# as a leaf, from M2 up. The builder hung single registers (the slice gates' enable registers, one context register)
# straight on branch nets that run 110 um from the centre channel to the west strip. Routed on M2, one such net clocked
# the intake 165 ps late at FF after global route (run J, runs/top_margin.rst). Each such register gets a leaf buffer
# of its own at its pin, so that every branch net drives buffers and gates alone.
proc separate_branch_registers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      } else {
        lappend registers $iterm
      }
    }
    if {$buffers < 2 || [llength $registers] == 0} {
      continue
    }
    foreach iterm $registers {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] found x y
      estimate_parasitics -placement
      insert_buffer -buffer_cell [lindex $::clock_buffers 0] -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_branch_$index -net_name clknet_branch_$index
      puts "report: [get_full_name $pin] moved off branch net [$net getName] behind clkbuf_branch_$index"
      incr index
    }
  }
  puts "report: $index registers moved off branch nets"
}

# Take delay out of the free registers' tree
# The builder puts the registers that core_clk reaches without a gate on a tree of their own behind a chain of delay
# buffers, sized to the gated branches' insertion. That tree spans the die for about 150 registers, and the repeaters
# that the builder adds to its long wires afterwards clocked the pin registers 58 to 62 ps after the mean at SS, past
# sign-off's port skew limit (release 1.2's first build, runs/release_1_2.rst). Delay buffers are taken out of the chain
# until the free port registers' median offset is within half a buffer of the mean. Early ones are then delayed by
# the clock tree stage's port register alignment.
proc free_port_offsets {root_net corner} {
  set block [ord::get_db_block]
  set registers {}
  set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_*]
  set inputs [lmap port $inputs {expr {$port in $::unbudgeted_ports ? [continue] : $port}}]
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_*]
  foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -flat -only_cells] {
    lappend registers [get_full_name $cell]
  }
  foreach cell [get_fanin -to [get_ports $outputs] -startpoints_only -flat -only_cells] {
    lappend registers [get_full_name $cell]
  }
  set mean [mean_clock_arrival core_clk $corner]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set offsets {}
  dict for {pin corners} $latencies {
    if {[get_full_name [get_cells -of_objects $pin]] ni $registers || ![dict exists $corners $corner]} {
      continue
    }

    # Keep the registers whose clock comes through the free tree's root
    set net [[sta::sta_to_db_pin $pin] getNet]
    set free 0
    for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
      if {[$net getName] eq $root_net} {
        set free 1
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set net NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$free} {
      lappend offsets [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean}]
    }
  }
  return [lsort -real $offsets]
}

proc trim_free_tree_delay {block corner} {
  set root_net core_clk_regs
  set net [$block findNet $root_net]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    flow_error "no free register tree $root_net after the clock tree"
  }

  # Collect the delay chain ahead of the free tree's root buffer
  set chain {}
  set inst [[$net getFirstOutput] getInst]
  while 1 {
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]] || [llength [$input getITerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
  }
  if {[llength $chain] == 0} {
    puts "report: no delay chain ahead of $root_net"
    return
  }

  # Measure the free port registers against the mean
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set offsets [free_port_offsets $root_net $corner]
  if {[llength $offsets] == 0} {
    flow_error "no port register on the free tree $root_net"
  }
  set median [lindex $offsets [expr {[llength $offsets] / 2}]]
  set first [get_pins [[lindex $chain end] getName]/A]
  set last [get_pins [[lindex $chain 0] getName]/Y]
  set step [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / [llength $chain]}]
  set count [expr {min([llength $chain], max(0, int(floor($median / $step + 0.5))))}]
  puts [format "report: %d free port registers, median %.1f ps after the mean at %s, %d delay buffers of %.1f ps ahead of %s" \
    [llength $offsets] $median $corner [llength $chain] $step $root_net]

  # Join each removed buffer's input and output nets
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    puts "report: [$inst getName] taken out of the free tree's delay chain"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
  set offsets [free_port_offsets $root_net $corner]
  puts [format "report: free port registers from %.1f to %.1f ps off the mean at %s, median %.1f ps" [lindex $offsets 0] \
    [lindex $offsets end] $corner [lindex $offsets [expr {[llength $offsets] / 2}]]]
}

if {!$clock_trunk && [info commands clock_tree_synthesis] ne "" && [info commands builder_clock_tree_synthesis] eq ""} {
  rename clock_tree_synthesis builder_clock_tree_synthesis
  proc clock_tree_synthesis {args} {
    builder_clock_tree_synthesis {*}$args
    separate_branch_registers [ord::get_db_block]

    # Trim at the stage's next legalize, once the SRAM clock pins hang on their leaves
    # The trim estimates parasitics, and an estimate ahead of the stage's reconnection of those pins stopped its
    # insert_buffer with EST-0104.
    rename ::legalize ::legalize_before_trim
    proc ::legalize {} {
      rename ::legalize {}
      rename ::legalize_before_trim ::legalize
      trim_free_tree_delay [ord::get_db_block] $::slow_corner
      legalize
    }
  }
}
if {$clock_trunk && [info commands clock_tree_synthesis] ne "" && [info commands builder_clock_tree_synthesis] eq ""} {
  rename clock_tree_synthesis builder_clock_tree_synthesis
  proc clock_tree_synthesis {args} {
    uplevel #0 {source flow/clock_trunk.tcl}
    rename ::insert_buffer ::builder_insert_buffer
    proc ::insert_buffer {args} {
      estimate_parasitics -placement
      builder_insert_buffer {*}$args
    }
  }
}
