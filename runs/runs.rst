Runs
====

One row for each run that decided something. Timing is at the SS corner in
the func mode with 5% OCV and 30 ps of setup uncertainty, with ideal clocks
and placement parasitics until a level has its clock tree. A dash means that
the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - `slice_place_1 <slice_place_1.rst>`__
     - d175dfc
     - l3_slice
     - placement
     - -1.0
     - -2.7
     - \-
     - \-
     - \-
     - 27,019 cells, 54.5% of the core
   * - `slice_place_2 <slice_place_2.rst>`__
     - 1a1e88d
     - l3_slice
     - placement
     - -100.0
     - -700
     - \-
     - \-
     - \-
     - 27,052 cells
   * - `slice_place_3 <slice_place_3.rst>`__
     - 9681efa
     - l3_slice
     - placement
     - +2.6
     - 0
     - \-
     - \-
     - \-
     - 25,317 cells, 53.7% of 30,208 um2
   * - `quadrant_place_1 <quadrant_place_1.rst>`__
     - 08d4abc
     - l3_quadrant
     - placement
     - +13.6
     - 0
     - \-
     - \-
     - \-
     - spine 25,307 cells, die 342.9 x 463.3 um
   * - `slice_place_4 <slice_place_4.rst>`__
     - f1e95c5
     - l3_slice
     - placement
     - -3.2
     - -39.6
     - \-
     - \-
     - \-
     - 25,980 cells, 54.0% of 30,208 um2
   * - `bench_workload_1 <bench_workload_1.rst>`__
     - 7af8f30, 69e4534, 0903103
     - l3_quadrant
     - bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - ring_rx 14,792, then 15,936, then 16,000 MB/s
   * - `quadrant_place_2 <quadrant_place_2.rst>`__
     - f1e95c5
     - l3_quadrant
     - placement
     - +0.6
     - 0
     - \-
     - \-
     - \-
     - spine 25,395 cells, die 342.9 x 463.3 um
   * - `slice_cts_1 <slice_cts_1.rst>`__
     - working tree between 1078218 and e9bcfa4
     - l3_slice
     - detailed route (database lost)
     - -10.3
     - -103.8
     - 0.0
     - none
     - 0 after the fifth pass
     - 4,783 hold buffers, 7.6% of cell area
   * - `scan_shift_1 <scan_shift_1.rst>`__
     - a7e90a2
     - both
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 36 of 36 chains shift
   * - `slice_route_1 <slice_route_1.rst>`__
     - 2b6895a with the clock nets renamed by hand
     - l3_slice
     - detailed route, ECO stopped
     - -16.4
     - -96.7
     - -15.2
     - none
     - 0 after the seventh pass
     - 5,339 hold buffers, 8.4% of cell area
   * - `bench_mutants_1 <bench_mutants_1.rst>`__
     - 3b7047f
     - both
     - bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants 93.3% slice, 90% quadrant
   * - `slice_route_2 <slice_route_2.rst>`__
     - d36074b
     - l3_slice
     - detailed route and views
     - +10.6
     - 0.0
     - +1.7
     - none
     - 0 after the seventh pass
     - 3,709 hold buffers, 8.2% of cell area
   * - `quadrant_route_1 <quadrant_route_1.rst>`__
     - 04ca3f5 with the top's stages of bd74585
     - l3_quadrant
     - global route (overflow, stopped)
     - +6.0 after the tree, -81.6 at global route before repair
     - 0.0 after the tree, -561.7 at global route
     - -50.3 after the tree
     - 505 after five rounds, 10% held back
     - \-
     - 9,895 hold buffers, 10.9% of the spine's cell area
   * - `slice_route_3 <slice_route_3.rst>`__
     - 1bc145d
     - l3_slice
     - detailed route, views and whole sign-off
     - +5.2
     - 0.0
     - +7.4
     - none
     - 0
     - 1,384 hold buffers, 3.2% of cell area; 26,420 cells
   * - `quadrant_route_2 <quadrant_route_2.rst>`__
     - 5ffee6b
     - l3_quadrant
     - final database and GDS, sign-off without bench
     - -84.8
     - -3,397.9
     - +1.0
     - none
     - 4
     - 5,840 hold buffers
   * - `quadrant_route_3 <quadrant_route_3.rst>`__
     - a78288f
     - l3_quadrant
     - final database and GDS, whole sign-off
     - -76.1
     - -1,611.0
     - +7.2
     - none
     - 0
     - 5,264 hold buffers, 6.0% of cell area
   * - `slice_route_4 <slice_route_4.rst>`__
     - 94ad24c
     - l3_slice
     - detailed route, views and whole sign-off (PASS)
     - +0.15
     - 0.0
     - +6.4
     - none
     - 0
     - 3.05% hold buffers; 26,408 cells
   * - `quadrant_grid_1 <quadrant_grid_1.rst>`__
     - 0f575db
     - l3_quadrant
     - power grid, static drop only
     - \-
     - \-
     - \-
     - \-
     - \-
     - drop 0.80% VSS, 0.86% VDD from the slices alone
   * - `quadrant_route_4 <quadrant_route_4.rst>`__
     - d321487
     - l3_quadrant
     - final database and GDS, whole sign-off
     - -85.3
     - -5,043.0
     - -6.5
     - none
     - 0
     - 5.17% hold buffers; 35,506 cells
   * - `quadrant_route_5 <quadrant_route_5.rst>`__
     - b2245d6
     - l3_quadrant
     - final database and GDS; whole sign-off cut off after gatesim
     - +63.0
     - 0.0
     - +0.5
     - none
     - 0
     - 4.4% hold buffers; 36,020 cells
   * - `slice_route_5 <slice_route_5.rst>`__
     - 87ce189
     - l3_slice
     - detailed route, views and whole sign-off (FAIL on one port buffer)
     - +5.4
     - 0.0
     - +5.4
     - none
     - 0
     - 3.14% hold buffers; 27,213 cells at synthesis
   * - `quadrant_route_6 <quadrant_route_6.rst>`__
     - 969d0b8
     - l3_quadrant
     - final database, views and whole sign-off (FAIL on coverage, levels and record)
     - +81.2
     - 0.0
     - +2.6
     - none
     - 0
     - 4.80% hold buffers; 36,380 cells
   * - `slice_eco_1 <slice_eco_1.rst>`__
     - e45cd0d
     - l3_slice
     - ECO on slice_route_5, stopped in detailed route (DRT-1231)
     - \-
     - \-
     - \-
     - none
     - 247
     - one input buffer
   * - `slice_route_6 <slice_route_6.rst>`__
     - fda56a8
     - l3_slice
     - detailed route, views and whole sign-off (FAIL on slew at TT and FF)
     - +11.4
     - 0.0
     - +4.6
     - none
     - 0
     - 2.83% hold buffers; 29,377 cells placed
   * - `slice_cts_2 <slice_cts_2.rst>`__
     - 34b8370 with a trial block
     - l3_slice
     - tree stage on slice_route_6's placement, three versions, not adopted
     - \-
     - \-
     - \-
     - \-
     - \-
     - skew 38.0 to 43.8 ps at the tree stage
   * - `slice_route_7 <slice_route_7.rst>`__
     - 34b8370
     - l3_slice
     - detailed route, views and whole sign-off (SIGNOFF PASS)
     - +15.4
     - 0.0
     - +4.4
     - none
     - 0
     - 2.84% hold buffers; 29,328 cells placed
   * - `quadrant_route_7 <quadrant_route_7.rst>`__
     - 34b8370
     - l3_quadrant
     - final database, views and whole sign-off (FAIL on two M7.W.3 markers of the clock trunk)
     - +70.9
     - 0.0
     - +0.6
     - none
     - 2
     - 4.74% hold buffers; 36,338 cells
   * - `quadrant_route_8 <quadrant_route_8.rst>`__
     - e1ffac1
     - l3_quadrant
     - final database and views; whole sign-off cut off in DRC by a machine shutdown
     - +59.8
     - 0.0
     - +1.4
     - none
     - not known
     - 4.7% hold buffers; 36,326 cells
   * - `handoff_2 <handoff_2.rst>`__
     - e1ffac1
     - both
     - ``make handoff`` from a clean checkout on quadrant_route_7 and slice_route_7
     - \-
     - \-
     - \-
     - \-
     - \-
     - 27 files
   * - `closing_1 <closing_1.rst>`__
     - d8bda6b, 9d01930
     - both
     - ``make signoff`` from a clean checkout, release runs (SIGNOFF PASS at both levels) and ``make handoff``
     - +67.5
     - 0.0
     - +2.6
     - none
     - 0
     - top 4.87% hold buffers, 36,462 cells; slice as slice_route_7
   * - `closing_2 <closing_2.rst>`__
     - 23bfbb8
     - both
     - ``make signoff`` from a clean checkout, every step passed (SIGNOFF PASS at both levels), release runs and ``make handoff``; release 1.0
     - +60.0
     - 0.0
     - +1.4
     - none
     - 0
     - top 4.7% hold buffers, 36,326 cells; slice as slice_route_7
   * - `quadrant_eco1_1 <quadrant_eco1_1.rst>`__
     - bc0a86c, ECO of 69061ff
     - l3_quadrant
     - ECO 1 routed and extracted, port budget table on its own netlist passes (224 copy figures within budget); not signed off
     - +60.0
     - 0.0
     - +1.4
     - none
     - 0
     - 4.9% hold buffers (187 added), 36,511 cells
   * - `quadrant_eco1_2 <quadrant_eco1_2.rst>`__
     - bc0a86c, ECO stages of 1c65fcb
     - l3_quadrant
     - ECO 1 by make's stages (same database as quadrant_eco1_1), whole sign-off of the ECO configuration SIGNOFF PASS with the frozen check, own checks pass, port budget table passes on the whole run; no closing run
     - +60.0
     - 0.0
     - +1.4
     - none
     - 0
     - 187 cells added, 4 resized, 405 nets rerouted; 4.9% hold buffers
   * - `closing_3 <closing_3.rst>`__
     - 6c4d21a
     - both
     - ``make signoff`` from a clean checkout with ECO 1, every step passed (SIGNOFF PASS for l3_slice, l3_quadrant and l3_quadrant_eco1), port budget check 224 of 224 within, release runs and ``make handoff``; release 1.1
     - +67.5
     - 0.0
     - +2.6
     - none
     - 0
     - 21 cells added, 4 resized, 50 nets rerouted; 4.89% hold buffers, 36,485 cells; slice as slice_route_7
   * - `repeat_1 <repeat_1.rst>`__
     - 5b9dd80, c6c9e29
     - l3_quadrant
     - where builds of the top parted (``optimize_mirroring`` at the end of the placement session, 11,272 to 11,275 cells mirrored from one legalized placement) and the fix (mirroring in a session of its own: 11,278 every time)
     - \-
     - \-
     - \-
     - \-
     - \-
     - every step up to legalization repeated; the tree stage repeated from one placement
   * - `closing_4 <closing_4.rst>`__
     - c6c9e29
     - both
     - ``make signoff`` from a clean checkout with the locked limits beside it, every step passed (SIGNOFF PASS for l3_slice, l3_quadrant and l3_quadrant_eco1, each with its lock check), port budget check 224 of 224 within, ``make handoff``; a second build gave the same stage hashes through ECO 1's final database; release 1.2
     - +67.5
     - 0.0
     - +2.6
     - none
     - 0
     - 21 cells added, 4 resized, 50 nets rerouted; 4.89% hold buffers, 36,485 cells; slice as release 1.1 (final DEF e51358dc)
   * - `port_defects_1 <port_defects_1.rst>`__
     - 0446ec3, 34f0d6e
     - both
     - bench checks of four port defects of release 1.2 (R36 to R39) and the review of the R36 fix (R40 to R42): R37 to R39 fail on 0446ec3 and pass after their fixes, the castout storm does not reproduce R36; faults 25 of 25
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench only
   * - `closing_5 <closing_5.rst>`__
     - 3ce3f2f
     - both
     - ``make signoff`` of the repaired RTL, stopped in the top's detailed route: slice to GDS (SIGNOFF FAIL on one slew pin, 402 ps, and on the bench's stale castout_set case), top through global route with l2_1_req_ready and l2_2_req_ready 257 and 183 ps short after placement
     - +8.1 (slice)
     - 0.0 (slice)
     - +5.2 (slice)
     - none
     - 0
     - slice 28,214 cells at synthesis, 4,869.7 um2
   * - `quadrant_place_3 <quadrant_place_3.rst>`__
     - 276f9e6
     - l3_quadrant
     - placement with the L2 link stage's own copy of the pin's ready, against closing_5's slice views
     - +9.8
     - 0.0
     - \-
     - \-
     - \-
     - 31,568 spine cells placed
   * - `slice_route_8 <slice_route_8.rst>`__
     - 276f9e6 with ae5781d's global route
     - l3_slice
     - global route that buffers wires over 80 um (418 buffers against 14), from closing_5's tree to the views: no slew miss, routed clean, four data array paths short of setup
     - -5.7
     - -13.6
     - +6.3
     - none
     - 0
     - flow's extraction; sign-off not run
   * - `slice_eco_2 <slice_eco_2.rst>`__
     - a5cc7e9
     - l3_slice
     - the ECO stage in repair mode on slice_route_8's routed slice: two cells resized, rerouted clean with no DRT-1231
     - +6.2
     - 0.0
     - +6.4
     - none
     - 0
     - flow's extraction; sign-off not run
   * - `slice_route_9 <slice_route_9.rst>`__
     - f73792f
     - l3_slice
     - global route with wires over 100 um buffered (152 buffers), from slice_route_8's tree; not routed
     - +12.4
     - 0.0
     - +9.3
     - none
     - \-
     - global route parasitics
   * - `bench_mutants_3 <bench_mutants_3.rst>`__
     - f73792f, 944221c
     - both
     - bench: a credits case for top mutant 96; the other survivors traced to no visible change
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants slice 28 and 17, quadrant 28 and 19
   * - `closing_6 <closing_6.rst>`__
     - 1386fe3 (flow and RTL), 8879f3c (bench and lists)
     - both
     - ``make signoff`` of the repaired RTL to GDS, ECO 1 and every whole run: SIGNOFF PASS for the slice and the ECO'd top, every own check passed
     - +4.5 (ECO'd top), +5.6 (slice)
     - 0.0
     - +5.7 (ECO'd top), +4.6 (slice)
     - none
     - 0
     - slice 4,906.1 um2 of cells, top 7,006.3 um2, 122,346 cells over both levels
   * - `protocol_retry_1 <protocol_retry_1.rst>`__
     - 29a3766
     - both
     - ``make model`` with the cluster's send rule for ring reads: the message model fails on its retry bound with REQUEST_WAITS_FOR_SNOOPS false and passes with it true (3,218,904 states, 138 s), the tag pipeline model passes
     - \-
     - \-
     - \-
     - \-
     - \-
     - models only
   * - `port_defects_2 <port_defects_2.rst>`__
     - 06c3295, 2d399d1
     - both
     - bench: an L2 READ hit one cycle behind a looked-up castout (15 cycles at the top pins before the fix, 14 after), and the cluster_retry cases of the send rule (all three lock without it and complete with it)
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``make sim`` 13 of 13
   * - `closing_7 <closing_7.rst>`__
     - 06c3295 (flow and RTL), 9f68629 (bench and lists)
     - both
     - the steps of ``make signoff`` for the hit-bound repair, to GDS, ECO 1 and every whole run: SIGNOFF PASS for the slice and the ECO'd top, every own check passed
     - +6.9 (ECO'd top), +8.7 (slice)
     - 0.0
     - +4.1 (ECO'd top), +0.87 (slice)
     - none
     - 0
     - slice 4,885.0 um2 of cells, top 6,995.9 um2, 122,506 cells over both levels
   * - `port_defects_3 <port_defects_3.rst>`__
     - 792b73f, bb2c833
     - l3_slice
     - bench: an L2 READ hit 4 or 5 cycles behind a castout that gave way (15 and 14 cycles at the top pins on the old hold, 13 after the fix)
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``make sim`` 13 of 13
   * - `closing_8 <closing_8.rst>`__
     - 792b73f to 0a3ef62 (flow fixes between attempts)
     - both
     - the steps of ``make signoff`` for the yield repair: slice SIGNOFF PASS after two fixes of its ECO stage; top as built SIGNOFF PASS once its ECO stage read the extraction ahead of the SDC; ECO 1 stopped by the resizer and the router, then 3,770 and 3,769 violations in two whole reroutes, so no ECO'd top and 13 port budget rows beyond
     - +1.9 (slice), +5.0 (top as built)
     - 0.0
     - +4.9 (slice), +3.2 (top as built)
     - none
     - 0 (slice, top as built); 3,769 (ECO 1)
     - slice 4,926.0 um2 of cells, top 6,978.2 um2, 123,102 cells over both levels
