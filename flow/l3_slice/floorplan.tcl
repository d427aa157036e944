# l3_slice floorplan: outline, SRAMs, keep-outs and west-edge pins
source $::env(PROJECT_ROOT)/flow/common/asap7.tcl
source $::env(PROJECT_ROOT)/flow/l3_slice/settings.tcl
set_thread_count 4

read_db $::env(SLICE_BUILD)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan outputs
# The RTL ties scan_out low until placement stitches the chains. The tie and its buffers go here,
# before any timing is built, so that nothing is left driving a net named like the port.
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
for {set chain 0} {$chain < 8} {incr chain} {
  free_scan_output $block $chain
}

proc snap {value grid {direction down}} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  return [expr {round($steps * $grid * 1000) / 1000.0}]
}

# Core size
# The outline was fixed at RTL freeze, from the frozen netlist's cells, taps and macros at 53% and
# a core 1.5 times as tall as wide. The starting utilization of this netlist is printed beside it.
# Taps are estimated as one every 50 um of row (they alternate between rows 25 um apart) and about
# four row ends a row.
set core_width 141.696
set core_height 213.840
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set taps [expr {$core_height / $row_height * ($core_width / 50.0 + 4)}]
puts [format "cells %.0f um2, macros %.0f um2, taps %.0f um2 (%.0f), core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area [expr {$taps * $tap_area}] $taps $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAM masters
set tag_width [expr {[[[ord::get_db] findMaster $tag_master] getWidth] / double($dbu)}]
set tag_height [expr {[[[ord::get_db] findMaster $tag_master] getHeight] / double($dbu)}]
set data_width [expr {[[[ord::get_db] findMaster $data_master] getWidth] / double($dbu)}]
set data_height [expr {[[[ord::get_db] findMaster $data_master] getHeight] / double($dbu)}]

# Data SRAM columns
# Two face-to-face pairs a row: MY, a channel for the pair's read multiplexer and write data, then R0.
# The second pair stands against the east edge, and the pairs stand back to back.
set column_x(3) [snap [expr {$core_right - $data_width}] $site_width]
set column_x(2) [snap [expr {$column_x(3) - $pair_channel - $data_width}] $site_width]
set column_x(1) [snap [expr {$column_x(2) - $pair_gap - $data_width}] $site_width]
set column_x(0) [snap [expr {$column_x(1) - $pair_channel - $data_width}] $site_width]
set logic_edge [expr {$core_left + $logic_column}]
if {$column_x(0) < $logic_edge} {
  error "data SRAMs reach into the logic column: the core is too narrow"
}

# Data SRAM rows: bank 0 against the south edge, bank 1 against the north edge, and the channel
# between them leads to the logic column.
set row_y(0) [snap $core_bottom $macro_grid_y up]
set row_y(1) [snap [expr {$core_top - $data_height}] $macro_grid_y]
if {$row_y(1) - $row_y(0) - $data_height < 2 * $macro_halo} {
  error "data SRAM rows overlap: the core is too short"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $data_master} continue
  set way [sram_index $inst]
  lassign [lsearch -inline -index 0 $data_plan $way] way row column orientation
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $row_y($row)] \
    -orientation $orientation -exact
}

# Tag SRAMs
# One column on the east side of the logic column, pins west toward the tag logic. Tags 0 and 1 stand
# beside bank 0 and tags 2 and 3 beside bank 1, which leaves the channel's mouth open.
set tag_x [snap [expr {$logic_edge - $tag_width}] $site_width]
set tag_y(1) [snap [expr {$row_y(0) + $data_height - $tag_height}] $macro_grid_y]
set tag_y(0) [snap [expr {$tag_y(1) - $tag_gap - $tag_height}] $macro_grid_y]
set tag_y(2) [snap $row_y(1) $macro_grid_y up]
set tag_y(3) [snap [expr {$tag_y(2) + $tag_height + $tag_gap}] $macro_grid_y up]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tag_master} continue
  set tag [sram_index $inst]
  place_macro -macro_name [$inst getName] -location [list $tag_x $tag_y($tag)] -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "[$inst getName] has no place in the plan"
  }
}

# Keep-outs
# Rows are cut around every SRAM by the halo, so no cell stands at a macro's edge.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Between the tag column and the back of the first data pair only short row pieces remain, walled in
# by macros on both sides. Cells there could reach their nets only over the macros, so the pieces are
# removed.
set sliver_left [expr {round($logic_edge * $dbu)}]
set sliver_right [expr {round($column_x(0) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $sliver_left && [$box xMax] <= $sliver_right} {
    odb::dbRow_destroy $row
  }
}

# The face-to-face channels hold each pair's read multiplexer and write fan-out. Holding them to half
# density leaves room for the wires at the channel mouths and the hold buffers at the SRAM inputs.
foreach row {0 1} {
  foreach pair {0 2} {
    set left [expr {$column_x($pair) + $data_width}]
    create_blockage -region [list $left $row_y($row) [expr {$left + $pair_channel}] \
      [expr {$row_y($row) + $data_height}]] -max_density 50
  }
}

# Pins
# Every signal pin is on the west edge, south to north, alternating M4 and M6; clk_core takes the
# middle of the edge and the others spread evenly on each side of it.
set pins [ordered_pins $block]
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - [llength $pins]}] ports are missing from the pin order"
}
set clock_index [lsearch -exact $pins $clock_pin]
set middle [expr {$die_height / 2}]
set lowest [expr {$core_bottom + 1.0}]
set highest [expr {$core_top - 1.0}]
set south_step [expr {($middle - $lowest) / $clock_index}]
set north_step [expr {($highest - $middle) / ([llength $pins] - 1 - $clock_index)}]
set track_offset(M4) 0.012
set track_pitch(M4) 0.048
set track_offset(M6) 0.016
set track_pitch(M6) 0.064
set pin_width(M4) 0.024
set pin_width(M6) 0.032
set pin_length 0.288

# An M6 pin on the track of a supply strap could not leave the edge on M6, so it goes on M4.
proc under_strap {y} {
  global m6_straps core_bottom
  lassign $m6_straps width spacing pitch offset
  set start [expr {$core_bottom + $offset + floor(($y - $core_bottom - $offset + 0.1) / $pitch) * $pitch}]
  return [expr {$y > $start - 0.1 && $y < $start + 2 * $width + $spacing + 0.1}]
}

set index 0
foreach pin $pins {
  if {$index < $clock_index} {
    set y [expr {$lowest + $index * $south_step}]
  } else {
    set y [expr {$middle + ($index - $clock_index) * $north_step}]
  }
  set layer [expr {$pin eq $clock_pin ? $clock_pin_layer : [lindex $pin_layers [expr {$index % 2}]]}]
  if {$layer eq "M6" && [under_strap $y]} {
    set layer M4
  }
  set y [expr {$track_offset($layer) + [snap [expr {$y - $track_offset($layer)}] $track_pitch($layer)]}]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length $pin_width($layer)]
  incr index
}

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $::env(SLICE_BUILD)/2_floorplan.odb
