# Quadrant timing ECO on the routed database: repair on extracted parasitics, reroute what changed
source flow/l3_quadrant/common.tcl
source flow/l3_quadrant/clock.tcl
source flow/common/finish.tcl
source flow/common/eco.tcl
set_thread_count 4

read_corners
read_db $build/5_route.odb
# The SDC takes as its reference the register nearest the mean clock arrival under the parasitics
# loaded when it is read, as sign-off does on its extraction, so the extraction is read first. On
# estimated wires the reference came out 7 ps late at FF and hid hold misses at the top's inputs.
proc read_extraction {} {
    global platform build
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_2_eco.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $build/5_2_eco.spef
    }
}
read_extraction
set ::clock_tree_built 1
read_sdc flow/l3_quadrant/l3_quadrant.func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set block [ord::get_db_block]
set reports $build/reports
set summary $reports/5_2_eco_summary.txt
file delete $summary
set_routing_layers -signal M2-M7 -clock M6-M7

report_slack $summary "routed, before the ECO (extracted parasitics)" SS FF

# A routed top that meets setup, hold, slew and capacitance passes on unchanged. Extraction drops
# the router's patches from the database in memory, so the file is copied rather than written again.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set stream [open $summary a]
puts $stream "routed: $electrical slew and capacitance violations"
close $stream
set clean [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && !$electrical}]
if {$clean || $::env(ECO_MODE) eq "report"} {
    file copy -force $build/5_route.odb $build/5_2_eco.odb
    set stream [open $summary a]
    puts $stream [expr {$clean ? "ECO: nothing to repair, the routed database passes on unchanged"
                        : "ECO: not run (ECO_MODE report), the routed database passes on with its misses"}]
    close $stream
    exit
}
if {$::env(ECO_MODE) ne "repair"} {
    error "ECO_MODE must be repair or report, not $::env(ECO_MODE)"
}

# Global routes for the resizer
# The first routed top lost up to 90 ps of setup between global and detailed routing on long nets
# from the north slices, and one scan input to a north slice was left unbuffered over 450 um. The
# resizer prices the nets that it changes on global routes, so those are made again first, with
# the routing stage's reserve. The obstructions over the slices are in the database already.
set_global_routing_layer_adjustment M2-M7 0.1
global_route -congestion_iterations 50

# Repair
# Cells that exist now are locked, so that only new and resized cells move in legalization. Hold
# keeps 5 ps in hand, and 15 ps on the slice boundary, since each new buffer costs a reroute.
set before [eco_begin $block]
global_route -start_incremental
repair_design -max_wire_length 150 -slew_margin 10
repair_timing -setup -setup_margin 10
add_boundary_hold_margin 10
repair_timing -hold -hold_margin 5
remove_boundary_hold_margin
eco_release_resized $block $before
detailed_placement
lassign [eco_end $block $before] changed_cells changed_nets
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt

# Every signal wire is taken off and the top is routed again on the new global routes. With only the
# changed nets taken off, the router started from wires that did not follow the new global routes,
# and its violations grew past 600,000 within a third of the first pass.
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        odb::dbWire_destroy $wire
    }
}
set stream [open $summary a]
puts $stream "ECO: $changed_cells cells new or changed on [dict size $changed_nets] nets, every signal net rerouted"
close $stream

if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}
detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
set_thread_count 4
check_antennas -report_file $reports/5_2_eco_antennas.rpt
write_db $build/5_2_eco.odb
set stream [open $summary a]
puts $stream "ECO detailed route: [route_violations $reports/5_2_eco_drc.rpt] violations"
close $stream

# Extracted timing after the ECO
read_extraction
report_clock_tree SS $summary "after the ECO, extracted"
report_clock_tree FF $summary "after the ECO, extracted"
report_slack $summary "after the ECO (extracted parasitics)" SS FF
report_checks -path_delay max -group_path_count 10 -format summary -scenes SS > $reports/5_2_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format summary -scenes FF > $reports/5_2_eco_hold.rpt
