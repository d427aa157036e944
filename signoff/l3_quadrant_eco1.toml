include = ["signoff/l3_quadrant.limits.toml", "signoff/l3_quadrant.bumps.toml", "signoff/l3_quadrant.common.toml"]

# ECO 1 of the top: its routed database with each slice copy's boundary paths brought within the
# slice's port budgets (eco/boundary_timing.tcl). The ECO's own target, every copy's measured outside
# delay within its group's budget in both modes at SS and FF, is judged by make port-budget-table on
# this run's netlist and extraction.
[files]
synth = "build/l3_quadrant/1_synth.v"
odb = "build/l3_quadrant_eco1/6_final.odb"
gds = "build/l3_quadrant_eco1/6_final.gds"

[frozen]
start = "build/l3_quadrant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "a timing ECO on the boundary paths between the spine and the slices: it sizes cells and adds buffers and delay cells on those paths and reroutes their nets, and leaves the ports, pins, outline, logic and clock tree as they are"
