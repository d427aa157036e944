# Extraction of the routed top that the ECO starts from, in a session of its own
source flow/l3_quadrant/common.tcl

read_db $build/6_final.odb
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_BUILD)/start.spef
