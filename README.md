# Ersekujvar-L3 quadrant

One quadrant of the shared L3 cache of a 32-core server processor: four 32 KB
snoop-ring slices around a spine, 48 SRAM macros and about 109,000 cells, in
ASAP7 at 1.0 GHz. The slice (`l3_slice`) is a hardened partition placed four
times, and the top (`l3_quadrant`) holds the spine and the four slices. The
specification is in `doc/plan.rst` (design, floorplan, clocking) and
`doc/interface.rst` (ports, registers, protocol), and the review of the plan
is in `doc/design_review.rst`.

<img src="runs/closing_4.png" width="300" alt="routed quadrant">

Both levels are **signed off**, and this is release 1.2: the slice of
release 1.0 and the top with ECO 1 (`eco/boundary_timing.tcl`) on its routed
database, so that every slice copy's outside delays lie within the port
budgets that the slice was signed off against. Its top's flow repeats: the
top is rebuilt from one commit to the same database, DEF and netlist at
every stage through ECO 1's final database, so that the released database
can be remade and patched. The closing run (`runs/closing_4.rst`), `make
signoff` from a clean checkout of commit c6c9e29 with an empty build folder
and the locked limits beside it, rebuilt both levels and the ECO to GDS and
their views, gave **SIGNOFF PASS** for `l3_slice`, for `l3_quadrant` as its
flow builds it and for the ECO'd top `l3_quadrant_eco1` in their own steps,
each with its lock check, in the func and shift modes at SS, TT and FF, and
passed every own check. The port budget check found all 224 figures within
their budgets (3.2 ps the least room), against 8 beyond on the top before
the ECO. `signoff run --release` on the same databases passed for the slice and the
ECO'd top, and `make handoff` wrote the views of both levels from them. A second
build of the same commit on the same machine gave the same sha256 at every
stage of the top and for ECO 1's final database (`make stage-hashes`).
Two clock budgets of the plan stay open in `signoff/pending`, each missed by
three or more attempts: the slice's own tree keeps 41.0 ps of skew against
40 ps, and the spine's sinks spread over 51.7 ps at SS against a 40 ps
window. The specification's limit, which both serve, is the flat skew over
both levels, 52.0 ps against 100 ps.

Until release 1.1 the top did not repeat: builds of the same scripts
mirrored 11,270 to 11,276 cells in detailed placement and went on to
different tops (`runs/repeat_1.rst`). OpenROAD's `optimize_mirroring`
orders nets by where they lie in memory, which the placement session's
multithreaded steps left different in each run. It now runs first in a
session of its own (`flow/l3_quadrant/mirror.tcl`), where seven runs from
one placement and both builds of c6c9e29 mirrored the same 11,278 cells. The
slice's flow runs the same command at the end of its placement session and
repeated in every build seen (final DEF e51358dc), so it is left as it is;
its databases from global route on differ between runs in data that their
DEF, netlist and route guides do not hold, which is not traced.

Release 1.1 (`runs/closing_3.rst`, commit 6c4d21a) handed over the same
slice and a top built by the old placement, with ECO 1; release 1.0
(`runs/closing_2.rst`, commit 23bfbb8) handed over the top as its flow built
it, whose copies missed six of the slice's port budgets by 2 to 12 ps on
that build.

## Targets and results

Each figure names the run that made it. The runs are recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| clock clk_core, slice | 1.000 ns, SS and FF, extracted | setup +15.4 ps at SS, hold +4.4 ps at FF, every mode; SIGNOFF PASS | closing_4 |
| clock clk_core, quadrant | 1.000 ns, SS and FF, extracted | ECO'd top: setup +67.5 ps at SS, hold +2.6 ps at FF, every mode; SIGNOFF PASS (the top before the ECO the same) | closing_4 |
| flat timing over both levels | met in func and shift, SS and FF | setup +15.4 ps (func SS), hold +2.6 ps (func FF) and +7.7 ps (shift FF) | `scripts/flat_timing.tcl` in closing_4 |
| I/O budgets | ring 400 ps, L2 500 ps, register port 2.25 ns | top budgets and slice budgets per port group held by sign-off's port checks | closing_4 |
| slice port budgets at each copy | every copy's outside delay within its group's budget, both modes, setup at SS and hold at FF | ECO'd top: 224 of 224 within, 3.2 ps the least room; top before the ECO: 8 beyond (4 functional, 4 shift), 1.2 to 10.5 ps | `make port-budget-table` and `make port-budget-table-released` in closing_4 |
| SLVT share | at most 35% of cells | slice 11.3%; top 13.4% | `scripts/slvt_share.tcl` in closing_4 |
| flat skew over both levels | 100 ps | 52.0 ps at SS, 59.9 ps at FF | `scripts/clock_skew.tcl` in closing_4 |
| insertion from the clock pin | 595 ps | 425.0 ps at SS | `scripts/clock_skew.tcl` in closing_4 |
| slice tree (plan's budget) | skew 40 ps, insertion 260 ps, port registers within 10 ps | 41.0 ps and 247.8 ps at SS, port registers within 11.5 ps; missed by four attempts, best 41.0 ps, limited by whole gated trees that land early or late and by the data array's output trees | `scripts/clock_skew.tcl` and sign-off on slice_route_7, which closing_4 rebuilt unchanged |
| spine clock window (plan's budget) | 40 ps at SS | 51.7 ps at SS, 40.0 ps at FF; missed by three attempts, limited by the registers aimed at each slice port group's latency and by routing | closing_4 |
| hold buffers | under 10% of cell area | slice 2.84%; top 4.89% | `scripts/hold_buffers.tcl` in closing_4 |
| slew | 320 ps (Liberty), every corner | slice met, worst 307 ps at FF; top met, worst 248 ps at SS | closing_4 |
| static IR drop | 2% per rail (0.5% slice, 1.5% top) | slice 0.42% VDD, 0.45% VSS; top 0.85% VDD, 0.84% VSS | closing_4 |
| ring_tx throughput | 16,000 MB/s | 16,000 | bench workload run in closing_4's sign-off |
| ring_rx throughput | 16,000 MB/s | 16,000 | bench workload run in closing_4's sign-off |
| lookups per slice | 1,000 M/s | 1,000 | bench workload run in closing_4's sign-off |
| slice size | about 24,000 cells | 27,213 at synthesis, 12 tracker entries | closing_4 |
| spine size | about 13,000 cells | 20,555 at synthesis, 36,485 after routing with tree, repair, hold buffers and ECO 1 | closing_4 |
| bench and gate-level bench | every run passes | every item passes (bench 15 and 16, gatesim 24 and 24) | closing_4 |
| coverage | 90% of lines and branches | slice 99.1% and 98.6%, quadrant 99.1% and 98.7% | closing_4 |
| mutants | 85% of 30, 70% of 20 in control | slice 28 and 17, quadrant 28 and 19; survivors listed in the runs | closing_4 |
| faults | each fails its run | 22 of 22 | closing_4 |
| scan shift | every chain | 8 of 8 slice chains; 36 of 36 quadrant chains | `scripts/scan_shift.sh` in closing_4 |
| protocol models | no error, within five minutes | message model 3.6 M states in 239 s, tag pipeline model 0.26 M states in 67 s (safety and liveness) | `make model` at b6f0105 |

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
floorplan check. `.ci/run` installs what it needs and calls it. It took 14
minutes on 15 cores shared with a placement of the top, for commit e1ffac1.

## Other targets

| target | what it does |
|---|---|
| `make sim`, `make sim-TEST` | the bench's twelve runs, or one |
| `make model` | the two Murphi models (outside CI) |
| `make slice-synth`, `slice-floorplan`, `slice-pdn`, `slice-place`, `slice-check` | slice stages, each redone when its inputs' content changes |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-final`, `slice-views` | slice clock tree, global and detailed route, ECO, GDS and hand-off views; `SLICE_ECO=repair` buffers inputs and repairs timing on the routed slice, which the default `report` leaves as routed |
| `make quadrant-synth`, `quadrant-floorplan`, `quadrant-pdn`, `quadrant-place`, `quadrant-cts`, `quadrant-route`, `quadrant-eco`, `quadrant-final`, `quadrant-views` | top stages and the top's hand-off views; `QUAD_ECO=report` passes the routed top on without its ECO |
| `make quadrant-eco1`, `quadrant-eco1-views` | ECO 1 on the top's final database (`eco/boundary_timing.tcl`), in `build/l3_quadrant_eco1/` with its own database, GDS, picture and views |
| `make signoff` | both levels and ECO 1 from a clean checkout to GDS, the whole sign-off of the slice, the top and the ECO'd top, and the own checks on the ECO'd top; each step starts once the steps that it needs have passed (`flow/run_steps.sh`), in an order set by memory (hours) |
| `make port-budgets` | the slice's port budgets, derived from both whole runs into `flow/l3_slice/port_budgets.tcl` |
| `make port-budget-table` | the table of the slice's port budgets, port register latency and each copy's measured delays in both modes for the hand-off; fails when a copy's delay lies beyond its group's budget |
| `make port-budget-table-released` | the same table for the top before ECO 1, which records its misses without failing on them |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the slice and of the ECO'd top, and the port budget table, in `build/handoff/` |
| `make stage-hashes` | the sha256 of each stage's database of both levels and ECO 1, and of the DEF and netlist written from it, for comparing two builds; a listing, not a check |
| `make checks`, `make checks-bad` | the own checks, and their runs on bad inputs |

Build outputs go to `build/`.
