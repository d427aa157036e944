# Ersekujvar-L3 quadrant

One quadrant of the shared L3 cache of a 32-core server processor: four 32 KB
snoop-ring slices around a spine, 48 SRAM macros and about 109,000 cells, in
ASAP7 at 1.0 GHz. The slice (`l3_slice`) is a hardened partition placed four
times, and the top (`l3_quadrant`) holds the spine and the four slices. The
specification is in `doc/plan.rst` (design, floorplan, clocking) and
`doc/interface.rst` (ports, registers, protocol), and the review of the plan
is in `doc/design_review.rst`.

<img src="runs/quadrant_route_4.png" width="300" alt="routed quadrant">

The design is **not signed off**. The RTL is frozen (`runs/rtl_freeze.rst`).
The slice is signed off: its whole sign-off run gives SIGNOFF PASS
(`runs/slice_route_4.rst`). The top (`runs/quadrant_route_4.rst`) is routed
against the slice's views with no router violation, and its whole run passes
routing, LVS, static drop (0.85% against 1.5%), the gate-level bench and the
other checks listed there. It remains open on timing and slew. Setup misses
by 85 ps on paths from a slice's `l2_ready` into its L2 link stage, whose
gates placement had left far from the stage's flops, two scan hops miss hold
at FF by 6.5 ps, and 165 pins exceed the slew limit at SS. Placement now keeps
each stage together, and the ECO stage that repairs slew and hold on
extracted parasitics now legalizes what it resizes. Neither change has been
through a routed build yet. Flat timing across both levels shows the same
misses, and the flat skew is 53.5 ps against 100 ps. Every miss is listed in
`signoff/pending` with its figure.

## Targets and results

Each figure names the run that made it. The runs are recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| clock clk_core, slice | 1.000 ns, SS and FF, extracted | setup +0.15 ps at SS, hold +6.4 ps at FF | slice_route_4 |
| clock clk_core, quadrant | 1.000 ns, SS and FF, extracted | setup -85.3 ps at SS on 132 endpoints, hold -6.5 ps at FF on 2 scan hops | quadrant_route_4 |
| flat timing over both levels | met in func and shift, SS and FF | func SS setup -92.2 ps; hold -6.5 ps at FF in both modes on the same two scan hops; shift SS met | `scripts/flat_timing.tcl` on quadrant_route_4 |
| I/O budgets | ring 400 ps, L2 500 ps, register port 2.25 ns | met in both whole runs, port budgets held by sign-off's port checks | slice_route_4, quadrant_route_4 |
| SLVT share | at most 35% of cells | slice 8.4%, top 11.4% | `scripts/slvt_share.tcl` on slice_route_4, quadrant_route_4 |
| flat skew over both levels | 100 ps | 53.5 ps at SS | `scripts/clock_skew.tcl` on quadrant_route_4 |
| insertion from the clock pin | 595 ps | 431.4 ps at SS | `scripts/clock_skew.tcl` on quadrant_route_4 |
| hold buffers | under 10% of cell area | slice 3.05%, top 5.17% | `scripts/hold_buffers.tcl` on slice_route_4, quadrant_route_4 |
| slew at SS | 320 ps (Liberty) | slice met; top 165 pins over, worst 434 ps | slice_route_4, quadrant_route_4 |
| static IR drop | 2% per rail (0.5% slice, 1.5% top) | slice 0.40% VDD, 0.46% VSS; top 0.85% VDD, 0.80% VSS | slice_route_4, quadrant_route_4 |
| ring_tx throughput | 16,000 MB/s | 16,000 | bench workload run, bench_workload_1 |
| ring_rx throughput | 16,000 MB/s | 16,000 | bench workload run, bench_workload_1 |
| lookups per slice | 1,000 M/s | 1,000 | bench workload run |
| slice size | about 24,000 cells | 26,408 at synthesis, 12 tracker entries | slice_route_4 |
| spine size | about 13,000 cells | 20,555 at synthesis, 35,506 after routing with tree, repair and hold buffers | quadrant_route_4 |
| bench and gate-level bench | every run passes | every item passes at both levels (bench 16 at the top and 15 at the slice, gatesim 24 at each) | quadrant_route_4, slice_route_4 |
| coverage | 90% of lines and branches | slice 98.7% and 98.0%, quadrant 98.8% and 98.2% | bench_mutants_1 |
| mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 85%, quadrant 90% and 90%; both whole runs pass the mutant check | bench_mutants_1, slice_route_4, quadrant_route_4 |
| scan shift | every chain | 8 of 8 slice chains and 36 of 36 quadrant chains on the routed databases | `scripts/scan_shift.sh` on slice_route_4, quadrant_route_4 |
| protocol models | no error | message model 3.6 M states, tag pipeline model 0.26 M states (safety and liveness) | `make model` |

The open findings of the review are R24 to R26 in `doc/design_review.rst`.

## Tools

The project needs the `signoff` command installed on the build machine, which
is the project's sign-off, together with OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
rumur (for `make model`).

## Test command

    make ci

It runs, in two lanes side by side, the lock, design, bench, coverage and
mutant checks of both levels and the four-state run, and the slice flow
through placement with the early constraint checks of both levels and the
floorplan check. `.ci/run` installs what it needs and calls it. It took 10
minutes on 15 cores for commit c32ce06.

## Other targets

| target | what it does |
|---|---|
| `make sim`, `make sim-TEST` | the bench's twelve runs, or one |
| `make model` | the two Murphi models (outside CI) |
| `make slice-synth`, `slice-floorplan`, `slice-pdn`, `slice-place`, `slice-check` | slice stages, each redone when its inputs' content changes |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-final`, `slice-views` | slice clock tree, global and detailed route, timing ECO, GDS and hand-off views |
| `make quadrant-synth`, `quadrant-floorplan`, `quadrant-pdn`, `quadrant-place`, `quadrant-cts`, `quadrant-route`, `quadrant-eco`, `quadrant-final`, `quadrant-views` | top stages and the top's hand-off views; `QUAD_ECO=report` passes the routed top on without its ECO |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each and the own checks (hours) |
| `make port-budgets` | the slice's port budgets, derived from both whole runs into `flow/l3_slice/port_budgets.tcl` |
| `make port-budget-table` | the table of the slice's port budgets, port register latency and each copy's measured delays for the hand-off |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and the port budget table in `build/handoff/` |
| `make checks`, `make checks-bad` | the own checks, and their runs on bad inputs |

Build outputs go to `build/`.
