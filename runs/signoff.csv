name,figure,value
l3_quadrant,bench_ring_rx_mbps,16000
l3_quadrant,bench_ring_tx_mbps,16000
l3_quadrant,bench_slice_lookups_mps,1000
l3_quadrant,cell_area_um2,6978.22
l3_quadrant,core_area_um2,158901
l3_quadrant,die_area_um2,159273
l3_quadrant,excepted_endpoints,332
l3_quadrant,exceptions,18
l3_quadrant,hold_slack_ns,0.00319
l3_quadrant,max_delays_ns,1
l3_quadrant,period_ns,1
l3_quadrant,power_mw,294.522
l3_quadrant,setup_slack_ns,0.004989
l3_quadrant,synth_cells,21427
l3_quadrant,timed_endpoints,43842
l3_quadrant,wire_length_um,568571
l3_quadrant_eco1,bench_ring_rx_mbps,16000
l3_quadrant_eco1,bench_ring_tx_mbps,16000
l3_quadrant_eco1,bench_slice_lookups_mps,1000
l3_quadrant_eco1,cell_area_um2,6995.94
l3_quadrant_eco1,core_area_um2,158901
l3_quadrant_eco1,die_area_um2,159273
l3_quadrant_eco1,excepted_endpoints,332
l3_quadrant_eco1,exceptions,18
l3_quadrant_eco1,hold_slack_ns,0.004087
l3_quadrant_eco1,max_delays_ns,1
l3_quadrant_eco1,period_ns,1
l3_quadrant_eco1,power_mw,294.858
l3_quadrant_eco1,setup_slack_ns,0.006949
l3_quadrant_eco1,synth_cells,21427
l3_quadrant_eco1,timed_endpoints,43842
l3_quadrant_eco1,wire_length_um,569470
l3_slice,bench_ring_rx_mbps,16000
l3_slice,bench_ring_tx_mbps,16000
l3_slice,bench_slice_lookups_mps,1000
l3_slice,cell_area_um2,4926.04
l3_slice,core_area_um2,30300.3
l3_slice,die_area_um2,31072.9
l3_slice,excepted_endpoints,0
l3_slice,exceptions,2
l3_slice,hold_slack_ns,0.004941
l3_slice,period_ns,1
l3_slice,power_mw,69.1521
l3_slice,setup_slack_ns,0.001858
l3_slice,synth_cells,28124
l3_slice,timed_endpoints,26532
l3_slice,wire_length_um,311517
