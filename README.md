# Ersekujvar-L3 quadrant

One quadrant of the shared L3 cache of a 32-core server processor: four 32 KB
snoop-ring slices around a spine, 48 SRAM macros and about 109,000 cells, in
ASAP7 at 1.0 GHz. The slice (`l3_slice`) is a hardened partition placed four
times, and the top (`l3_quadrant`) holds the spine and the four slices. The
specification is in `doc/plan.rst` (design, floorplan, clocking) and
`doc/interface.rst` (ports, registers, protocol), and the review of the plan
is in `doc/design_review.rst`.

<img src="runs/quadrant_route_4.png" width="300" alt="routed quadrant">

The design is **not signed off**. The slice's RTL changed after the freeze to
fix review findings R24 to R26 and R28 to R35 (`runs/rtl_freeze.rst`), so
both levels are being rebuilt. The rebuilt slice (`runs/slice_route_5.rst`)
meets timing in every mode and corner of its whole sign-off run, with setup
+5.4 ps and hold +5.4 ps, and fails one item: the port cresp_valid reaches
logic with no buffer, which placement now fixes for the next build. Its tree
has 61.0 ps of skew against the plan's 40 ps. The rebuilt top
(`runs/quadrant_route_6.rst`) is routed with no router violation, setup
+81.2 ps and hold -1.4 ps on 8 pin-register paths in the flow's extraction,
and its ECO and whole sign-off run have not been run to the end.
The top of the frozen RTL (`runs/quadrant_route_5.rst`) met setup (+63.0 ps),
hold (+0.5 ps) and slew on its own extraction, but its whole run was cut off,
so the top's last whole sign-off run is still quadrant_route_4's. Every miss
is listed in `signoff/pending` with its figure.

## Targets and results

Each figure names the run that made it. The runs are recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| clock clk_core, slice | 1.000 ns, SS and FF, extracted | setup +5.4 ps at SS, hold +5.4 ps at FF, every mode | slice_route_5 |
| clock clk_core, quadrant | 1.000 ns, SS and FF, extracted | setup +63.0 ps at SS, hold +0.5 ps at FF in the flow's extraction; sign-off not run | quadrant_route_5 |
| flat timing over both levels | met in func and shift, SS and FF | func SS setup -92.2 ps; hold -6.5 ps at FF in both modes on two scan hops; shift SS met | `scripts/flat_timing.tcl` on quadrant_route_4 |
| I/O budgets | ring 400 ps, L2 500 ps, register port 2.25 ns | slice budgets per port group held by sign-off's port checks; top budgets held in its last whole run | slice_route_5, quadrant_route_4 |
| SLVT share | at most 35% of cells | slice 10.5%; top 13.6% | `scripts/slvt_share.tcl` on slice_route_5; quadrant_route_5's record |
| flat skew over both levels | 100 ps | 53.5 ps at SS | `scripts/clock_skew.tcl` on quadrant_route_4 |
| insertion from the clock pin | 595 ps | 431.4 ps at SS | `scripts/clock_skew.tcl` on quadrant_route_4 |
| slice tree (plan's budget) | skew 40 ps, insertion 260 ps | 61.0 ps and 259.2 ps at SS | `scripts/clock_skew.tcl` on slice_route_5 |
| hold buffers | under 10% of cell area | slice 3.14%; top 4.4% | `scripts/hold_buffers.tcl` on slice_route_5; quadrant_route_5's flow report |
| slew at SS | 320 ps (Liberty) | slice met; top none over in the flow's extraction | slice_route_5, quadrant_route_5 |
| static IR drop | 2% per rail (0.5% slice, 1.5% top) | slice 0.42% VDD, 0.45% VSS; top 0.85% VDD, 0.80% VSS | slice_route_5, quadrant_route_4 |
| ring_tx throughput | 16,000 MB/s | 16,000 | bench workload run in slice_route_5's sign-off |
| ring_rx throughput | 16,000 MB/s | 16,000 | bench workload run in slice_route_5's sign-off |
| lookups per slice | 1,000 M/s | 1,000 | bench workload run in slice_route_5's sign-off |
| slice size | about 24,000 cells | 27,213 at synthesis, 12 tracker entries | slice_route_5 |
| spine size | about 13,000 cells | 20,550 at synthesis, 36,020 after routing with tree, repair and hold buffers | quadrant_route_5 |
| bench and gate-level bench | every run passes | every item passes (bench 15, gatesim 24) | slice_route_5 |
| coverage | 90% of lines and branches | slice 99.1% and 98.6%, quadrant 99.1% and 98.7% | bench_mutants_2 |
| mutants | 85% of 30, 70% of 20 in control | slice 28 and 17, quadrant 28 and 19 | bench_mutants_2, slice_route_5 |
| faults | each fails its run | 19 of 19 | bench_mutants_2, slice_route_5 |
| scan shift | every chain | 8 of 8 slice chains | `scripts/scan_shift.sh` on slice_route_5 |
| protocol models | no error, within five minutes | message model 3.6 M states in 239 s, tag pipeline model 0.26 M states in 67 s (safety and liveness) | `make model` at b6f0105 |

The review's findings without a bench case are R29's lost way, R31's aligned
retries and R33 (`doc/design_review.rst`).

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
floorplan check. `.ci/run` installs what it needs and calls it. It took 17
minutes on 15 cores shared with a top build, for commit 87ce189.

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
