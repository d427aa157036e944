# Quadrant floorplan
source flow/l3_quadrant/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $slice_view/l3_slice.lef
read_libraries SS
read_verilog $build/1_synth.v
link_design l3_quadrant

# Scan outputs of the spine
# The RTL ties the spine's scan_out bits low until placement stitches its chains. The tie and its
# buffers go here, before any timing is built, so that nothing is left driving a net named like the
# port. The slices drive the other bits.
source flow/common/scan.tcl
for {set chain 32} {$chain < 36} {incr chain} {
  free_scan_output [ord::get_db_block] $chain
}
read_sdc flow/l3_quadrant/l3_quadrant.func.sdc

# Outline
# The slices stand in two columns either side of the spine, above the south I/O channel that holds the
# port registers. Heights snap to the 0.27 um rows and widths to the 0.054 um sites, so that the
# mirrored slices land on the same tracks.
set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster l3_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set spine_width 56.0
set io_height 20.0
set slice_channel 9.5
set pin_margin 1.08

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

set east_x [snap [expr {$slice_width + $spine_width}] 0.054]
set south_y [snap [expr {$pin_margin + $io_height}] 0.27]
set north_y [snap [expr {$south_y + $slice_height + $slice_channel}] 0.27]
# place_macro may move a slice by up to one M4/M6 track period to put its pins on track, so the
# channel between north and south slices is planned a little under its 10 um limit.
set die_width [snap [expr {$east_x + $slice_width}] 0.054]
set die_height [snap [expr {$north_y + $slice_height + 0.2}] 0.27]

# The core stops just above the south edge, so that no supply strap runs over the pins there.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $pin_margin $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Slices
# u_slice0 and u_slice1 are mirrored (MY) so that every slice faces the spine with its pin edge.
set places [dict create \
    u_slice0 [list 0 $south_y MY] \
    u_slice1 [list 0 $north_y MY] \
    u_slice2 [list $east_x $north_y R0] \
    u_slice3 [list $east_x $south_y R0]]
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l3_slice"} continue
    set name [$inst getName]
    if {![dict exists $places $name]} { error "l3_slice instance $name has no place in the floorplan" }
    lassign [dict get $places $name] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    lappend found $name
}
if {[llength $found] != 4} { error "found [llength $found] slices: $found" }
set gap [ord::dbu_to_microns [expr {[[[$block findInst u_slice1] getBBox] yMin] - [[[$block findInst u_slice0] getBBox] yMax]}]]
if {$gap > 10.0} { error "the channel between north and south slices is $gap um" }

# Keep-outs
# Nothing of the top belongs between the north and south slices, nor in the sliver of rows that
# track alignment leaves above the north slices, so the rows there are cut away.
proc cut_rows_at {block box} {
    foreach row [$block getRows] {
        set rowbox [$row getBBox]
        if {[$rowbox yMin] >= [$box yMax] || [$rowbox yMax] <= [$box yMin]
            || [$rowbox xMin] >= [$box xMax] || [$rowbox xMax] <= [$box xMin]} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$rowbox yMin]
        set origin [$rowbox xMin]
        set resume [expr {$origin + (max(0, [$box xMax] - $origin) + $step - 1) / $step * $step}]
        set pieces [list [list $origin [$box xMin]] [list $resume [$rowbox xMax]]]
        odb::dbRow_destroy $row
        set part 0
        foreach piece $pieces {
            lassign $piece low high
            set count [expr {($high - $low) / $step}]
            if {$count < 1} continue
            odb::dbRow_create $block ${name}_$part $site $low $y $orient HORIZONTAL $count $step
            incr part
        }
    }
}

# The rows under the slices go as well, with one row and ten sites beside each slice, so that the
# top's followpin rails stop short of the slices' pin strips and own rails.
set halo_x [ord::microns_to_dbu 0.54]
set halo_y [ord::microns_to_dbu 0.27]
set boxes [dict create]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set box [[$block findInst $name] getBBox]
    dict set boxes $name $box
    cut_rows_at $block [odb::new_Rect [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set core [$block getCoreArea]
foreach {south north} {u_slice0 u_slice1 u_slice3 u_slice2} {
    set low [dict get $boxes $south]
    set high [dict get $boxes $north]
    cut_rows_at $block [odb::new_Rect [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
    if {[$high yMax] < [$core yMax]} {
        cut_rows_at $block [odb::new_Rect [$high xMin] [$high yMax] [$high xMax] [$core yMax]]
    }
}

# Pins
# Every top pin is on the south edge, west to east in the order below, on M5 and M7 in turn.
# clk_core sits at the south end of the spine's centre line, and the pins on either side of it
# are spread evenly over their half of the edge.
set order {
    ring_snp_valid ring_snp_addr ring_snp_kind ring_snp_src
    ring_cresp_valid ring_cresp_class ring_cresp_slice
    ring_rx_valid ring_rx_data ring_rx_credit
    l2_0_req_valid l2_0_req_ready l2_0_req_data
    l2_1_req_valid l2_1_req_ready l2_1_req_data
    scan_en scan_in scan_out reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata
    cfg_rst_n cfg_clk clk_core core_rst_n
    l2_2_req_valid l2_2_req_ready l2_2_req_data
    l2_3_req_valid l2_3_req_ready l2_3_req_data
    ring_presp_valid ring_presp_ack ring_presp_nack ring_presp_supplier ring_presp_slice
    ring_tx_valid ring_tx_data ring_tx_credit
}
set pins {}
foreach name $order {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
            lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
        }
    }
    if {![llength $bits]} { error "port $name is missing" }
    foreach bit [lsort -integer -index 0 $bits] { lappend pins [lindex $bit 1] }
}
if {[llength $pins] != [llength [$block getBTerms]]} {
    error "the pin order covers [llength $pins] of [llength [$block getBTerms]] ports"
}

set clock_index [lsearch -exact $pins clk_core]
set clock_x [expr {$slice_width + $spine_width / 2.0}]
set edge_gap 1.0
set west_pitch [expr {($clock_x - 2 * $edge_gap) / $clock_index}]
set east_pitch [expr {($die_width - $clock_x - 2 * $edge_gap) / ([llength $pins] - $clock_index - 1)}]
set pin_length 0.4
set index 0
foreach name $pins {
    if {$index < $clock_index} {
        set x [expr {$edge_gap + $west_pitch * ($index + 0.5)}]
    } elseif {$index > $clock_index} {
        set x [expr {$clock_x + $edge_gap + $east_pitch * ($index - $clock_index - 0.5)}]
    } else {
        set x $clock_x
    }
    if {$index % 2 || $index == $clock_index} {
        set layer M7
        set x [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
        set width 0.032
    } else {
        set layer M5
        set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
        set width 0.024
    }
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list $width $pin_length] -placed_status
    incr index
}

puts [format "die %.3f x %.3f um, slices %.3f x %.3f um, spine %.3f um, I/O channel %.3f um" \
    $die_width $die_height $slice_width $slice_height [expr {$east_x - $slice_width}] [expr {$south_y - $pin_margin}]]
write_db $build/2_floorplan.odb
