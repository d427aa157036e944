Closing run of the repaired RTL
===============================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone with an empty
build folder and the locked limits beside the clone, on a machine of 15
cores and 47 GB. It rebuilt both levels from synthesis to GDS and their
views, ran ECO 1 on the top's routed database by query, ran the whole
sign-off of the slice, of the top as its flow builds it and of the ECO'd top
with ``--record``, and ran the own checks on the ECO'd top and both port
budget tables. The RTL is that of the fixes for R36 to R42 and commit
276f9e6's L2 link stage. The slice's and the ECO'd top's whole runs gave
SIGNOFF PASS, and every own check passed.

The run was started twice and its checkout moved twice, each time between
steps:

* It first started at commit f73792f at 00:11. The routed slice came out
  3.3 ps short of functional setup, so it was stopped at 01:18, the slice's
  ECO stage was given its repair mode as the default (1386fe3), and
  ``make signoff`` started again in the same folder at 01:20, keeping every
  stage up to detailed route by its key.
* The slice's first whole run failed only on two stale rows of the pending
  list. The checkout was brought to commit 2b151c9, which removes them, and
  the step ``signoff-slice-run`` was run again by hand with the same make
  target, while the top's flow ran on. Its result file replaced the first
  one before the ECO 1 flow, which needs it, was due.
* Before the ECO'd top's whole run began, the checkout was brought to
  commit 8879f3c: new bench cases and the slice dout monitor, the reference
  model's fix, documents, and the pending list without the top's slack row.
  Neither the RTL nor the flow changed after 1386fe3. The slice's bench,
  coverage, mutants, gatesim and faults were run again on the bench of
  9cf2e25, equal to 8879f3c's, with ``signoff run --only`` (all five
  passed, faults 25 of 25).

.. image:: closing_6.png
   :width: 300

::

    run_steps: 01:20:15 signoff-slice-flow starts
    run_steps: 01:49:42 signoff-quadrant-flow starts
    run_steps: 01:49:42 signoff-slice-run starts
    run_steps: 02:17:04 signoff-slice-run starts again by hand
    run_steps: 03:27:17 signoff-eco1-flow starts
    run_steps: 03:57:09 signoff-eco1-run starts
    run_steps: 04:34:30 signoff-quadrant-run starts

    SIGNOFF PASS l3_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS l3_quadrant_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS l3_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice
---------

.. image:: closing_6_slice.png
   :width: 160

The slice's flow ran in 67 minutes to its views, with detailed route taking
41 of them (0 violations). Global route buffered 141 wires over 100 um, as in
slice_route_9, and reached the same figures (+12.4 ps setup, +9.3 ps hold
after repair). The routed slice then came out 3.3 ps short of functional
setup in the flow's extraction, on two paths from ``u_tracker.valid_q[8]``
to the tag pipeline's queue, while the flow's own report listed only scan
enable paths (-36.2 ps), which sign-off times at the shift mode's 10 ns. The
flow's extraction had equalled sign-off's to 0.01 ps on closing_5, so the
run was stopped, the ECO stage was given repair as its default (commit
1386fe3, the mode tried in slice_eco_2), and ``make signoff`` was started
again in the same folder. Every stage up to detailed route was kept by its
key, and the ECO resized two cells and rerouted their six nets::

    ECO: 0 input buffers, 2 cells new or changed, 6 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

The slice's first whole run then failed only on two rows of the pending
list (electrical and record), which no longer had a failure under them::

    fail pending/*: nothing fails under the pending row l3_slice:electrical: remove the row
    SIGNOFF FAIL l3_slice (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels

Commit 2b151c9 removed both rows. The checkout was brought to that commit
(bench, documents and the pending list changed, not the flow or the RTL),
and the slice's whole run was repeated by hand before the ECO 1 flow needed
it::

    SIGNOFF PASS l3_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure (whole run)
     - closing_6
     - closing_5
     - closing_4 (release 1.2)
   * - cells at synthesis
     - 28,214
     - 28,214
     - 27,213
   * - cell area
     - 4,906.1 um2
     - 4,869.7 um2
     - 4,538.9 um2
   * - setup, SS, extracted
     - +5.6 ps
     - +8.1 ps
     - +15.4 ps
   * - hold, FF, extracted
     - +4.6 ps (shift), +7.6 ps (func)
     - +5.2 ps
     - +4.4 ps
   * - clock skew, SS
     - 36.0 ps
     - 35.3 ps
     - 41.0 ps
   * - port register skew
     - 16.6 ps
     - 14.5 ps
     - \-
   * - worst slew
     - 307 ps at SS (limit 320)
     - 402 ps at SS (one pin)
     - 307 ps at FF
   * - wire length
     - 307,208 um
     - 307,773 um
     - 299,010 um
   * - power on the workload, TT
     - 69.19 mW
     - 69.14 mW
     - 68.56 mW
   * - static IR drop
     - 0.46%
     - 0.45%
     - 0.45%
   * - bench, gatesim, faults
     - 15 of 15, 24 of 24, 25 of 25
     - castout_set failing
     - passed
   * - coverage, lines and branches
     - 99.0%, 98.4%
     - \-
     - 99.1%, 98.6%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - \-
     - 28, 17
The top
-------

The top's flow took 98 minutes against this slice's views: placement 2,
the tree 11, detailed route 43 and its ECO stage 36. The L2 link stage's
own copy of the pin's ready (commit 276f9e6) held, so placement ended with
+9.8 ps and no port path short::

    before mirroring: worst slack 9.8 ps, TNS 0.0 ps (SS, func, placement parasitics, ideal clocks, slice views from build/l3_slice/views)

.. list-table::
   :header-rows: 1

   * - stage (the flow's reports)
     - setup at SS
     - hold at FF
   * - placement, after repair
     - +6.8 ps
     - +9.0 ps
   * - global route, after repair
     - +30.3 ps
     - +9.7 ps
   * - detailed route, extracted
     - -2.0 ps, one endpoint
     - +2.8 ps
   * - ECO stage (21 cells, every signal net rerouted, 0 violations)
     - +4.5 ps
     - +5.7 ps

After the ECO stage the four slice clock pins lay within 4.9 ps of each other
at SS and the spine's clk_core sinks within 29.3 ps (33.4 ps at FF), in the
flow's extraction. Hold buffers took 5.1% of the top's cell area.

ECO 1 (``eco/boundary_timing.tcl``) found 9 of the 224 slice copy rows
beyond their port budgets on this top, the worst u_slice0's dout hold
(-46.9 ps against -32 ps) and reg_rdata hold (-46.1 ps against -38 ps), and
u_slice2's dout -max in shift mode (274.7 ps against 255 ps). It changed 43
cells and rerouted 82 nets with no violation, in 26 minutes.

The whole run of ``signoff/l3_quadrant_eco1.toml`` passed every check,
frozen among them: ports, pins, pin order, outline, logic and clock tree
unchanged against the top as its flow built it. Its figures: setup +4.5 ps
at SS, hold +5.7 ps at FF, clock skew 33.4 ps, port register skew 17.0 ps,
worst slew 271 ps, static drop 0.86% VDD and 0.91% VSS, power 294.7 mW,
cell area 7,006.3 um2, 38,516 placed cells and 122,346 over both levels.

The top as its flow built it, before ECO 1, also gave SIGNOFF PASS in its
whole run (setup +4.5 ps, hold +5.7 ps, 7,003.6 um2 of cells). Its slice
copies miss nine port budgets in the table below, which is what ECO 1 is
for; they are the same nine rows that ECO 1 measured on the flow's
extraction::

    port_budgets: beyond the budget: func u_slice0 dout output -min at FF -46.9 ps against -32 ps, worst pin dout_data[46], flat slack 18.2 ps
    port_budgets: beyond the budget: func u_slice0 reg output -min at FF -46.1 ps against -38 ps, worst pin reg_rdata[9], flat slack 21.4 ps
    port_budgets: beyond the budget: shift u_slice2 dout output -max at SS 274.7 ps against 255 ps, worst pin dout_valid, flat slack 9543.8 ps

``make handoff`` then collected 16 files of the slice and 11 of the top.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run
     - FOUR-STATE PASS, 12 control outputs, 0 unknown samples
   * - scan shift
     - SCAN SHIFT PASS, 8 slice chains and 36 quadrant chains
   * - SLVT share
     - slice 11.0%, top 12.4% (limit 35%)
   * - hold buffers
     - slice 2.83%, top 5.06% of cell area (limit 10%)
   * - bump feed points
     - 1,539 VDD and 1,458 VSS points, none off its strap
   * - flat timing, func SS / func FF / shift SS / shift FF
     - setup +4.5 / +308.9 / +687.3 / +834.0 ps, hold +30.8 / +5.7 / +35.8 /
       +7.4 ps
   * - flat clock skew and insertion
     - 43.0 ps and 432.2 ps at SS, 58.3 ps and 334.2 ps at FF
   * - port budget table, ECO'd top
     - PORT BUDGETS PASS, 224 of 224 copy figures within, 3.1 ps the least
       room
   * - port budget table, top before ECO 1
     - 9 of 224 beyond (5 functional, 4 shift), recorded, not failing

runs/signoff.csv holds the figures that the three whole runs recorded. The
slice's dout monitor and castout_livelock run only in ``make sim``. R43, a
retry pattern of READs between two holders of one line that a sweep of
castout_livelock's generator found on this RTL after the layout was built,
stays open in "Design review". ``make model`` was not run again, since the
models did not change after 3ce3f2f.
