# Ersekujvar-L3 quadrant

One quadrant of the shared L3 cache of a 32-core server processor: four 32 KB
snoop-ring slices around a spine, 48 SRAM macros and about 109,000 cells, in
ASAP7 at 1.0 GHz. The slice (`l3_slice`) is a hardened partition placed four
times, and the top (`l3_quadrant`) holds the spine and the four slices. The
specification is in `doc/plan.rst` (design, floorplan, clocking) and
`doc/interface.rst` (ports, registers, protocol), and the review of the plan
is in `doc/design_review.rst`.

<img src="runs/closing_6.png" width="300" alt="routed quadrant">

This commit is **signed off**: `make signoff` of its flow and RTL
(`runs/closing_6.rst`) gave SIGNOFF PASS for the slice, for the top as its
flow builds it and for the top after ECO 1, and the own scripts passed. It
repairs four defects that cases at the ports of release 1.2 showed (`runs/port_defects_1.rst`, rows R36 to R42 of
`doc/design_review.rst`): castouts to one set from every cluster could
livelock, a slice that had only acked a READ also supplied it, packets left
dout and ring_tx with gaps, and a core reset of two edges let partial
responses of the traffic before it out. All thirteen bench runs pass, with
16,000 MB/s each way and one lookup a cycle in every slice.

The build ran from commit 1386fe3. Before the slice's whole run was
repeated and the top's whole runs began, the checkout moved to commit
8879f3c, which changes the bench, the reference model, the documents and the
pending list, and not the RTL or the flow. Later commits change only
documents and run records.

ECO 1 (`eco/boundary_timing.tcl`) brings every slice copy's outside delays
within the port budgets. It finds its rows by query and runs in
`make signoff` on whatever top the flow builds, so it needs no patch for a new
layout.

Open items:

* R43 in `doc/design_review.rst`: READs of a line held in O by one slice and
  in S by another can retry in a fixed pattern for ever when every requester
  waits exactly 12 cycles after RETRY. It was found by a sweep of the bench's
  castout_livelock generator after this layout was built, and is not fixed.
* The livelock run castout_livelock locks release 1.2 only at the generator
  seeds that it names, and the fix for R40 rests on the review
  (`runs/port_defects_1.rst`).
* One clock budget of the plan, the slice's port registers within 10 ps of
  its mean latency, is listed in `signoff/pending` with its figure on this
  build.

The top's flow repeats: a second build of commit c6c9e29 gave the same
sha256 at every stage of the top and for ECO 1's final database (`make
stage-hashes`, `runs/repeat_1.rst`). OpenROAD's `optimize_mirroring` orders
nets by where they lie in memory, so it runs in a session of its own
(`flow/l3_quadrant/mirror.tcl`). The slice's flow reached the same global
route figures from a clean checkout as from an earlier build's databases
(`runs/slice_route_9.rst`).

## Targets and results

Each figure names the run that made it. The runs are recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| clock clk_core, slice | 1.000 ns, SS and FF, extracted | setup +5.6 ps at SS, hold +4.6 ps at FF, every mode; SIGNOFF PASS | closing_6 |
| clock clk_core, quadrant | 1.000 ns, SS and FF, extracted | ECO'd top: setup +4.5 ps at SS, hold +5.7 ps at FF, every mode; SIGNOFF PASS (the top before the ECO the same) | closing_6 |
| flat timing over both levels | met in func and shift, SS and FF | setup +4.5 ps (func SS), hold +5.7 ps (func FF) and +7.4 ps (shift FF) | `scripts/flat_timing.tcl` in closing_6 |
| I/O budgets | ring 400 ps, L2 500 ps, register port 2.25 ns | top budgets and slice budgets per port group held by sign-off's port checks | closing_6 |
| slice port budgets at each copy | every copy's outside delay within its group's budget, both modes, setup at SS and hold at FF | ECO'd top: 224 of 224 within, 3.1 ps the least room; ECO 1 found 9 rows beyond on the top as built | `make port-budget-table` and ECO 1 in closing_6 |
| SLVT share | at most 35% of cells | slice 11.0%; top 12.4% | `scripts/slvt_share.tcl` in closing_6 |
| flat skew over both levels | 100 ps | 43.0 ps at SS, 58.3 ps at FF | `scripts/clock_skew.tcl` in closing_6 |
| insertion from the clock pin | 595 ps | 432.2 ps at SS | `scripts/clock_skew.tcl` in closing_6 |
| slice tree (plan's budget) | skew 40 ps, insertion 260 ps, port registers within 10 ps | 36.0 ps and 241.7 ps at SS; port registers -9.0 to +15.6 ps from the mean, missed (four attempts on release 1.2, limited by the gated trees that set the mean) | sign-off and the ECO stage's report in closing_6 |
| spine clock window (plan's budget) | 40 ps at SS | 30.7 ps at SS, 35.1 ps at FF, timed flat | `scripts/clock_skew.tcl` in closing_6 |
| hold buffers | under 10% of cell area | slice 2.83%; top 5.06% | `scripts/hold_buffers.tcl` in closing_6 |
| slew | 320 ps (Liberty), every corner | slice met, worst 307 ps at SS; top met, worst 271 ps at SS | closing_6 |
| static IR drop | 2% per rail (0.5% slice, 1.5% top) | slice 0.43% VDD, 0.46% VSS; top 0.86% VDD, 0.91% VSS | closing_6 |
| ring_tx throughput | 16,000 MB/s | 16,000 | bench workload in closing_6 |
| ring_rx throughput | 16,000 MB/s | 16,000 | bench workload in closing_6 |
| lookups per slice | 1,000 M/s | 1,000 | bench workload in closing_6 |
| slice size | about 24,000 cells | 28,214 at synthesis, 12 tracker entries | closing_6 |
| spine size | about 13,000 cells | 21,427 at synthesis (10,226 flops), 38,516 after routing with tree, repair, hold buffers and ECO 1 | closing_6 |
| bench and gate-level bench | every run passes | slice 15 of 15 and 24 of 24, ECO'd top 16 of 16 and 24 of 24; `make sim` 13 of 13 | closing_6, `make sim` at c70c2a3 |
| coverage | 90% of lines and branches | slice 99.0% and 98.4%, quadrant 99.0% and 98.5% | closing_6 |
| mutants | 85% of 30, 70% of 20 in control | slice 28 and 17, quadrant 28 and 19; survivors in `runs/bench_mutants_3.rst` | closing_6 |
| faults | each fails its run | 25 of 25 | closing_6 |
| scan shift | every chain | 8 of 8 slice chains; 36 of 36 quadrant chains | `scripts/scan_shift.sh` in closing_6 |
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
floorplan check. `.ci/run` installs what it needs and calls it. It took 732 s
on 15 cores shared with the top's whole run of closing_6, for commit cbb6dfe.

## Other targets

| target | what it does |
|---|---|
| `make sim`, `make sim-TEST` | the bench's thirteen runs, or one, with the slice dout monitor |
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
