# Quadrant final database: fill, supplies, DEF for the GDS, extracted parasitics and timing at SS and FF
source flow/l3_quadrant/common.tcl
source flow/l3_quadrant/clock.tcl
source flow/common/finish.tcl
set_thread_count 4

read_corners
read_db $build/5_2_eco.odb
set block [ord::get_db_block]
set reports $build/reports
set summary $reports/6_final_summary.txt
file delete $summary

fill_and_connect $block

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Parasitics
# The platform gives M8 and M9 no resistance, which stops any drop analysis on the mesh, so they take
# the extraction rules' values. The kit's rules hold one model, so the one extraction is written for
# each corner and read at each by name.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS FF} {
    write_spef $build/6_final_$corner.spef
}
foreach corner {SS FF} {
    read_spef -corner $corner $build/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc flow/l3_quadrant/l3_quadrant.func.sdc

# Timing
report_clock_tree SS $summary "final, extracted"
report_clock_tree FF $summary "final, extracted"
report_slack $summary "final (extracted parasitics)" SS FF
report_hold_buffers $summary
report_checks -path_delay max -group_path_count 20 -format summary -scenes SS > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format summary -scenes FF > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
