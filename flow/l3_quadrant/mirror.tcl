# Quadrant placement, second session: cell mirroring on the legalized placement
#
# optimize_mirroring takes the nets in the order of a hash table keyed by where each net lies in
# memory, sorts them by wire length and leaves nets of equal length in that order; it then mirrors
# their cells one by one, each against the net boxes that the cells before it left. Where the nets
# lie depends on what the session did before. At the end of the placement session, after its
# multithreaded steps, four runs that agreed on every step up to legalization mirrored 11,272 to
# 11,275 cells, four different placements that every later stage carried on (runs/repeat_1.rst).
# Here the database is the first thing that the session reads, so the nets lie in the same order
# every time: seven runs from one legalized placement mirrored the same 11,278 cells.
source flow/l3_quadrant/common.tcl

read_db $build/4_place_legal.odb
optimize_mirroring
check_placement -verbose
write_db $build/4_place.odb

# Timing at SS against the slice view after mirroring, added to the placement summary
set_thread_count 4
read_libraries SS
read_sdc flow/l3_quadrant/l3_quadrant.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build/reports/4_place_timing.rpt
set summary [open $build/reports/4_place_summary.txt a]
puts $summary [format "after mirroring: worst slack %.1f ps, TNS %.1f ps (SS, func, placement parasitics, ideal clocks)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [exec cat $build/reports/4_place_summary.txt]
