# l3_slice detailed route and extracted timing at SS and FF
source $::env(PROJECT_ROOT)/flow/l3_slice/common.tcl
source $::env(PROJECT_ROOT)/flow/common/finish.tcl

# The router alone runs on 8 threads; its result depends on the count, so it is fixed.
set_thread_count 8

open_slice_corners 5_1_grt.odb
set ::clock_tree_built 1
read_slice_sdc
set_propagated_clock [get_clocks clk_core]
set block [ord::get_db_block]
set reports $::env(SLICE_BUILD)/reports
set summary $reports/5_route_summary.txt
file delete $summary
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed route
# The router's own log gives the wire length by layer and the via count.
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $reports/5_route_antennas.rpt

# The database is written before extraction, which drops the router's patches.
write_db $::env(SLICE_BUILD)/5_route.odb
write_def $::env(SLICE_BUILD)/5_route.def

# Router violations
set drc_count [route_violations $reports/5_route_drc.rpt]
set stream [open $summary a]
puts $stream "detailed route: $drc_count violations"
close $stream

# Extracted timing
# One extraction is read at each corner by name, so that the fast corner is timed on it too.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SLICE_BUILD)/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLICE_BUILD)/5_route.spef
}
report_clock_tree slow $summary "routed, extracted"
report_clock_tree fast $summary "routed, extracted"
report_slack $summary "routed (extracted parasitics)" slow fast
report_checks -path_delay max -group_path_count 10 -format summary -scenes slow > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format summary -scenes fast > $reports/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt
