# Clock figures of the quadrant's stages after placement
source flow/common/report.tcl

# Trial view at one corner
proc trial_view {corner} {
    global slice_view
    set stream [open $slice_view/l3_slice_$corner.lib]
    set first [gets $stream]
    close $stream
    return [string match "*Trial view*" $first]
}

# Mean clock latency of the slice's flops at one corner (SS or FF), in ps, and where it was read.
# The routed view's latency file gives the mean as the view sees it, and the view's clock tree arcs
# must bound it. The view's clock_to_output arcs were tried first, but what they add to the flops'
# own delay varies by 100 ps from port to port. Against the trial view, whose clock is ideal, the
# latency is nil and the spine is balanced to the slice pins, so that boundary timing stays
# consistent with the view.
proc slice_latency {corner} {
    global slice_view
    if {[trial_view $corner]} {
        return [list 0.0 "trial view, whose clock is ideal"]
    }
    set lib $slice_view/l3_slice_$corner.lib
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set file $slice_view/l3_slice_$corner.latency
    set stream [open $file]
    set line [gets $stream]
    close $stream
    if {![regexp {^mean clock latency ([-0-9.]+) ps} $line -> latency]} {
        error "$file gives no mean latency: $line"
    }
    foreach side {min max} {
        if {![regexp "timing_type : ${side}_clock_tree_path;\[^v\]*values\\(\"(\[-0-9.\]+)" $text -> $side]} {
            error "$lib has no $side clock tree arc"
        }
    }
    if {$latency < $min || $latency > $max} {
        error "the slice's mean latency $latency ps lies outside its view's clock tree, $min to $max ps"
    }
    return [list $latency [format "slice view, within its clock tree of %.1f to %.1f ps" $min $max]]
}

# Mean latency of the slice's port registers at one corner, by port group and direction as the
# slice sees them: {"snp input" 243.0 ...}. The trial view gives none, and its groups then sit at
# the slice's mean.
proc slice_port_latencies {corner} {
    global slice_view
    if {[trial_view $corner]} {
        return [dict create]
    }
    set file $slice_view/l3_slice_$corner.latency
    set stream [open $file]
    set lines [lrange [split [string trimright [read $stream] \n] \n] 1 end]
    close $stream
    set found [dict create]
    foreach line $lines {
        if {![regexp {^port group (\S+) (input|output) [0-9]+ registers least [-0-9.]+ mean ([-0-9.]+) most [-0-9.]+ ps$} \
                $line -> group direction latency]} {
            error "$file: unparsed line: $line"
        }
        dict set found "$group $direction" $latency
    }
    if {![dict size $found]} {
        error "$file gives no port group latencies, only its first line"
    }
    return $found
}

proc port_latency {latencies group direction corner} {
    if {![dict size $latencies]} {
        return [lindex [slice_latency $corner] 0]
    }
    if {![dict exists $latencies "$group $direction"]} {
        error "the slice view at $corner gives no latency for port group $group $direction"
    }
    return [dict get $latencies "$group $direction"]
}

# Latency in ps of the rising clock at a pin and one corner, midway between early and late
proc pin_latency {pin corner {clock clk_core}} {
    sta::find_timing_cmd 0
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
                && $path_corner eq $corner && $path_clock eq $clock} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} { return "" }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Latency of every flop clock pin of a clock at one corner: {instance latency ...}. Slices and clock
# gates are no sinks here.
proc flop_latencies {corner {clock clk_core}} {
    set found [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[[$pin instance] cell] name]
        if {$cell eq "l3_slice" || [string match ICG* $cell]} continue
        set latency [pin_latency $pin $corner $clock]
        if {$latency ne ""} {
            dict set found [get_full_name [$pin instance]] $latency
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc slice_pin_latencies {corner} {
    set found [dict create]
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        dict set found $slice [pin_latency [get_pins $slice/clk_core] $corner]
    }
    return $found
}

# Slice pin arrivals, the spine's window and insertion at one corner, appended to a report
proc report_clock_tree {corner file title} {
    set pins [slice_pin_latencies $corner]
    set pin_times [dict values $pins]
    lassign [slice_latency $corner] inside source
    set flops [dict values [flop_latencies $corner]]
    set target [expr {[mean $pin_times] + $inside}]
    set lines [list [format "%s, clk_core at %s" $title $corner]]
    lappend lines [format "  slice clock pins %s, spread %.1f ps" \
        [join [lmap {slice time} $pins {format "%s %.1f" $slice $time}] ", "] \
        [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]]
    lappend lines [format "  slice latency %.1f ps, from the %s" $inside $source]
    lappend lines [format "  spine flops %d, %.1f to %.1f ps, mean %.1f ps, window %.1f ps, target %.1f ps" \
        [llength $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [mean $flops] \
        [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}] $target]
    lappend lines [format "  insertion %.1f ps in the spine, %.1f ps at the slices' mean" \
        [tcl::mathfunc::max {*}$flops] [expr {[tcl::mathfunc::max {*}$pin_times] + $inside}]]
    set cfg [dict values [flop_latencies $corner cfg_clk]]
    if {[llength $cfg]} {
        lappend lines [format "  cfg_clk flops %d, %.1f to %.1f ps" [llength $cfg] \
            [tcl::mathfunc::min {*}$cfg] [tcl::mathfunc::max {*}$cfg]]
    }
    set stream [open $file a]
    puts $stream [join $lines \n]
    close $stream
    puts [join $lines \n]
}


# Flops that take any of the nets, through at most depth buffers and inverters
proc flops_capturing {nets depth} {
    set found [dict create]
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    dict set found $inst 1
                } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

# The flop that launches a net, back through at most depth buffers and inverters, or nothing
proc flop_launching {net depth} {
    for {set level 0} {$level < $depth} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            return {}
        }
        set master [$driver getMaster]
        if {[$master isSequential]} {
            return [list $driver]
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

# Spine flops that take a slice output, through buffers and inverters alone
proc boundary_capture_flops {} {
    set block [ord::get_db_block]
    set nets {}
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        foreach iterm [[$block findInst $slice] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return [lmap inst [flops_capturing $nets 4] {string map {\\ {}} [$inst getName]}]
}

# Slice port groups by pin name, as the slice's views write them
set port_groups {
    snp {snp_*} cresp {cresp_*} din {din_*} l2 {l2_*} rst_n {rst_n} slice_index {slice_index*}
    reg {reg_*} scan {scan_in* scan_out*} presp {presp_*} dout {dout_*}
}

# Spine flops that face a slice port group: those that capture its outputs and those that launch its
# inputs, through buffers and inverters alone. {flop {{slice group direction} ...} ...}, with the odb
# instance as key and the direction of the slice's port. The clock and scan enable face no group.
# Placement buffers the long nets to the north slices more than 4 deep, so the walk goes 16 deep.
proc slice_facing_flops {} {
    global port_groups
    set block [ord::get_db_block]
    set found [dict create]
    set alone 0
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        foreach iterm [[$block findInst $slice] getITerms] {
            set net [$iterm getNet]
            set name [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {$name in {clk_core scan_en}} continue
            set group ""
            foreach {candidate patterns} $port_groups {
                foreach pattern $patterns {
                    if {$group eq "" && [string match $pattern $name]} {
                        set group $candidate
                    }
                }
            }
            if {$group eq ""} {
                error "slice pin $slice/$name belongs to no port group"
            }
            if {[$iterm isOutputSignal]} {
                set direction output
                set flops [flops_capturing [list $net] 16]
            } else {
                set direction input
                set flops [flop_launching $net 16]
            }
            if {![llength $flops]} {
                incr alone
            }
            foreach flop $flops {
                if {[$flop findITerm CLK] eq "NULL"} continue
                if {[string match ICG* [[$flop getMaster] getName]]} continue
                set face [list $slice $group $direction]
                set faces [expr {[dict exists $found $flop] ? [dict get $found $flop] : {}}]
                if {$face ni $faces} {
                    dict set found $flop [concat $faces [list $face]]
                }
            }
        }
    }
    puts "spine flops facing slice port groups: [dict size $found], slice pins without one: $alone"
    return $found
}

# Where each facing flop should lie at one corner against the spine's balance point (the slice pins'
# mean arrival plus the slice's mean latency): its slice pin's lead on that mean plus its group's
# latency over the slice's own, averaged over the groups that it faces. Against the trial view every
# offset is 0. {flop offset ...}
proc facing_offsets {facing corner} {
    set latencies [slice_port_latencies $corner]
    if {![dict size $latencies]} {
        return [dict map {flop faces} $facing {expr 0.0}]
    }
    set pins [slice_pin_latencies $corner]
    set pin_mean [mean [dict values $pins]]
    lassign [slice_latency $corner] inside
    return [dict map {flop faces} $facing {
        mean [lmap face $faces {
            lassign $face slice group direction
            expr {[dict get $pins $slice] - $pin_mean + [port_latency $latencies $group $direction $corner] - $inside}
        }]
    }]
}

proc clock_driver {flop} {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Offset of each clock leaf that drives facing flops, the mean of theirs: {leaf offset ...}, by the
# leaf driver's name
proc leaf_offsets {facing corner} {
    set found [dict create]
    dict for {flop offset} [facing_offsets $facing $corner] {
        set driver [clock_driver $flop]
        if {$driver ne "NULL"} {
            dict lappend found [$driver getName] $offset
        }
    }
    return [dict map {leaf offsets} $found {mean $offsets}]
}

# Offset of every flop on a facing leaf, which the whole leaf carries: {flop offset ...}, by name
proc sink_offsets {facing corner} {
    set block [ord::get_db_block]
    set leaves [leaf_offsets $facing $corner]
    set found [dict create]
    dict for {leaf offset} $leaves {
        set driver [$block findInst $leaf]
        set output [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                dict set found [string map {\\ {}} [[$iterm getInst] getName]] $offset
            }
        }
    }
    return $found
}

# Facing flops against their targets at one corner, appended to a report. A flop's target is its
# slice pin's arrival plus its port group's latency, and each spread is the most minus the least of
# the flops' distance from their targets.
proc report_port_groups {facing corner file title} {
    global port_groups
    set times [flop_latencies $corner]
    set pins [slice_pin_latencies $corner]
    set latencies [slice_port_latencies $corner]
    set lines [list [format "%s, slice port groups at %s (%s)" $title $corner \
        [expr {[dict size $latencies] ? "targets from the slice view" : "trial view, targets at the slice pins"}]]]
    set rows [dict create]
    dict for {flop faces} $facing {
        set name [string map {\\ {}} [$flop getName]]
        if {![dict exists $times $name]} {
            error "facing flop $name has no clk_core latency at $corner"
        }
        foreach face $faces {
            dict lappend rows $face [dict get $times $name]
        }
    }
    set by_slice [dict create]
    set by_group [dict create]
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        foreach {group patterns} $port_groups {
            foreach direction {input output} {
                set face [list $slice $group $direction]
                if {![dict exists $rows $face]} continue
                set flops [dict get $rows $face]
                set target [expr {[dict get $pins $slice] + [port_latency $latencies $group $direction $corner]}]
                set least [tcl::mathfunc::min {*}$flops]
                set most [tcl::mathfunc::max {*}$flops]
                lappend lines [format "  %s %s %s: %d flops, %.1f to %.1f ps, mean %.1f ps, target %.1f ps, spread %.1f ps" \
                    $slice $group $direction [llength $flops] $least $most [mean $flops] $target [expr {$most - $least}]]
                foreach time $flops {
                    dict lappend by_slice $slice [expr {$time - $target}]
                    dict lappend by_group "$group $direction" [expr {$time - $target}]
                }
            }
        }
    }
    foreach {kind errors} [list "slice instance" $by_slice "port group" $by_group] {
        dict for {name offsets} $errors {
            set least [tcl::mathfunc::min {*}$offsets]
            set most [tcl::mathfunc::max {*}$offsets]
            lappend lines [format "  %s %s: %d flops, %+.1f to %+.1f ps from their targets, mean %+.1f ps, spread %.1f ps" \
                $kind $name [llength $offsets] $least $most [mean $offsets] [expr {$most - $least}]]
        }
    }
    set stream [open $file a]
    puts $stream [join $lines \n]
    close $stream
    puts [join $lines \n]
}

# Extra hold uncertainty on the slices' clock pins, which hold checks into a slice count from, and on
# the spine flops that capture slice outputs. The SDC's own 8 ps stays on every other clock pin.
proc add_boundary_hold_margin {extra} {
    set pins [get_pins u_slice*/clk_core]
    foreach flop [boundary_capture_flops] {
        lappend pins [get_pins $flop/CLK]
    }
    set_clock_uncertainty -hold [expr {8 + $extra}] $pins
    set ::boundary_clock_pins $pins
    puts "hold uncertainty raised by $extra ps on [llength $pins] clock pins at the slice boundary"
}

proc remove_boundary_hold_margin {} {
    set_clock_uncertainty -hold 8 $::boundary_clock_pins
}


# Delay ladder
# SLVT buffers and HB delay cells, each with its delay at SS when it drives one clock buffer, from
# 17 to 61 ps. Leaf stages take their steps from all of it. Padding chains take the buffers alone:
# an HB cell's slow output also slows the next stage, so resizing one HB stage in a chain moved the
# chain by two to three times its own step and the rounds did not settle.
set ladder {
    BUFx12f_ASAP7_75t_SL 16.5 BUFx3_ASAP7_75t_SL 19.5 BUFx2_ASAP7_75t_SL 21.8 BUFx8_ASAP7_75t_SL 23.8
    BUFx4_ASAP7_75t_SL 26.1 HB1xp67_ASAP7_75t_SL 30.2 HB2xp67_ASAP7_75t_SL 40.1 HB3xp67_ASAP7_75t_SL 50.3
    HB4xp67_ASAP7_75t_SL 61.1
}
set chain_ladder [lrange $ladder 0 9]

proc nearest_step {delay {steps ""}} {
    if {$steps eq ""} {
        set steps $::ladder
    }
    set best ""
    foreach {master step} $steps {
        if {$best eq "" || abs($step - $delay) < abs([lindex $best 1] - $delay)} {
            set best [list $master $step]
        }
    }
    return $best
}

# Resizes a chain's stages in the order given until their change covers the error, and returns what
# is left. A stage's measured delay is taken to scale with the ladder's steps.
proc adjust_chain {stages error} {
    global ladder
    set left $error
    foreach stage $stages {
        if {abs($left) < 3.0} break
        set name [$stage getName]
        set master [[$stage getMaster] getName]
        set nominal [dict get $ladder $master]
        set actual [expr {[pin_latency [get_pins $name/Y] SS] - [pin_latency [get_pins $name/A] SS]}]
        set scale [expr {max(0.5, $actual / $nominal)}]
        lassign [nearest_step [expr {$nominal + $left / $scale}] $::chain_ladder] next step
        if {$next eq $master} continue
        $stage swapMaster [[ord::get_db] findMaster $next]
        set left [expr {$left - ($step - $nominal) * $scale}]
    }
    return $left
}

# Padding stages of a slice tap or a spine group, found by name, the head (the last one added) first
proc chain_stages_of {name} {
    set stages {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^clock_pad_${name}_(\[0-9\]+)\$" [$inst getName]  -> index]} {
            lappend stages [list $index $inst]
        }
    }
    return [lmap stage [lsort -integer -decreasing -index 0 $stages] {lindex $stage 1}]
}

# Adds a stage at the head of a chain, on its trunk side, beside the present head
proc extend_chain {name master} {
    set block [ord::get_db_block]
    set stages [chain_stages_of $name]
    if {[llength $stages]} {
        set head [lindex $stages 0]
        regexp {_([0-9]+)$} [$head getName] -> index
        incr index
    } else {
        set head [$block findInst [expr {[string match u_slice* $name] ? "clock_tap_$name" : "clock_${name}_root"}]]
        set index 0
    }
    set stage_name clock_pad_${name}_$index
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $stage_name]
    $stage setLocation {*}[$head getLocation]
    $stage setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$stage_name]
    set input [$head findITerm A]
    set source [$input getNet]
    $input disconnect
    [$stage findITerm A] connect $source
    [$stage findITerm Y] connect $net
    $input connect $net
    return $stage
}

# Clock pins of the flops below a clock cell, through buffers and gates; at most count of them,
# evenly picked
proc flops_below {name count} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set nets [list [[$inst findITerm Y] getNet]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match ICG* $master]} {
                lappend nets [[$load findITerm GCLK] getNet]
            } elseif {[[$load getMaster] isSequential]} {
                lappend found [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
            } elseif {[[$load getMaster] isBlock]} {
                continue
            } else {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    set stride [expr {max(1, [llength $found] / $count)}]
    set pins {}
    for {set index 0} {$index < [llength $found]} {incr index $stride} {
        lappend pins [sta::find_pin [lindex $found $index]]
    }
    return $pins
}

# Latency of a chain's end: a slice's clock pin, or the mean over a spine group's sampled flops. A
# flop on a leaf that faces a slice port group counts without its leaf's offset, so that padding
# keeps the group's balance point and every facing leaf keeps its own distance from it.
proc end_latency {name corner} {
    global samples offsets_at
    if {[string match u_slice* $name]} {
        return [pin_latency [get_pins $name/clk_core] $corner]
    }
    set offsets [expr {[info exists offsets_at] ? [dict get $offsets_at $corner] : {}}]
    return [mean [lmap pin [dict get $samples $name] {
        set flop [get_full_name [$pin instance]]
        expr {[pin_latency $pin $corner] - ([dict exists $offsets $flop] ? [dict get $offsets $flop] : 0.0)}
    }]]
}

# Resizes the padding stages, never adding or removing one, so that the slice pins meet together and
# every spine group lies at their arrival plus the slice's own latency, and returns what each chain
# still lacks, for the caller to add stages. A chain without stages sets the target when it comes
# late, and is returned with what it lacks when it comes more than 12 ps early. Padding stages are
# cells, which lose more of their delay from SS to FF (about 1.6 times) than wires do, so a chain
# balanced at SS alone comes early at FF. Each chain is set midway between its two corners' errors,
# the FF error counted at its SS worth.
proc rebalance_chains {title file} {
    global samples
    set slices {u_slice0 u_slice1 u_slice2 u_slice3}
    set groups {io south north south_gated north_gated}
    set samples [dict create]
    foreach group $groups {
        dict set samples $group [flops_below clock_${group}_root 60]
    }
    if {![info exists ::offsets_at]} {
        set facing [slice_facing_flops]
        set ::offsets_at [dict create SS [sink_offsets $facing SS] FF [sink_offsets $facing FF]]
    }
    set stages [dict create]
    foreach name [concat $slices $groups] {
        dict set stages $name [chain_stages_of $name]
    }
    set line "$title:"
    set errors [dict create]
    foreach corner {SS FF} {
        lassign [slice_latency $corner] inside
        set times [dict create]
        foreach name [concat $slices $groups] {
            dict set times $name [end_latency $name $corner]
        }
        set fixed {}
        foreach slice $slices {
            if {![llength [dict get $stages $slice]]} {
                lappend fixed [dict get $times $slice]
            }
        }
        if {![llength $fixed]} {
            set fixed [lmap slice $slices {dict get $times $slice}]
        }
        set pin_target [mean $fixed]
        set spine_target [expr {$pin_target + $inside}]
        foreach group $groups {
            if {![llength [dict get $stages $group]]} {
                set spine_target [expr {max($spine_target, [dict get $times $group])}]
            }
        }
        append line [format " targets at %s %.1f and %.1f ps, off" $corner $pin_target $spine_target]
        set weight [expr {$corner eq "SS" ? 0.5 : 0.8}]
        foreach name [concat $slices $groups] {
            set target [expr {$name in $slices ? $pin_target : $spine_target}]
            set error [expr {$target - [dict get $times $name]}]
            append line [format " %s %+.1f" $name $error]
            dict set errors $name [expr {([dict exists $errors $name] ? [dict get $errors $name] : 0.0) + $weight * $error}]
        }
        append line ";"
    }
    set missing [dict create]
    dict for {name error} $errors {
        set chain [dict get $stages $name]
        if {[llength $chain] && abs($error) > 3.0} {
            dict set missing $name [adjust_chain $chain $error]
        } elseif {![llength $chain] && $error > 12.0} {
            dict set missing $name $error
        }
    }
    set stream [open $file a]
    puts $stream $line
    close $stream
    puts $line
    return $missing
}
