# l3_slice global route and repair on its parasitics
source $::env(PROJECT_ROOT)/flow/l3_slice/common.tcl
set_thread_count 4

open_slice_corners 4_cts.odb
set ::clock_tree_built 1
read_slice_sdc
set_propagated_clock [get_clocks clk_core]
set block [ord::get_db_block]
set reports $::env(SLICE_BUILD)/reports
set summary $reports/5_1_grt_summary.txt
file delete $summary

# Layers
# Signals and the clock stay on M2 to M6, the slice's top layer; M1 serves pin access only.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Global route
# global_route stops with an error on overflow, so a congested slice never reaches detailed routing.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_tree slow $summary "global route"
report_slack $summary "global route, before repair (global route parasitics)" slow fast

# Repair on global route parasitics
# Slews get 15% to spare. Extraction reads the high-fanout scan-enable and select nets at least
# 12% above their global routes, and with 5% slice_route_6 came out 22 ps over at FF. Wires over
# 100 um are buffered whatever their estimate says, because a 116 um two-pin net that the estimate
# held under the limit read 402 ps routed in closing_5. A limit of 80 um buffered 386 wires, which
# left the data array's queue paths 5.7 ps short after routing (slice_route_8); 100 um buffers 141.
repair_design -slew_margin 15 -max_wire_length 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_design.rpt
estimate_parasitics -global_routing

# The first routed slice read up to 18 ps worse setup and 7 ps worse hold, extracted, than here, so
# both are repaired with that much to spare.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_hold 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_clock_tree slow $summary "global route, after repair"
report_slack $summary "global route, after repair (global route parasitics)" slow fast
write_guides $::env(SLICE_BUILD)/5_route.guide
write_db $::env(SLICE_BUILD)/5_1_grt.odb

report_checks -path_delay max -group_path_count 10 -format summary -scenes slow > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format summary -scenes fast > $reports/5_1_grt_hold.rpt
