# Ersekujvar-L3 quadrant

One quadrant of the shared L3 cache of a 32-core server processor: four 32 KB
snoop-ring slices around a spine, 48 SRAM macros and about 109,000 cells, in
ASAP7 at 1.0 GHz. The slice (`l3_slice`) is a hardened partition placed four
times, and the top (`l3_quadrant`) holds the spine and the four slices. The
specification is in `doc/plan.rst` (design, floorplan, clocking) and
`doc/interface.rst` (ports, registers, protocol), and the review of the plan
is in `doc/design_review.rst`.

<img src="runs/closing_4.png" width="300" alt="routed quadrant">

This commit is **not signed off**. It repairs four defects that cases at the
ports of release 1.2 showed (`runs/port_defects_1.rst`, rows R36 to R42 of
`doc/design_review.rst`): castouts to one set from every cluster could
livelock, a slice that had only acked a READ also supplied it, packets left
dout and ring_tx with gaps, and a core reset of two edges let partial
responses of the traffic before it out. All twelve bench runs pass on it,
with 16,000 MB/s each way and one lookup a cycle in every slice, and CI
passed. Its layout has not been rebuilt to the end. The one build so far,
`make signoff` of commit 3ce3f2f (`runs/closing_5.rst`), took the slice to
GDS and through its whole sign-off run and the top through global route, and
was stopped in the top's detailed route. It found two faults of the layout, which later commits
address:

* one pin of the routed slice is over the 320 ps slew limit (402 ps at SS),
  at the end of a 116 um net that the global route estimate held under it;
  the slice's global route now buffers wires over 80 um, which in a trial
  removed the miss but left four data array paths up to 5.7 ps short of
  setup (`runs/slice_route_8.rst`), for the next build to repair,
* the top's l2_1_req_ready and l2_2_req_ready missed their 500 ps budget by
  257 and 183 ps after placement, because the L2 link stage beside the north
  slices read their port registers; the stage now keeps its own copy, and the
  top places with +9.8 ps (`runs/quadrant_place_3.rst`).

Release 1.2 (`runs/closing_4.rst`, built from commit c6c9e29) is the last
build signed off at both levels. Its RTL has the four defects above. The
table gives its figures, except in the rows whose run is of a later commit.
ECO 1 (`eco/boundary_timing.tcl`) brought every slice copy's outside delays
within the port budgets on that build. It finds its rows by query and runs
in `make signoff` on whatever top the flow builds, and has not yet run on a
build of the repaired RTL.

The top's flow repeats: a second build of commit c6c9e29 gave the same
sha256 at every stage of the top and for ECO 1's final database (`make
stage-hashes`, `runs/repeat_1.rst`). OpenROAD's `optimize_mirroring` orders
nets by where they lie in memory, so it runs in a session of its own
(`flow/l3_quadrant/mirror.tcl`). The slice's flow runs it at the end of its
placement session, which repeated in every build seen, and its databases
from global route on differ between runs in data that their DEF, netlist and
route guides do not hold, which is not traced.

Two clock budgets of the plan stay open in `signoff/pending`, each missed by
three or more attempts on release 1.2: the slice's own tree kept 41.0 ps of
skew against 40 ps, and the spine's sinks spread over 51.7 ps at SS against
a 40 ps window. The specification's limit, which both serve, is the flat
skew over both levels, 52.0 ps against 100 ps on release 1.2.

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
| ring_tx throughput | 16,000 MB/s | 16,000 | bench workload, `make sim` at 276f9e6 |
| ring_rx throughput | 16,000 MB/s | 16,000 | bench workload, `make sim` at 276f9e6 |
| lookups per slice | 1,000 M/s | 1,000 | bench workload, `make sim` at 276f9e6 |
| slice size | about 24,000 cells | 28,214 at synthesis, 12 tracker entries (27,213 in release 1.2) | closing_5 (3ce3f2f) |
| spine size | about 13,000 cells | 21,427 in the synthesis statistics (10,226 flops); release 1.2: 20,555 at synthesis, 36,485 after routing with tree, repair, hold buffers and ECO 1 | quadrant_place_3 (276f9e6), closing_4 |
| bench and gate-level bench | every run passes | bench 12 of 12 runs; gate level 22 of 24 in closing_5, both misses the castout_set case that the bench has since rewritten for the new wake rule | `make sim` at 276f9e6, closing_5 (3ce3f2f) |
| coverage | 90% of lines and branches | slice 99.0% and 98.4%, quadrant 99.0% and 98.5% | CI at e5fd737 |
| mutants | 85% of 30, 70% of 20 in control | slice 28 and 17, quadrant 28 and 18; survivors listed in closing_5 | CI at e5fd737 |
| faults | each fails its run | 25 of 25 | `signoff run --only faults` of the slice at 34f0d6e |
| scan shift | every chain | 8 of 8 slice chains; 36 of 36 quadrant chains | `scripts/scan_shift.sh` in closing_4 |
| protocol models | no error, within five minutes | message model 3.6 M states in 165 s, tag pipeline model 0.41 M states in 117 s (safety and liveness) | `make model` at 3ce3f2f |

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
floorplan check. `.ci/run` installs what it needs and calls it. It took 742 s
on 15 cores shared with the flow and whole runs of closing_5, for commit
e5fd737.

## Other targets

| target | what it does |
|---|---|
| `make sim`, `make sim-TEST` | the bench's twelve runs, or one |
| `make model` | the two Murphi models (outside CI) |
| `make slice-synth`, `slice-floorplan`, `slice-pdn`, `slice-place`, `slice-check` | slice stages, each redone when its inputs' content changes |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-final`, `slice-views` | slice clock tree, global and detailed route, ECO, GDS and hand-off views; the ECO stage buffers inputs and repairs the last timing misses on the routed slice, and `SLICE_ECO=report` only measures it |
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
