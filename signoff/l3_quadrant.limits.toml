# The L3 quadrant: spine logic and four hardened slices.
kind = "block"
kit = "asap7"

# The spine's own logic is planned at about 13,000 cells; this ceiling is twice that.
cells = 26000

[limits]
# The quadrant's 2% static drop per rail is shared: 0.5% inside a slice, 1.5% at the top.
ir_drop_pct = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["l2_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained workload of the quadrant's bench: one line every 4 cycles each way on the ring data links
# (16 GB/s at 1 GHz) and one lookup a cycle in every slice.
[[goal]]
figure = "bench_ring_tx_mbps"
min = 16000

[[goal]]
figure = "bench_ring_rx_mbps"
min = 16000

[[goal]]
figure = "bench_slice_lookups_mps"
min = 1000

# Outline fixed at RTL freeze: two slice columns, the spine and the south I/O channel,
# 343.764 x 463.320 um (159,272.7 um2).
[[goal]]
figure = "die_area_um2"
max = 159273
