# Slice outline, macros and pins

# Sum the synthesized areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Find the buffer macros by master and name
set macro_master fakeram_256x64
array unset slot
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master} {
    flow_error "unexpected macro [$inst getName] of [[$inst getMaster] getName]"
  }
  if {![regexp $macro_pattern [$inst getName] -> buffer bank half]} {
    flow_error "macro [$inst getName] does not match the buffer naming"
  }
  set slot($buffer,$bank,$half) $inst
}
if {[array size slot] != 8} {
  flow_error "expected 8 buffer macros, found [array size slot]"
}
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]

# Size the core for the target utilization at the planned aspect ratio
# The height is a whole number of rows and 0.024 um above a multiple of the M4 pitch, so rows = 4 mod 8.
set core_area [expr {$macro_area + $cell_area * $growth_factor / $target_utilization}]
set height_goal [expr {sqrt($core_area / $aspect_ratio)}]
set rows [expr {int(round(($height_goal / 0.27 - 4) / 8.0)) * 8 + 4}]
set min_rows [expr {int(ceil((2 * $macro_height + 4 * $macro_halo) / 0.27))}]
while {$rows < $min_rows} {
  incr rows 8
}
set die_height [expr {$rows * 0.27}]
set die_width [expr {ceil($core_area / $die_height / 0.432 - 1e-6) * 0.432}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um (%d rows)" \
  $cell_area $macro_area $die_width $die_height $rows]

# Inset the core by whole rows and sites, so that the edge rails keep their vias
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place each buffer as a 2 x 2 block with the pin edges facing one channel
# Bank 0 is the west column (MY), bank 1 the east column (R0), lo the north row.
set east_column_offset [expr {ceil(($macro_width + $macro_channel) / 0.432) * 0.432}]
set block_width [expr {$east_column_offset + $macro_width}]
set block_x(0) $core_x0
set block_x(1) [expr {$core_x1 - $block_width}]
set row_y(hi) [expr {ceil($core_y0 / 0.048) * 0.048}]
# Leave 0.96 um between the rows, because the lo macro's lowest pin (rd_out[0]) sits 0.048 um above its edge
# and a wire into it broke M4 spacing to an abutted hi macro.
set stack_gap 0.96
set row_y(lo) [expr {$row_y(hi) + $macro_height + $stack_gap}]
foreach buffer {0 1} {
  foreach bank {0 1} {
    foreach half {lo hi} {
      set inst $slot($buffer,$bank,$half)
      set x [expr {$block_x($buffer) + ($bank == 0 ? 0.0 : $east_column_offset)}]
      set orient [expr {$bank == 0 ? "MY" : "R0"}]
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y($half) * $dbu)}]
      $inst setPlacementStatus FIRM
    }
  }
}

# Place bin pins on the west edge at its north end, on M4 tracks
set pin_step [expr {$pin_pitch_tracks * 0.048}]
set pin_length 0.240
set west_pins [lsort -dictionary [lmap port [get_ports bin_*] {get_name $port}]]
set y [expr {floor(($die_height - 2.0) / 0.048) * 0.048 + 0.012}]
foreach name $west_pins {
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
  set y [expr {$y - $pin_step}]
}

# Place every other pin on the north edge over the middle band, on M5 tracks
set north_pins {}
foreach pattern {cfg_* len_* flush_* core_clk core_rst_n stat_* scan_*} {
  foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
    lappend north_pins $name
  }
}
set span [expr {[llength $north_pins] * $pin_step}]
set x [expr {floor(($die_width - $span) / 2.0 / 0.048) * 0.048 + 0.012}]
foreach name $north_pins {
  place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_height] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  set x [expr {$x + $pin_step}]
}
set placed [expr {[llength $west_pins] + [llength $north_pins]}]
if {$placed != [llength [get_ports *]]} {
  flow_error "placed $placed pins of [llength [get_ports *]]"
}
