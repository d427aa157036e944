# Ersekujvar-L3 quadrant

One quadrant of the shared L3 cache of a 32-core server processor: four 32 KB
snoop-ring slices around a spine, 48 SRAM macros and about 109,000 cells, in
ASAP7 at 1.0 GHz. The slice (`l3_slice`) is a hardened partition placed four
times, and the top (`l3_quadrant`) holds the spine and the four slices. The
specification is in `doc/plan.rst` (design, floorplan, clocking) and
`doc/interface.rst` (ports, registers, protocol), and the review of the plan
is in `doc/design_review.rst`.

<img src="runs/closing_8.png" width="300" alt="routed quadrant of closing_8, the top as built">

This commit is **not signed off**. In `runs/closing_8.rst` the slice gave
SIGNOFF PASS (commit f04dd2a) and so did the top as its flow builds it
(commit 0a3ef62), and every own check passed on them. ECO 1
(`eco/boundary_timing.tcl`), which brings every slice copy's outside delays
within the port budgets, leaves at best 3,769 routing violations on this top, so the
ECO'd top has no sign-off and 13 of the 224 port budget figures of the top as
built stay beyond their budgets, each with positive flat slack. The hand-off
is the top as built. The RTL, the slice and the top's flow are unchanged
since 0a3ef62; later commits change documents and run records only.

Open items:

* ECO 1 on this top (`quadrant_eco1` in `signoff/pending`): its 432 hold
  buffers in the spine beside the ring stations can't be routed. The router
  stops on a pin without an access point, and two whole reroutes leave 3,770
  and 3,769 violations. The slice copies' 13 figures beyond their port
  budgets (`port_budget_table`) wait for it.
* Rows R48 and R50 of `doc/design_review.rst` are not fixed: one requester of
  a line can lose to another again and again while the other completes, and
  a lone requester whose retries keep meeting a slice's lost-once wins at one
  phase under an unending stream of that slice's L2 requests is nacked each
  time. R47 (combined responses reaching quadrants at different delays) is
  met by the rule but not exercised, since the bench has one quadrant.
* The livelock run castout_livelock locks release 1.2 only at the generator
  seeds that it names, and the fixes for R36 and R40 rest on the review and
  the models (`runs/port_defects_1.rst`). castout_livelock and the slice dout
  monitor run in `make sim` only.
* Three clock budgets of the plan, which are not limits of the
  specification, are missed and listed in `signoff/pending` with their
  figures: the slice tree's skew within 40 ps, its port registers within
  10 ps of its mean latency, and the spine's window of 40 ps (46.9 ps at SS).
  The specification's limit, the flat skew over both levels, is 58.9 ps
  against 100 ps.

The top's flow repeats: a second build of commit c6c9e29 gave the same
sha256 at every stage of the top and for ECO 1's final database (`make
stage-hashes`, `runs/repeat_1.rst`). OpenROAD's `optimize_mirroring` orders
nets by where they lie in memory, so it runs in a session of its own
(`flow/l3_quadrant/mirror.tcl`).

## Targets and results

Each figure names the run that made it. The runs are recorded in `runs/`.
"Top" is the top as its flow builds it, without ECO 1.

| target | limit | measured | run |
|---|---|---|---|
| clock clk_core, slice | 1.000 ns, SS and FF, extracted | setup +1.9 ps at SS, hold +4.9 ps at FF, every mode; SIGNOFF PASS | closing_8 |
| clock clk_core, quadrant | 1.000 ns, SS and FF, extracted | top: setup +5.0 ps at SS, hold +3.2 ps at FF, every mode; SIGNOFF PASS. ECO'd top: no clean route, not signed off | closing_8 |
| flat timing over both levels | met in func and shift, SS and FF | setup +1.9 ps (func SS), hold +4.9 ps (func FF) | `scripts/flat_timing.tcl` in closing_8 |
| I/O budgets | ring 400 ps, L2 500 ps, register port 2.25 ns | top budgets and slice budgets per port group held by sign-off's port checks | closing_8 |
| slice port budgets at each copy | every copy's outside delay within its group's budget, both modes, setup at SS and hold at FF | top: 211 of 224 within, 13 beyond (worst u_slice0's dout hold, -61.4 ps against -32 ps), all with positive flat slack; missed, ECO 1 has no clean route | `make port-budget-table-released` in closing_8 |
| SLVT share | at most 35% of cells | slice 8.9%; top 12.4% | `scripts/slvt_share.tcl` in closing_8 |
| flat skew over both levels | 100 ps | 58.9 ps at SS, 61.6 ps at FF | `scripts/clock_skew.tcl` in closing_8 |
| insertion from the clock pin | 595 ps | 446.7 ps at SS | `scripts/clock_skew.tcl` in closing_8 |
| slice tree (plan's budget) | skew 40 ps, insertion 260 ps, port registers within 10 ps | skew 47.4 ps, missed; insertion 253.2 ps at SS; port registers -19.9 to +22.4 ps from the mean, missed (four attempts on release 1.2, limited by the gated trees that set the mean and the spread) | sign-off and the ECO stage's report in closing_8 |
| spine clock window (plan's budget) | 40 ps at SS | 46.9 ps at SS, missed; 39.2 ps at FF, timed flat | `scripts/clock_skew.tcl` in closing_8 |
| hold buffers | under 10% of cell area | slice 2.83%; top 4.68% | `scripts/hold_buffers.tcl` in closing_8 |
| slew | 320 ps (Liberty), every corner | slice worst 285 ps at FF; top worst 258 ps at SS | closing_8 |
| static IR drop | 2% per rail (0.5% slice, 1.5% top) | slice 0.44% VDD, 0.47% VSS; top 0.86% VDD, 0.92% VSS | closing_8 |
| ring_tx throughput | 16,000 MB/s | 16,000 | bench workload in closing_8 |
| ring_rx throughput | 16,000 MB/s | 16,000 | bench workload in closing_8 |
| lookups per slice | 1,000 M/s | 1,000 | bench workload in closing_8 |
| slice size | about 24,000 cells | 28,124 at synthesis, 12 tracker entries | closing_8 |
| spine size | about 13,000 cells | 21,427 at synthesis (10,226 flops), 38,130 after routing with tree, repair and hold buffers | closing_8 |
| bench and gate-level bench | every run passes | slice 15 of 15 and 24 of 24; top 16 of 16 and 24 of 24; `make sim` 13 of 13 | closing_8, `make sim` at 402292a |
| coverage | 90% of lines and branches | slice 99.2% and 98.7%; quadrant 99.2% and 98.8% | closing_8 |
| mutants | 85% of 30, 70% of 20 in control | slice 28 and 17, quadrant 28 and 19; survivors in `runs/bench_mutants_3.rst` and `runs/closing_8.rst` | closing_8 |
| faults | each fails its run | 27 of 27 | closing_8 |
| scan shift | every chain | 8 of 8 slice chains; 36 of 36 quadrant chains | `scripts/scan_shift.sh` in closing_8 |
| protocol models | no error, within five minutes | message model 3.2 M states in 138 s (with the send rule and its retry bound), tag pipeline model 0.41 M states in 105 s (safety and liveness) | `make model` at 29a3766 and a4e3526 |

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
floorplan check. `.ci/run` installs what it needs and calls it. `make ci` took
606 s on 15 cores in a clean clone with an empty HOME, for commit 20e66e1.

## Other targets

| target | what it does |
|---|---|
| `make sim`, `make sim-TEST` | the bench's thirteen runs, or one, with the slice dout monitor; `+cluster_send_rule=0` on the bench binary turns the ring requesters' send rule off, only to show the cluster_retry cases failing |
| `make model` | the two Murphi models (outside CI) |
| `make slice-synth`, `slice-floorplan`, `slice-pdn`, `slice-place`, `slice-check` | slice stages, each redone when its inputs' content changes |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-final`, `slice-views` | slice clock tree, global and detailed route, ECO, GDS and hand-off views; the ECO stage buffers inputs, repairs the last timing misses and splits nets whose extracted slew passes 300 ps on the routed slice, and `SLICE_ECO=report` only measures it |
| `make quadrant-synth`, `quadrant-floorplan`, `quadrant-pdn`, `quadrant-place`, `quadrant-cts`, `quadrant-route`, `quadrant-eco`, `quadrant-final`, `quadrant-views` | top stages and the top's hand-off views; `QUAD_ECO=report` passes the routed top on without its ECO |
| `make quadrant-eco1`, `quadrant-eco1-views` | ECO 1 on the top's final database (`eco/boundary_timing.tcl`), in `build/l3_quadrant_eco1/` with its own database, GDS, picture and views |
| `make signoff` | both levels and ECO 1 from a clean checkout to GDS, the whole sign-off of the slice, the top and the ECO'd top, and the own checks on the ECO'd top (`FINAL_QUADRANT_ODB` and `FLAT_QUADRANT_OUT` point `make checks` at the top as built instead); each step starts once the steps that it needs have passed (`flow/run_steps.sh`), in an order set by memory (hours) |
| `make port-budgets` | the slice's port budgets, derived from both whole runs into `flow/l3_slice/port_budgets.tcl` |
| `make port-budget-table` | the table of the slice's port budgets, port register latency and each copy's measured delays in both modes for the hand-off; fails when a copy's delay lies beyond its group's budget |
| `make port-budget-table-released` | the same table for the top before ECO 1, which records its misses without failing on them |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the slice and of the ECO'd top, and the port budget table, in `build/handoff/`; the top as built is handed off with `ECO1_BUILD=build/l3_quadrant FLAT_QUADRANT_OUT=build/signoff/l3_quadrant BUDGET_TABLE_DIR=$PWD/build/port_budget_table_released` |
| `make stage-hashes` | the sha256 of each stage's database of both levels and ECO 1, and of the DEF and netlist written from it, for comparing two builds; a listing, not a check |
| `make checks`, `make checks-bad` | the own checks, and their runs on bad inputs |

Build outputs go to `build/`.
