# l3_slice timing ECO on the routed database: repair on extracted parasitics, reroute what changed
source $::env(PROJECT_ROOT)/flow/l3_slice/common.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
set_thread_count 8

open_slice_corners 5_route.odb
set ::clock_tree_built 1
read_slice_sdc
set_propagated_clock [get_clocks clk_core]
set block [ord::get_db_block]
set reports $::env(SLICE_BUILD)/reports
set summary $reports/5_2_eco_summary.txt
file delete $summary
set_routing_layers -signal $signal_layers -clock $clock_layers

proc read_extraction {} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SLICE_BUILD)/5_2_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SLICE_BUILD)/5_2_eco.spef
  }
}
read_extraction
report_slack $summary "routed, before the ECO (extracted parasitics)" slow fast

# A routed slice that meets setup and hold passes on unchanged. Extraction drops the router's patches
# from the database in memory, so the file is copied rather than written again.
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  file copy -force $::env(SLICE_BUILD)/5_route.odb $::env(SLICE_BUILD)/5_2_eco.odb
  set stream [open $summary a]
  puts $stream "ECO: nothing to repair, the routed database passes on unchanged"
  close $stream
  exit
}

# The resizer prices the nets that it changes on global routes, so the routed database gets them
# again.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50

# Repair
# Cells that exist now are locked, so that only new and resized cells move in legalization. Hold is
# repaired with 5 ps to spare, against the 10 ps of the earlier stages, because each new buffer here
# costs a reroute of its nets.
set before [eco_begin $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_hold 5
eco_release_resized $block $before
detailed_placement

# Nets of every cell that is new, resized or moved lose their wires and are routed again, and so do
# nets whose pins changed.
lassign [eco_end $block $before] changed_cells changed_nets
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
set stream [open $summary a]
puts $stream "ECO: $changed_cells cells new or changed, [dict size $changed_nets] nets rerouted"
close $stream

if {[dict size $changed_nets]} {
  detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
}
check_antennas -report_file $reports/5_2_eco_antennas.rpt
write_db $::env(SLICE_BUILD)/5_2_eco.odb

# Extracted timing after the ECO
read_extraction
report_clock_tree slow $summary "after the ECO, extracted"
report_clock_tree fast $summary "after the ECO, extracted"
report_slack $summary "after the ECO (extracted parasitics)" slow fast
report_checks -path_delay max -group_path_count 10 -format summary -scenes slow > $reports/5_2_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format summary -scenes fast > $reports/5_2_eco_hold.rpt
