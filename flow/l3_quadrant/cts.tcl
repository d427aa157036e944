# Quadrant clock tree: clk_core trunk up the spine, slice taps, padded spine subtrees, cfg_clk tree
source flow/l3_quadrant/common.tcl
source flow/l3_quadrant/clock.tcl
source flow/common/scan_order.tcl
set_thread_count 4

read_corners
read_db $build/4_place.odb
read_sdc flow/l3_quadrant/l3_quadrant.func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M6-M7
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports
set summary $build/reports/4_cts_summary.txt
file delete $summary

# The platform's clock wire model is 51 ohm/um, and M5 (19 ohm/um) stands for the layers that the
# tree is routed on.
set_wire_rc -clock -layer M5

# Sinks
set clock_net [[$block findBTerm clk_core] getNet]
set flops {}
set gates {}
set slices {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "l3_slice"} {
        lappend slices $iterm
    } elseif {[string match ICG* $master]} {
        lappend gates $iterm
    } else {
        lappend flops $iterm
    }
}
if {[llength $slices] != 4} { error "clk_core reaches [llength $slices] slices" }

# Heights
# The trunk runs up the spine's centre line above the clock pin. The slices' clock pins give the
# tap heights, and the spine's flops are split into the I/O channel and the south and north halves.
proc box_of {name} {
    return [[[ord::get_db_block] findInst $name] getBBox]
}
set clock_pin [[$block findBTerm clk_core] getBBox]
set trunk_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set core [$block getCoreArea]
set io_top [[box_of u_slice0] yMin]
set split_y [expr {([[box_of u_slice0] yMax] + [[box_of u_slice1] yMin]) / 2}]
set south_tap_y [[[[$block findInst u_slice0] findITerm clk_core] getBBox] yMin]
set north_tap_y [[[[$block findInst u_slice1] findITerm clk_core] getBBox] yMin]

# Spine groups
# Free flops and gated branches get separate groups, because the gate and its subtree add a
# latency that the tree builder does not balance against free flops.
proc group_of {inst} {
    global io_top split_y
    lassign [$inst getLocation] x y
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [expr {$y < $split_y ? "south_gated" : "north_gated"}]
    }
    if {$y < $io_top} { return io }
    return [expr {$y < $split_y ? "south" : "north"}]
}
set groups {io south north south_gated north_gated}
set members [dict create]
set group_sinks [dict create]
foreach group $groups {
    dict set group_sinks $group {}
}
foreach iterm [concat $flops $gates] {
    set inst [$iterm getInst]
    set group [group_of $inst]
    dict lappend group_sinks $group $iterm
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                dict set members [string map {\\ {}} [[$load getInst] getName]] $group
            }
        }
    } else {
        dict set members [string map {\\ {}} [$inst getName]] $group
    }
}

# Trunk
# A new net never takes its driver's name, because a SPEF reader then takes the net's nodes
# (NAME:1) for pins of the cell and drops their parasitics.
proc add_buffer {name master input x y} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

set trunk_master BUFx24_ASAP7_75t_SL
set row [ord::microns_to_dbu 0.27]
foreach iterm [concat $flops $gates $slices] {
    $iterm disconnect
}
set tap_y [expr {($south_tap_y + $north_tap_y) / 2}]
set trunk_south [add_buffer clock_trunk_0 $trunk_master $clock_net $trunk_x [expr {[$core yMin] + $row}]]
set trunk_middle [add_buffer clock_trunk_1 $trunk_master $trunk_south $trunk_x $tap_y]
# The pin's own net, a micron long, keeps the plain rule: at the trunk's width its wire met the pin in
# a shape that the router flags (Rect Only on M7).
set trunk_nets [list $trunk_south $trunk_middle]

# Slice taps
# The four tap buffers stand together on the trunk's top, halfway between the south and north slice
# pins, so that each one drives a wire of the same length to a buffer beside its slice's pin. The
# south pins were once reached from lower down the trunk and padded with cells to match the north
# ones, and those cells lose more of their delay from SS to FF than the trunk wire does, which left
# the pins 15 ps apart. The buffer at the pin keeps the long wire on the clock layers, since the
# global router takes a net that ends on the slice's clock pin for a leaf and routes it as a signal.
set tap_master BUFx24_ASAP7_75t_SL
set chains [dict create]
foreach iterm $slices {
    set slice [[$iterm getInst] getName]
    set pin [$iterm getBBox]
    set north [expr {[$pin yMin] >= $split_y}]
    set west [expr {[$pin xMin] < $trunk_x}]
    set x [expr {$trunk_x + ($west ? -1 : 1) * [ord::microns_to_dbu 3.0]}]
    set y [expr {$tap_y + ($north ? 1 : -1) * $row}]
    set net [add_buffer clock_tap_$slice $tap_master $trunk_middle $x $y]
    lappend trunk_nets $net
    set pin_x [expr {$west ? [$pin xMax] + [ord::microns_to_dbu 2.0] : [$pin xMin] - [ord::microns_to_dbu 2.0]}]
    set pin_y [expr {[$pin yMin] / $row * $row}]
    $iterm connect [add_buffer clock_pin_$slice $tap_master $net $pin_x $pin_y]
    set step [expr {($north ? 1 : -1) * $row}]
    dict set chains $slice [list [$block findInst clock_tap_$slice] $trunk_middle $x [expr {$y + $step}] $step]
}

# The trunk and the tap wires get three times the width and twice the spacing on M7. The deck
# forbids an M7 width that is an even multiple of the minimum (M7.W.3), and flags both ends of
# every wire that is twice as wide.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [ord::dbu_to_microns [expr {3 * [$m7 getWidth]}]]
set m7_spacing [ord::dbu_to_microns [expr {2 * [$m7 getSpacing]}]]
create_ndr -name clock_trunk -width "M7 $m7_width" -spacing "M7 $m7_spacing"
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Spine taps
# Each group starts with one buffer on the trunk's top, and the tree builder grows the group's
# subtree below it. The I/O channel's group comes back down the spine from there, because its flops
# sit next to the clock pin and must still reach the slices' flops' latency. Trunk wire gives that
# delay in the same measure at SS and FF as the slice pins get it, where a chain of padding cells
# loses more of it at FF.
set pad_master BUFx4_ASAP7_75t_SL
set group_roots {}
foreach group $groups {
    switch -glob $group {
        io { set input $trunk_middle; set y [expr {[$core yMin] + 4 * $row}] }
        south* { set input $trunk_middle; set y [expr {$south_tap_y - 4 * $row}] }
        north* { set input $trunk_middle; set y [expr {$north_tap_y - 4 * $row}] }
    }
    set net [add_buffer clock_${group}_root $pad_master $input $trunk_x $y]
    foreach iterm [dict get $group_sinks $group] {
        $iterm connect $net
    }
    lappend group_roots $net
    set side [expr {[string match *gated $group] ? 1 : -1}]
    set step [expr {$group eq "io" ? $row : -$row}]
    dict set chains $group [list [$block findInst clock_${group}_root] $input \
        [expr {$trunk_x + $side * [ord::microns_to_dbu 6.0]}] [expr {$y + $step}] $step]
}
puts [format "trunk at x %.3f um up to %.3f um, slice pins at %.3f and %.3f um, split at %.3f um" \
    [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $tap_y] [ord::dbu_to_microns $south_tap_y] \
    [ord::dbu_to_microns $north_tap_y] [ord::dbu_to_microns $split_y]]
dict for {group sinks} $group_sinks {
    puts "group $group: [llength $sinks] sinks"
}

# Subtrees
# Only the listed nets get a tree, so the trunk and the taps stay as built. Every gate's output is
# listed too, or its registers would hang on the gate unbuffered.
set tree_nets [lmap net $group_roots {$net getName}]
foreach iterm $gates {
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]
clock_tree_synthesis -clk_nets [join $tree_nets] -sink_clustering_enable \
    -buf_list BUFx24_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL \
    -distance_between_buffers 60 -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|tap|pin)_|^clock_.*_root$} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Far sinks
# The tree builder hung a few flops on leaves up to 170 um away, which clocked them 55 ps after the
# rest of their group. A flop of a free group that lies more than 30 um from its leaf buffer moves to
# the nearest leaf of the same group. Gated flops stay under their own gate.
proc leaf_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

proc distance {first second} {
    set one [$first getBBox]
    set other [$second getBBox]
    return [expr {abs([$one xMin] - [$other xMin]) + abs([$one yMin] - [$other yMin])}]
}

set far [ord::microns_to_dbu 30.0]
set moved 0
foreach group {io south north} {
    set group_leaves [dict create]
    foreach iterm [dict get $group_sinks $group] {
        set driver [leaf_driver $iterm]
        if {$driver ne "NULL"} {
            dict set group_leaves $driver [$iterm getNet]
        }
    }
    foreach iterm [dict get $group_sinks $group] {
        set flop [$iterm getInst]
        set driver [leaf_driver $iterm]
        if {$driver eq "NULL" || [distance $flop $driver] <= $far} continue
        set best $driver
        dict for {leaf net} $group_leaves {
            if {[distance $flop $leaf] < [distance $flop $best]} {
                set best $leaf
            }
        }
        if {$best eq $driver} continue
        $iterm disconnect
        $iterm connect [dict get $group_leaves $best]
        incr moved
    }
}
puts "far sinks moved to a nearer leaf: $moved"
estimate_parasitics -placement

proc group_latencies {corner} {
    global members
    set times [dict create]
    dict for {name latency} [flop_latencies $corner] {
        if {[dict exists $members $name]} {
            dict lappend times [dict get $members $name] $latency
        }
    }
    return $times
}

proc report_groups {corner file} {
    set line "  groups at $corner:"
    dict for {group times} [group_latencies $corner] {
        append line [format " %s %.1f to %.1f (mean %.1f)," $group \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }
    set stream [open $file a]
    puts $stream [string trimright $line ,]
    close $stream
    puts [string trimright $line ,]
}

report_clock_tree SS $summary "tree before balancing"
report_groups SS $summary

# Leaves
# The tree builder leaves up to 55 ps between the leaves of one group: those near the I/O channel's
# middle come early, and gates differ with their fanout. Every leaf driver (a leaf buffer, or a gate
# that drives flops itself) gets one stage ahead of it, sized so that its flops reach the group's
# latest leaf plus 12 ps. The stages come from the delay ladder, and a leaf that needs more than the
# ladder's top gets a second stage.
set leaves [dict create]
set leaf_group [dict create]
dict for {name group} $members {
    set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$flop eq "NULL"} {
        set flop [$block findInst $name]
    }
    set driver ""
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    dict lappend leaves [$driver getName] $name
    dict set leaf_group [$driver getName] $group
}

proc leaf_means {} {
    global leaves
    set latencies [flop_latencies SS]
    return [dict map {leaf flops} $leaves {
        mean [lmap flop $flops {dict get $latencies $flop}]
    }]
}

set leaf_stages [dict create]
proc add_leaf_stage {leaf master} {
    global block db leaf_stages
    set inst [$block findInst $leaf]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set name clock_leaf_[dict size $leaf_stages]
    set stage [odb::dbInst_create $block [$db findMaster $master] $name]
    $stage setLocation {*}[$inst getLocation]
    $stage setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    set source [$input getNet]
    $input disconnect
    [$stage findITerm A] connect $source
    [$stage findITerm Y] connect $net
    $input connect $net
    dict lappend leaf_stages $leaf [list $stage $master]
}

# Slice port groups
# A leaf whose flops face a slice port group is aimed at that group's registers in the slice, so its
# goal lies off its group's goal by the mean offset of its facing flops (their slice pin's lead on the
# four pins' mean, plus their port group's latency over the slice's mean). A leaf stage loses about
# 1.6 times its delay from SS to FF, so each offset is set between its SS and FF values, the FF one
# counted at its SS worth, as the padding does. A group's goal is then set late enough that no leaf
# must come early.
set facing [dict filter [slice_facing_flops] script {flop faces} {
    dict exists $members [string map {\\ {}} [$flop getName]]
}]
set line "leaf offsets for slice port groups, [dict size $facing] facing flops:"
foreach corner {SS FF} {
    set facing_leaves [leaf_offsets $facing $corner]
    dict set corner_offsets $corner $facing_leaves
    set spread [expr {[dict size $facing_leaves] ? [dict values $facing_leaves] : {0.0}}]
    append line [format " %d leaves at %s, %+.1f to %+.1f ps;" [dict size $facing_leaves] $corner \
        [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}
set leaf_offset [dict map {leaf flops} $leaves {
    if {[dict exists $corner_offsets SS $leaf]} {
        expr {0.5 * [dict get $corner_offsets SS $leaf] + 0.8 * [dict get $corner_offsets FF $leaf]}
    } else {
        expr 0.0
    }
}]
set stream [open $summary a]
puts $stream [string trimright $line {;}]
close $stream
puts $line

set means [leaf_means]
set goals [dict create]
dict for {leaf time} $means {
    set group [dict get $leaf_group $leaf]
    set time [expr {$time - [dict get $leaf_offset $leaf]}]
    if {![dict exists $goals $group] || $time > [dict get $goals $group]} {
        dict set goals $group $time
    }
}
set roots [dict map {group time} $goals {pin_latency [get_pins clock_${group}_root/A] SS}]
set offsets [dict map {group time} $goals {expr {$time + 12.0 - [dict get $roots $group]}}]
for {set round 0} {$round < 6} {incr round} {
    set changed 0
    set worst 0.0
    dict for {leaf time} $means {
        set group [dict get $leaf_group $leaf]
        set error [expr {[pin_latency [get_pins clock_${group}_root/A] SS] + [dict get $offsets $group] \
            + [dict get $leaf_offset $leaf] - $time}]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) <= 4.0} continue
        if {![dict exists $leaf_stages $leaf]} {
            add_leaf_stage $leaf [lindex [nearest_step $error] 0]
            incr changed
            continue
        }
        lassign [lindex [dict get $leaf_stages $leaf] end] stage master
        set want [expr {[dict get $ladder $master] + $error}]
        if {$want > 61.1 + 8.0} {
            add_leaf_stage $leaf [lindex [nearest_step [expr {$want - 61.1}]] 0]
            set want 61.1
        }
        set next [lindex [nearest_step $want] 0]
        if {$next ne $master} {
            $stage swapMaster [$db findMaster $next]
            set stages [dict get $leaf_stages $leaf]
            dict set leaf_stages $leaf [lreplace $stages end end [list $stage $next]]
            incr changed
        }
    }
    puts [format "leaf round %d: worst %.1f ps from the goal, %d leaves changed" $round $worst $changed]
    if {!$changed} break
    estimate_parasitics -placement
    set means [leaf_means]
}
detailed_placement
estimate_parasitics -placement
report_groups SS $summary

# Scan chains by clock leaf
# Placement stitched the chains by location, so that neighbours in a chain often sat on leaves of
# different groups, up to 40 ps apart at FF, and hold repair put 9,895 buffers on those hops.
foreach chain {32 33 34 35} {
    reorder_scan_chain $block $chain
}
estimate_parasitics -placement

# Targets
# The slice pins are reached no earlier than their natural arrival, and late enough that no group
# must come early. The spine is never padded past the insertion limit of 595 ps.
set samples [dict create]
foreach group $groups {
    dict set samples $group [flops_below clock_${group}_root 60]
}
set offsets_at [dict create SS [sink_offsets $facing SS] FF [sink_offsets $facing FF]]

lassign [slice_latency SS] inside source
puts "slice latency at SS: $inside ps, from the $source"
set natural [lmap group $groups {end_latency $group SS}]
set pins [lmap slice {u_slice0 u_slice1 u_slice2 u_slice3} {end_latency $slice SS}]
set pin_target [expr {max([tcl::mathfunc::max {*}$pins], [tcl::mathfunc::max {*}$natural] - $inside + 5.0)}]
set insertion_limit 595.0
set spine_target [expr {min($pin_target + $inside, $insertion_limit)}]
set desired [dict create]
dict for {name chain} $chains {
    dict set desired $name [expr {[string match u_slice* $name] ? $pin_target : $spine_target}]
}
set line [format "targets at SS: slice pins %.1f ps, spine flops %.1f ps" $pin_target $spine_target]
set stream [open $summary a]
puts $stream $line
close $stream
puts $line

# Padding
# Stages are added at the head of a chain, on the trunk side, so no cell or net is ever removed. What
# a chain lacks is first made up with the buffers of the delay ladder, and later rounds resize its
# stages, head first, by their measured delays. Each chain's stages stand in a column of their own
# beside the trunk, one a row, and are held once legalized, because a stage that the legalizer moves
# a few um changes the chain by tens of ps.
set chain_stages [dict create]
proc add_stage {name master} {
    global chains block chain_stages
    lassign [dict get $chains $name] head input x y step
    set index [llength [dict get $chain_stages $name]]
    set net [add_buffer clock_pad_${name}_$index $master $input $x $y]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    set stage [$block findInst clock_pad_${name}_$index]
    dict set chains $name [list $stage $input $x [expr {$y + $step}] $step]
    dict lappend chain_stages $name $stage
}

dict for {name chain} $chains {
    dict set chain_stages $name {}
}

# Every chain is measured before any is changed, since a stage added on a trunk net leaves that net
# without parasitics until they are estimated again. The first round fills each chain at SS, and the
# later ones set it between its SS and FF errors.
for {set round 0} {$round < 6} {incr round} {
    if {$round == 0} {
        set missing [dict map {name time} $desired {expr {$time - [end_latency $name SS]}}]
        puts "padding round 0: $missing"
    } else {
        set missing [rebalance_chains "padding round $round" $summary]
    }
    set added 0
    dict for {name left} $missing {
        while {$left > 12.0} {
            lassign [nearest_step [expr {min($left, 26.1)}] $chain_ladder] master step
            add_stage $name $master
            set left [expr {$left - $step}]
            incr added
        }
    }
    if {![dict size $missing] && !$added} break
    detailed_placement
    estimate_parasitics -placement
    dict for {name stages} $chain_stages {
        foreach stage $stages {
            $stage setPlacementStatus FIRM
        }
    }
}
report_clock_tree SS $summary "tree after balancing"
report_groups SS $summary
report_clock_tree FF $summary "tree after balancing"
report_groups FF $summary
report_port_groups $facing SS $summary "tree after balancing"
report_port_groups $facing FF $summary "tree after balancing"

# Constraints on the built tree
# The port budgets now count from the register nearest the mean latency.
set ::clock_tree_built 1
read_sdc flow/l3_quadrant/l3_quadrant.func.sdc
estimate_parasitics -placement
report_slack $summary "before repair" SS FF

# Timing repair
# Setup is repaired at SS and hold at FF, with 10 ps to spare everywhere and 20 ps on the paths into
# and out of the slices, which flat timing across both levels reads a few ps worse than the views.
# With scan_en free every scan hop is timed, and the repair's default cap of buffers (20% of the
# cells) stopped it short, so the cap is raised.
add_boundary_hold_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_hold_buffers $summary
write_db $build/4_cts.odb

# Reports
remove_boundary_hold_margin
report_clock_tree SS $summary "after repair"
report_clock_tree FF $summary "after repair"
report_port_groups $facing SS $summary "after repair"
report_port_groups $facing FF $summary "after repair"
report_slack $summary "after repair (placement parasitics)" SS FF
report_checks -path_delay max -group_path_count 10 -format summary -scenes SS > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format summary -scenes FF > $build/reports/4_cts_hold.rpt
