# Timing ECO on the routed top: every slice copy's boundary paths within the slice's port budgets
source flow/l3_quadrant/common.tcl
source flow/l3_quadrant/clock.tcl
source flow/common/finish.tcl
source flow/common/eco.tcl
set_thread_count 4

set eco $::env(ECO_BUILD)
set reports $eco/reports
file mkdir $reports
set summary $reports/eco_summary.txt
file delete $summary

proc note {line} {
    global summary
    set stream [open $summary a]
    puts $stream $line
    close $stream
    puts $line
}

# Budgets and what the top gives each slice pin
# The outside delay of each pin comes from the port budget measurement of the top as its flow built
# it, timed flat with the slice in both modes: the slice's slack alone at its budget, plus the budget,
# less the flat slack, as the port budget table takes it. The slice views time the boundary some ps
# apart from the flat run, so this session uses them only for the change that each fix must make.
source flow/l3_slice/port_budgets.tcl
set modes {func shift}
foreach mode $modes {
    foreach corner {SS FF} {
        foreach kind {slice flat} {
            set file $::env(ECO_BUDGET_DIR)/${kind}_${mode}_$corner.tcl
            if {![file readable $file]} {
                error "no port budget measurement $file"
            }
            unset -nocomplain $kind
            source $file
            set measured($kind,$mode,$corner) [array get $kind]
        }
    }
}
unset -nocomplain slice flat

# Each pin is brought this far inside its budget, for what the ECO's estimates miss against the
# extracted and flat timing.
set margin 3.0

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Outside delay of every timed pin for setup (SS) and hold (FF) in each mode, and what it lacks against
# its budget less the margin: {mode slice name group direction side outside budget lack} ...
proc measured_outside {} {
    global measured modes margin
    set found {}
    foreach mode $modes {
        dict for {key flat_ss} $measured(flat,$mode,SS) {
            if {![regexp {^(u_slice[0-3]),(.+)$} $key -> slice name] || $name eq "scan_en"
                || ![dict exists $measured(slice,$mode,SS) $name]} continue
            set flat_ff [dict get $measured(flat,$mode,FF) $key]
            foreach {side corner flat_record} [list max SS $flat_ss min FF $flat_ff] {
                set alone_record [dict get $measured(slice,$mode,$corner) $name]
                set alone [dict get $alone_record slack_$side]
                set flat [dict get $flat_record slack_$side]
                if {[dict get $flat_record state] ne "timed" || ![finite $alone] || ![finite $flat]} continue
                set budget [dict get $alone_record $side]
                set group [dict get $alone_record group]
                set direction [dict get $alone_record direction]
                if {$side eq "max"} {
                    set outside [expr {$alone + $budget - $flat}]
                    set lack [expr {$outside - ($budget - $margin)}]
                } else {
                    set outside [expr {$flat - $alone + $budget}]
                    set lack [expr {($budget + $margin) - $outside}]
                }
                lappend found [list $mode $slice $name $group $direction $side $outside $budget $lack]
            }
        }
    }
    return $found
}

read_corners
read_db $build/6_final.odb
set block [ord::get_db_block]

# The start's extraction is read, never made here, since extraction drops the router's patches from
# the database in memory and this session writes the database. It is read ahead of the SDC, whose
# mean-arrival reference register is chosen on the parasitics loaded at the time, as in sign-off.
foreach corner {SS FF} {
    read_spef -corner $corner $eco/start.spef
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/l3_quadrant/l3_quadrant.func.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M6-M7

# The top's side of a slice pin: the pin itself for an input, the leaf loads of its net for an output
proc pin_ends {pin direction} {
    if {$direction eq "input"} {
        return [list $pin]
    }
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
}

# Slack of a pin's paths in this session, for setup or hold, or empty
proc session_slack {pin direction side} {
    set found ""
    foreach end [pin_ends $pin $direction] {
        set value [get_property $end slack_$side]
        if {[finite $value] && ($found eq "" || $value < $found)} {
            set found $value
        }
    }
    return $found
}

# Worst pin of each mode, copy, group, direction and side
proc worst_rows {records} {
    set rows [dict create]
    foreach record $records {
        lassign $record mode slice name group direction side outside budget lack
        set key [list $mode $slice $group $direction $side]
        if {![dict exists $rows $key] || $lack > [lindex [dict get $rows $key] 8]} {
            dict set rows $key $record
        }
    }
    return [dict values $rows]
}

set before [measured_outside]
set beyond 0
note "before the ECO: outside delays of [llength [worst_rows $before]] copy rows, from the flat port budget measurement"
foreach record [worst_rows $before] {
    lassign $record mode slice name group direction side outside budget lack
    if {$lack <= 0} continue
    set over [expr {$side eq "max" ? $outside > $budget : $outside < $budget}]
    incr beyond $over
    note [format "  %s %s %s %ss -%s %.1f ps against %g ps, %s, worst pin %s" $mode $slice $group $direction $side \
        $outside $budget [expr {$over ? "beyond" : "within but inside the margin"}] $name]
}
note "before the ECO: $beyond rows beyond their budgets"
report_slack $summary "before the ECO (extracted parasitics)" SS FF
set facing [slice_facing_flops]
report_port_groups $facing SS $summary "before the ECO"
report_port_groups $facing FF $summary "before the ECO"

# Cause of each row beyond its budget
# The worst path of each such row is written out with its clocks, with the delays of the top's part,
# and the spine register at its far end is held against its aim: the slice pin's clock arrival plus
# the port group's latency. A path object is read before any report, which would leave it stale.
set causes $reports/eco_causes.rpt
file delete $causes
set latencies(SS) [slice_port_latencies SS]
set latencies(FF) [slice_port_latencies FF]
set pin_times(SS) [slice_pin_latencies SS]
set pin_times(FF) [slice_pin_latencies FF]

proc outside_part {path_end slice_pin direction} {
    set pins [lmap point [get_property $path_end points] {get_property $point pin}]
    set times [lmap point [get_property $path_end points] {get_property $point arrival}]
    set names [lmap pin $pins {get_full_name $pin}]
    set at [lsearch -exact $names $slice_pin]
    if {$at < 0} {
        return "the path does not pass $slice_pin"
    }
    lassign [expr {$direction eq "input" ? [list 0 $at] : [list $at [expr {[llength $pins] - 1}]]}] first last
    set cells 0.0
    set wires 0.0
    set masters {}
    for {set index $first} {$index < $last} {incr index} {
        set step [expr {[lindex $times $index+1] - [lindex $times $index]}]
        set here [get_full_name [get_cells -of_objects [lindex $pins $index]]]
        set next [get_full_name [get_cells -of_objects [lindex $pins $index+1]]]
        if {$here eq $next} {
            set cells [expr {$cells + $step}]
            lappend masters "[get_property [get_cells $here] ref_name] $here"
        } else {
            set wires [expr {$wires + $step}]
        }
    }
    return [format "top's part %.1f ps: cells %.1f ps, wires %.1f ps, through %s" [expr {$cells + $wires}] $cells $wires \
        [expr {[llength $masters] ? [join $masters ", "] : "no cell"}]]
}

foreach record [worst_rows $before] {
    lassign $record mode slice name group direction side outside budget lack
    if {!($side eq "max" ? $outside > $budget : $outside < $budget)} continue
    set corner [expr {$side eq "max" ? "SS" : "FF"}]
    set through [expr {$direction eq "input" ? "-to" : "-through"}]
    set pin [get_pins $slice/$name]
    set path [lindex [find_timing_paths $through $pin -path_delay $side -scenes $corner] 0]
    set lines [list [format "==== %s %s %s %ss -%s at %s: %.1f ps against %g ps, worst pin %s" $mode $slice $group \
        $direction $side $corner $outside $budget $name]]
    if {$path eq ""} {
        lappend lines "no $side path in the functional mode"
    } else {
        lappend lines [outside_part $path $slice/$name $direction]
        set register [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
        set cell [get_cells -quiet -of_objects $register]
        set clock_pin [expr {$cell eq "" ? "" : [get_pins -quiet [get_full_name $cell]/CLK]}]
        if {$clock_pin ne ""} {
            set time [pin_latency $clock_pin $corner]
            set aim [expr {[dict get $pin_times($corner) $slice] + [port_latency $latencies($corner) $group $direction $corner]}]
            lappend lines [format "spine register %s: clock at %.1f ps, aim %.1f ps (%+.1f ps), slice pin's clock at %.1f ps" \
                [get_full_name $cell] $time $aim [expr {$time - $aim}] [dict get $pin_times($corner) $slice]]
        }
    }
    set stream [open $causes a]
    puts $stream [join $lines \n]
    close $stream
    if {$path ne ""} {
        report_checks $through $pin -path_delay $side -scenes $corner -format full_clock_expanded \
            -fields {slew capacitance input_pin fanout} -digits 1 >> $causes
    }
}

# Repair
# Each pin that lacks room gets a path exception whose slack in this session is less its lack: a
# maximum delay to an input or through an output for setup, a minimum delay for hold. The resizer
# then sizes and buffers for setup and adds delay for hold on those paths alone, since the rest of the
# top meets timing. An exception is set from a first value and moved by the slack that it gives, so
# that it asks each path for the change that the flat run found, whatever the views' own reading of
# the boundary. Exceptions exist in this session alone. A pin that lacks room in both modes takes the
# larger lack.
proc path_slack {through pin side} {
    set ends [find_timing_paths $through $pin -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

set wanted [dict create]
foreach record $before {
    lassign $record mode slice name group direction side outside budget lack
    if {$lack <= 0} continue
    set key [list $slice $name $direction $side]
    if {![dict exists $wanted $key] || $lack > [dict get $wanted $key]} {
        dict set wanted $key $lack
    }
}
# Every first value is set before the timer reads any of them, so that the whole set costs one
# timing update.
set exceptions {}
dict for {key lack} $wanted {
    lassign $key slice name direction side
    set pin [get_pins $slice/$name]
    lappend exceptions [list [expr {$side eq "max" ? "-setup" : "-hold"}] [expr {$direction eq "input" ? "-to" : "-through"}] \
        $pin $slice/$name $direction $side $lack [session_slack $pin $direction $side]]
}
set first 1000.0
foreach entry $exceptions {
    lassign $entry check through pin name direction side
    [expr {$side eq "max" ? "set_max_delay" : "set_min_delay"}] $through $pin [expr {$side eq "max" ? $first : -$first}]
}
set values {}
foreach entry $exceptions {
    lassign $entry check through pin name direction side lack
    set slack [path_slack $through $pin $side]
    if {$slack eq ""} {
        error "no $side path $through $name in the functional mode under its exception"
    }
    lappend values [expr {$side eq "max" ? $first - $slack - $lack : -$first + $slack + $lack}]
}
foreach entry $exceptions value $values {
    lassign $entry check through pin name direction side
    unset_path_exceptions $check $through $pin
    [expr {$side eq "max" ? "set_max_delay" : "set_min_delay"}] $through $pin $value
}
note "exceptions on [llength $exceptions] pins"

# Registers keep their size in setup repair, so that no clock net changes its pins and the tree keeps
# its routes. Hold repair adds buffers ahead of a register's data pin, which needs the register free.
set registers [all_registers -cells]
set_dont_touch $registers

# The resizer stops when it can't build a net's tree from its global route (RSZ-0074). On the top of
# closing_8 that was a station's reset net whose global route misses one of its loads' cells. Such a
# net is kept as it is and the repair runs again, five times at most.
proc repair_keeping_stuck_nets {args} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {repair_timing {*}$args} message]
        set log [utl::teeStringEnd]
        if {!$failed} return
        if {$attempt >= 5 || ![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} \
                $log -> name]} {
            error "repair_timing $args: $message"
        }
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            error "repair_timing $args stopped on net $name, which the timer does not find"
        }
        set_dont_touch $net
        note "ECO: repair stopped on net $name (RSZ-0074), which is kept as it is"
    }
}

remove_fillers
set baseline [eco_begin $block]
global_route -start_incremental
repair_keeping_stuck_nets -setup -setup_margin 0 -skip_gate_cloning -skip_pin_swap
unset_dont_touch $registers
repair_keeping_stuck_nets -hold -hold_margin 0
eco_release_resized $block $baseline
detailed_placement
check_placement -verbose
lassign [eco_end $block $baseline] changed_cells changed_nets
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
foreach entry $exceptions {
    lassign $entry check through pin
    unset_path_exceptions $check $through $pin
}

# Neighbours of new and moved cells
# The router stopped on a spine flop's D pin beside a new hold buffer with no access point
# (DRT-1231), because that pin's net kept its wires. The nets of every cell within 3 um of a new,
# resized or moved cell are routed again too. Clock nets keep their wires.
set cells_before [lindex $baseline 1]
set areas {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - 3000}] [expr {[$box yMin] - 3000}] \
        [expr {[$box xMax] + 3000}] [expr {[$box yMax] + 3000}]]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                dict set changed_nets [$net getName] $net
            }
        }
        break
    }
}

# Only these nets lose their wires, and the router routes them on their new guides.
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "ECO: $changed_cells cells new or changed, [dict size $changed_nets] nets rerouted"
if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}
# Should the router still find a pin without an access point, the top is routed again as the top's
# ECO stage routes it: global routes made again with the routing stage's reserve, and every signal
# wire taken off. Taking off every wire but the clock's and routing on the kept guides left 3,770
# violations after 64 passes on closing_8's top.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> stuck]} {
        error "detailed route of the ECO: $message"
    }
    note "ECO detailed route: stopped on $stuck (DRT-1231), the top is routed again from new global routes"
    set_thread_count 4
    set_global_routing_layer_adjustment M2-M7 0.1
    global_route -congestion_iterations 50
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    if {[info exists ::env(ROUTE_THREADS)]} {
        set_thread_count $::env(ROUTE_THREADS)
    }
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}
set_thread_count 4
if {![file exists $reports/eco_drc.rpt]} {
    error "the detailed route of the ECO wrote no report $reports/eco_drc.rpt"
}
set violations [route_violations $reports/eco_drc.rpt]
note "ECO detailed route: $violations violations"
check_antennas -report_file $reports/eco_antennas.rpt

fill_and_connect $block
write_db $eco/6_final.odb
write_def $eco/6_final.def
write_verilog $eco/6_final.v

# Extracted timing after the ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/6_final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $eco/6_final.spef
}
# What each fix gained in this session, against what the flat run asked of it. The table of the
# port budgets, on the ECO'd top's netlist and extraction, is the measure.
foreach entry $exceptions {
    lassign $entry check through pin name direction side lack was
    set now [session_slack $pin $direction $side]
    note [format "ECO: %s -%s slack %.1f ps before, %.1f ps after, asked for %+.1f ps" $name $side $was $now $lack]
}
report_slack $summary "after the ECO (extracted parasitics)" SS FF
report_port_groups $facing SS $summary "after the ECO"
report_port_groups $facing FF $summary "after the ECO"
report_clock_tree SS $summary "after the ECO, extracted"
report_clock_tree FF $summary "after the ECO, extracted"
report_hold_buffers $summary
report_checks -path_delay max -group_path_count 20 -format summary -scenes SS > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format summary -scenes FF > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

# A route with violations is written and reported for inspection, and the stage fails, so that
# make stops here rather than in sign-off.
if {$violations > 0} {
    error "detailed route of the ECO left $violations violations ($reports/eco_drc.rpt)"
}
