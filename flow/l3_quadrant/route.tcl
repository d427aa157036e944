# Quadrant routing: global route and repair, detailed route, extracted timing at SS and FF
source flow/l3_quadrant/common.tcl
source flow/l3_quadrant/clock.tcl
source flow/common/finish.tcl
set_thread_count 4

read_corners
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/l3_quadrant/l3_quadrant.func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set block [ord::get_db_block]
set reports $build/reports
set summary $reports/5_route_summary.txt
file delete $summary

# Layers
# Signals use M2 to M7, M1 serving pin access only, and M8 and M9 carry power alone. The global
# router gives its clock layers to every clock net that drives no register, so only the trunk keeps
# the clock type, and those layers are M6 and M7: the trunk runs upright on M7, jogging on M6. The
# subtrees route as signals, and their root nets lose the tree builder's spacing rule. With it, the
# router gave up the rule one net at a time to relieve the switch's rows, and routed the whole top
# again after each one.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $trunk_rule} {
        $net setSigType CLOCK
        lappend trunk_nets $net
    } else {
        if {[$net getSigType] eq "CLOCK"} {
            $net setSigType SIGNAL
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
}
puts "clock trunk nets: [lmap net $trunk_nets {$net getName}]"
set_routing_layers -signal M2-M7 -clock M6-M7

# Over the slices the top owns M7 alone. The slice abstract takes M1 to M6 from its pin edge to
# about 1 um short of its other three edges, so the top blocks those layers over each slice too,
# all but a 1 um strip along the pin edge, where the abstract itself must cover every point that is
# not a pin. The strip's two ends are blocked with the rest. Points on a 1 um grid in the slice's
# own frame (pin edge west) are counted.
set slice_master [[ord::get_db] findMaster l3_slice]
set width [$slice_master getWidth]
set height [$slice_master getHeight]
set strip [ord::microns_to_dbu 1.0]
set step [ord::microns_to_dbu 1.0]
set lines {}
set failed 0
foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set boxes {}
    foreach obstruction [$slice_master getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq $layer_name} {
            lappend boxes [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        }
    }
    foreach mterm [$slice_master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set open 0
    set open_strip 0
    set points 0
    for {set x [expr {$step / 4}]} {$x < $width} {incr x $step} {
        for {set y [expr {$step / 2}]} {$y < $height} {incr y $step} {
            incr points
            set covered 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                incr open
                if {$x < $strip && $y > $strip && $y < $height - $strip} {
                    incr open_strip
                }
            }
        }
    }
    lappend lines [format "  %s: %d of %d points open in the abstract, %d of them in the pin strip" \
        $layer_name $open $points $open_strip]
    incr failed $open_strip
}
set stream [open $summary a]
puts $stream "slice abstract, M1 to M6"
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {$failed} {
    error "the slice abstract leaves $failed points of its pin strip open below M7"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l3_slice"} continue
    set box [$inst getBBox]
    set pin [[$inst findITerm clk_core] getBBox]
    set pin_west [expr {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax])}]
    set x0 [expr {[$box xMin] + ($pin_west ? $strip : 0)}]
    set x1 [expr {[$box xMax] - ($pin_west ? 0 : $strip)}]
    set x2 [expr {$pin_west ? [$box xMin] : $x1}]
    set x3 [expr {$pin_west ? $x0 : [$box xMax]}]
    foreach layer_name {M1 M2 M3 M4 M5 M6} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
        odb::dbObstruction_create $block $layer $x2 [$box yMin] $x3 [expr {[$box yMin] + $strip}]
        odb::dbObstruction_create $block $layer $x2 [expr {[$box yMax] - $strip}] $x3 [$box yMax]
    }
}

# Global route
# Every layer keeps 10% in reserve for detailed routing. With 30%, 12,000 edges overflowed around the
# I/O channel's west end at the spine, where the switch's receive buffer, hold buffers and clock
# leaf stages fill 72% of the rows, and the router spilled onto the slices.
# global_route stops with an error on overflow, so a congested top never reaches detailed routing.
set_global_routing_layer_adjustment M2-M7 0.1
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_tree SS $summary "global route"

# Balance on global route parasitics
# The tree was balanced on placement estimates, which take every clock wire as M5, while the trunk
# runs on wide M7. The slice pins then come some 75 ps earlier and the spine's groups,
# with their long branches, earlier still. Each round resizes the padding stages, adds stages where
# resizing cannot make up the difference, and routes the changed nets again. The resized stages
# leave their nets marked stale, which only a placement estimate clears, so repair_design would
# stop with EST-0104 after a global-route estimate alone.
# New stages are added only once the incremental route has started, since it tracks the nets that
# change and stopped on a net that it had not routed.
for {set round 0} {$round < 3} {incr round} {
    global_route -start_incremental
    set missing [rebalance_chains "rebalance round $round" $summary]
    dict for {name left} $missing {
        while {$left > 12.0} {
            lassign [nearest_step [expr {min($left, 26.1)}] $chain_ladder] master step
            extend_chain $name $master
            set left [expr {$left - $step}]
        }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}
report_clock_tree SS $summary "global route, rebalanced"
report_clock_tree FF $summary "global route, rebalanced"
report_slack $summary "global route, before repair (global route parasitics)" SS FF

# Repair on global route parasitics
# The first routed top lost up to 110 ps of setup between global and detailed routing: a scan input
# ran 450 um unbuffered to a north slice (1.5 ns of slew once extracted), and the wire buffers on
# the north slices' L2 ready paths came out slower. Wires are held to 150 um, and setup is
# repaired with 40 ps in hand. The slew margin is the placement stage's, for the same reason.
add_boundary_hold_margin 10
repair_design -max_wire_length 150 -slew_margin 35 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 40 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
remove_boundary_hold_margin
report_clock_tree SS $summary "global route, after repair"
report_clock_tree FF $summary "global route, after repair"
report_slack $summary "global route, after repair (global route parasitics)" SS FF
report_hold_buffers $summary
write_guides $build/5_route.guide
write_db $build/5_1_grt.odb

# Trunk layers, from the guides
set trunk_names [lmap net $trunk_nets {$net getName}]
set guide_lengths [dict create]
set stream [open $build/5_route.guide]
set current ""
while {[gets $stream line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
        set current $line
    } elseif {[llength $line] == 5 && $current in $trunk_names} {
        lassign $line x0 y0 x1 y1 layer_name
        dict incr guide_lengths $layer_name [expr {max($x1 - $x0, $y1 - $y0)}]
    }
}
close $stream
set line "trunk guides:"
dict for {layer_name length} $guide_lengths {
    append line [format " %s %.1f um" $layer_name [ord::dbu_to_microns $length]]
}
set stream [open $summary a]
puts $stream $line
close $stream
puts $line

# Antennas
# The kit's technology LEF holds no antenna rules and the library no diode, so the check can only
# confirm that nothing is flagged.
check_antennas -report_file $reports/5_route_antennas_grt.rpt

# Detailed route
# The router's own log gives the wire length by layer and the via count.
if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1 -drc_report_iter_step 5
set_thread_count 4
check_antennas -report_file $reports/5_route_antennas.rpt

# The database is written before extraction, which drops the router's patches.
write_db $build/5_route.odb

# Router violations
set drc_count [route_violations $reports/5_route_drc.rpt]
set stream [open $summary a]
puts $stream "detailed route: $drc_count violations"
close $stream

# Extracted timing
# The kit's extraction rules hold one model, so one extraction is read at each corner by name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/5_route.spef
}
report_clock_tree SS $summary "routed, extracted"
report_clock_tree FF $summary "routed, extracted"
report_slack $summary "routed (extracted parasitics)" SS FF
report_checks -path_delay max -group_path_count 10 -format summary -scenes SS > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format summary -scenes FF > $reports/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt
