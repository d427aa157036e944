# One L3 slice, a hardened partition placed four times in the quadrant.
kind = "block"
kit = "asap7"

# Planned size is about 24,000 cells; this ceiling is twice that.
cells = 48000

[limits]
# The quadrant's 2% static drop per rail is shared: 0.5% inside a slice, 1.5% at the top.
ir_drop_pct = 0.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 1.5
fakeregfile_64x64 = 0.4

# Outline fixed at RTL freeze: cells, taps and the 12 SRAMs at the specification's 53% starting
# utilization, 143.856 x 216.000 um (31,072.9 um2).
[[goal]]
figure = "die_area_um2"
max = 31073
