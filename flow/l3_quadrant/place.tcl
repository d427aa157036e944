# Quadrant placement: taps, scan flops, global and detailed placement, slow-corner timing
source flow/l3_quadrant/common.tcl
source flow/common/scan.tcl
source flow/common/scan_order.tcl
set_thread_count 4

read_libraries SS
read_db $build/3_pdn.odb
read_sdc flow/l3_quadrant/l3_quadrant.func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/reports

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 0.54
global_connect

# Scan flops
swap_scan_flops $block

# Ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Port registers
# These are the first register behind every ring, L2 and register-port input, the last one ahead of
# every such output, and the first flop of each reset synchronizer, found through the port buffers.
proc registers_at {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    for {set level 0} {$level < 4 && ![llength $found]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$forward != [$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    lappend found $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk_core|cfg_clk|scan_)} $name] || [$bterm getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
}
set port_registers {}
foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x bterm
    if {![llength [[$bterm getNet] getITerms]]} {
        puts "pin [$bterm getName] drives nothing"
        continue
    }
    set registers [registers_at $bterm]
    if {![llength $registers]} { error "no register found at pin [$bterm getName]" }
    foreach inst $registers {
        if {[lsearch -exact -index 1 $port_registers $inst] < 0} {
            lappend port_registers [list $x $inst $bterm]
        }
    }
}

# They go into the I/O channel right above their pins, eight rows deep, and stay there while the
# rest is placed around them.
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]
set site_width [ord::microns_to_dbu 0.054]
set count 0
foreach entry $port_registers {
    lassign $entry x inst
    set width [[$inst getMaster] getWidth]
    set left [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
    set row [expr {1 + $count % 8}]
    $inst setLocation $left [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus FIRM
    incr count
}
puts "port registers moved to their pins: $count"

# Channel keep-out
# The I/O channel beside the slices is for the port registers and the wires that run from them to the
# spine. Without a keep-out the placer filled its rows next to the spine to 72% with the switch's
# receive buffer and the L2 link stages, and global routing overflowed there. The channel above the
# port registers' rows is blocked while the cells are spread, so the spine's own logic settles in the
# spine. The keep-out goes once the cells are placed, and later buffers may use the channel.
set keep_outs {}
set channel_bottom [expr {[$core yMin] + 12 * $row_height}]
foreach name {u_slice0 u_slice3} {
    set box [[$block findInst $name] getBBox]
    lappend keep_outs [odb::dbBlockage_create $block [$box xMin] $channel_bottom [$box xMax] [$box yMin]]
}

# Global placement
# Timing-driven placement stops in its trial repair at an input buffer (RSZ-2008, wire step options
# empty), so the placer goes by wire length and timing is repaired once the cells are in place.
global_placement -density 0.55
foreach keep_out $keep_outs {
    odb::dbBlockage_destroy $keep_out
}
foreach entry $port_registers {
    [lindex $entry 1] setPlacementStatus PLACED
}

# L2 link stages
# A stage's buffer and output register take the slice's l2_ready unregistered. Left free, the north
# stages' buffers settled near the south pins, 300 um from the enable that the ready drives, and
# missed setup by 76 ps at SS. So once the cells are spread, each stage is drawn into a box in the
# spine beside its slice's L2 pins, keeping the placer's order of its cells in each direction. A
# stage is its named flops and the gates of their data and enable cones, which synthesis leaves
# unnamed: with the flops alone moved, the enable gates stayed 200 um away (setup -85 ps at SS).
# The placer's own fences diverged on these boxes (GPL-0305).
proc stage_cone {flops} {
    set cells [dict create]
    foreach flop $flops {
        dict set cells [$flop getName] $flop
    }
    set pending $flops
    set depth 0
    while {[llength $pending] && $depth < 8} {
        set next {}
        foreach inst $pending {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set cell [$driver getInst]
                set master [$cell getMaster]
                if {[$master isBlock] || [$master isSequential] || [$cell isFixed]} continue
                if {[dict exists $cells [$cell getName]]} continue
                dict set cells [$cell getName] $cell
                lappend next $cell
            }
        }
        set pending $next
        incr depth
    }
    return [dict values $cells]
}

set box_width [ord::microns_to_dbu 14.0]
set box_margin [ord::microns_to_dbu 4.0]
set box_gap [ord::microns_to_dbu 1.08]
set stage_flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_l2_link\\?\[(\d)\\?\]\.u_stage\.} [$inst getName] -> link]
        && [[$inst getMaster] isSequential]} {
        dict lappend stage_flops $link $inst
    }
}
set stages [dict create]
dict for {link flops} $stage_flops {
    foreach inst [stage_cone $flops] {
        lassign [$inst getLocation] x y
        dict lappend stages $link [list $inst $x $y]
    }
}
dict for {link cells} $stages {
    set slice [$block findInst u_slice$link]
    set low [expr {[[[$slice findITerm l2_valid] getBBox] yMin] - $box_margin}]
    set high [expr {[[[$slice findITerm "l2_data\[63\]"] getBBox] yMax] + $box_margin}]
    set box [$slice getBBox]
    if {[$slice getOrient] eq "MY"} {
        set left [expr {[$box xMax] + $box_gap}]
    } else {
        set left [expr {[$box xMin] - $box_gap - $box_width}]
    }
    set count [llength $cells]
    set rank 0
    foreach cell [lsort -integer -index 1 $cells] {
        dict set new_x [lindex $cell 0] [expr {$left + $rank * ($box_width - [ord::microns_to_dbu 1.0]) / $count}]
        incr rank
    }
    set rank 0
    foreach cell [lsort -integer -index 2 $cells] {
        set inst [lindex $cell 0]
        $inst setLocation [dict get $new_x $inst] [expr {$low + $rank * ($high - $low) / $count}]
        incr rank
    }
    puts "L2 link $link stage: $count cells drawn beside u_slice$link"
}

# Scan chains
# The spine has chains 32 to 35 of the top's scan ports. Chain 35 takes the cfg_clk flops alone,
# and the clk_core flops are shared out among 32 to 34 in bands from west to east, each band run
# south to north and back. The clock-tree stage then regroups each chain by clock leaf.

set cfg_clock [[$block findBTerm cfg_clk] getNet]
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {[[$inst findITerm CLK] getNet] eq $cfg_clock} {
        lappend cfg_flops [list $inst $x $y]
    } else {
        lappend core_flops [list $inst $x $y]
    }
}
set core_flops [lsort -integer -index 1 $core_flops]
set per_chain [expr {int(ceil([llength $core_flops] / 3.0))}]
for {set chain 0} {$chain < 3} {incr chain} {
    set band [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $band $half end]]]
    stitch_scan_chain $block [expr {32 + $chain}] [lmap flop $order {lindex $flop 0}]
}
stitch_scan_chain $block 35 [lmap flop [lsort -integer -index 1 $cfg_flops] {lindex $flop 0}]

# Electrical and timing repair, legalization
# scan_en and the core reset reach every flop of the spine. A fanout limit makes repair build them
# a tree and not a chain of buffers.
# On the 41 worst slew pins of the routed quadrant_route_4, extraction read 1.25 to 1.55 times the
# slew that the placement estimate gave (an OR4x1 over 138 um: 305 ps estimated, 434 ps extracted;
# a scan flop's QN over 94 um: 240 and 370 ps). Repair therefore keeps 35% of the slew limit in
# hand, and wires stay under 150 um, so that routing sees these buffers.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design -max_wire_length 150 -slew_margin 35 -cap_margin 20
repair_timing -setup -setup_margin 0 -max_passes 200
detailed_placement
check_placement -verbose
write_db $build/4_place_legal.odb

# Cells are mirrored in a session of their own (flow/l3_quadrant/mirror.tcl), which writes 4_place.odb.

# Timing at SS against the slice view, on the legalized placement before mirroring
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build/reports/4_place_timing.rpt
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set free [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set free [expr {$free - [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
}
set farthest 0.0
foreach entry $port_registers {
    lassign $entry - inst bterm
    set cell [$inst getBBox]
    set pin [$bterm getBBox]
    set distance [expr {abs(([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2.0)
                        + abs(([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2.0)}]
    set farthest [expr {max($farthest, [ord::dbu_to_microns [expr {int($distance)}]])}]
}
set summary [open $build/reports/4_place_summary.txt w]
puts $summary [format "before mirroring: worst slack %.1f ps, TNS %.1f ps (SS, func, placement parasitics, ideal clocks, slice views from %s)" \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $slice_view]
puts $summary [format "spine cells %d, cell area %.0f um2, %.1f%% of the core outside the slices" \
    $cells $area [expr {100.0 * $area / $free}]]
puts $summary [format "port registers %d, the farthest %.1f um from its pin" [llength $port_registers] $farthest]
puts $summary [format "%-8s %-60s %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    puts $summary [format "%-8.1f %-60s %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
puts [exec cat $build/reports/4_place_summary.txt]
