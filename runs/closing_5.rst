First build of the repaired RTL (stopped)
=========================================

``make signoff`` ran in a fresh clone of commit 3ce3f2f, the first commit
with the fixes for R36 to R40, with an empty build folder and the locked
limits beside the clone, on a machine of 15 cores and 47 GB. It built the
slice to GDS and its views and ran the slice's whole sign-off, and took the
top through placement, the tree and global route. It was stopped during the
top's detailed route, once the two faults below were found, since each needs
a new build. The bench of that commit still held the older own-snoop case of
castout_set, which assumed the old wake rule, so every item that runs
castout_set failed there. Commit 6de0db6 rewrote that case.

.. image:: closing_5.png
   :width: 240

::

    run_steps: 21:17:43 check-four-state starts
    run_steps: 21:17:43 signoff-slice-flow starts
    run_steps: 22:19:21 signoff-quadrant-flow starts
    run_steps: 22:19:21 signoff-slice-run starts

    SIGNOFF FAIL l3_slice (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, electrical, faults, record; not applicable: frozen, antenna, rebuilt, levels

The slice
---------

The slice's flow took 3,698 s. Its figures against release 1.2's slice:

.. list-table::
   :header-rows: 1

   * - figure (whole run)
     - closing_5
     - closing_4 (release 1.2)
   * - cells at synthesis
     - 28,214
     - 27,213
   * - cell area
     - 4,869.7 um2
     - 4,538.9 um2
   * - setup, SS, extracted
     - +8.1 ps
     - +15.4 ps
   * - hold, FF, extracted
     - +5.2 ps
     - +4.4 ps
   * - clock skew and insertion, SS
     - 35.3 ps, 235.2 ps
     - 41.0 ps, 247.8 ps
   * - port register skew
     - 14.5 ps
     -
   * - wire length
     - 307,773 um
     - 299,010 um
   * - power on the workload, TT
     - 69.14 mW
     - 68.56 mW
   * - static IR drop
     - 0.45%
     - 0.45%
   * - detailed route violations
     - 0
     - 0

The added cells come mostly from the din buffer's three more entries (R38)
and the ingress's wake masks (R36, R40). The skew is sign-off's, the
insertion the flow's route report's. The tree was built
by the same script as release 1.2's, and the port registers spread -8.2 to
+13.3 ps around the flops' mean, against the plan's 10 ps.

Electrical failed on one pin at every corner and mode::

    fail slew/func/SS: 1 pins over; worst _30586_/B 0.4018 ns (at most 0.32)

The pin is an AND3's input at the end of net4454, a two-pin net from a
BUFx3 that placement inserted at y = 7.6 um to the AND3 at y = 124.2 um. The
global route stage's repair_design found 11 slew misses on its estimates, but
not this one, and the route stage's extraction put it at 402 ps at SS. A
repair that sees only estimated parasitics does not catch it, so the global
route stage now also buffers every wire longer than 80 um (slice_route_8).

Bench, coverage, mutants and gatesim failed only on castout_set, as above.
Faults failed six of 25, each because castout_set failed without its fault
(r31) or because the named run did not go from pass to fail while
castout_set was failing (s1, s4, r15, r24, r29). The same 25 faults, run with
``signoff run --only faults`` at commit 34f0d6e with the rewritten case,
passed 25 of 25. Record failed, because the figures moved with the RTL
(cells at synthesis and cell area) and runs/signoff.csv still holds release
1.2's.

The top
-------

The top's stages ran against this slice's views. After placement::

    before mirroring: worst slack -259.4 ps, TNS -448.5 ps (SS, func, placement parasitics, ideal clocks, slice views from build/l3_slice/views)
    -259.4   g_l2_link[1].u_pin_ready.q$_SDFF_PN0_/QN                     l2_1_req_ready
    -182.6   g_l2_link[2].u_pin_ready.q$_SDFF_PN0_/QN                     l2_2_req_ready

The port register of l2_1_req_ready sits 3.8 um from its pin, but its output
also fed the count in the L2 link stage, beside u_slice1, and the flop has
only QN. The placer put the shared inverter at (146, 325) um, so the path ran
up the spine and back to the pin at (94, 0) um, 352 ps in the last wire
alone. Repair at global route took the two endpoints to -66.5 ps. Commit
276f9e6 gives the stage its own copy of the pin's ready, held inverted
because synthesis merges an equal copy into the port register
(quadrant_place_3).

The other figures of the top at global route, after repair: hold +8.2 ps at
FF, the spine's sinks in a 41.0 ps window at SS and 24.4 ps at FF, slice
clock pins within 10.5 ps, 4,051 hold buffers (4.3% of cell area).

Mutant survivors
----------------

CI at commit e5fd737 ran the mutant checks of both levels (slice 28 of 30
and 17 of 20 in control, quadrant 28 of 30 and 18 of 20). The survivors:

* slice: 10 (a clock gate's clock inverted at another gate's pin), 20
  (l3_tracker.sv:389, the wake of a castout's dormant victim entry stuck at
  0), 90 and 100 (l3_alloc.sv:116, a bit of the pseudo-LRU sweep value
  inverted), 96 (l3_slice_link.sv:104, din_valid stuck at 1 in a key write),
* quadrant: 6 (a clock gate's clock inverted), 18 (l3_reg_bridge.sv:37, the
  cfg_clk reset's second stage stuck at 1 in the request's reset), 96
  (l3_resp.sv:399, line_busy stuck at 0 in the miss-notice wait), 109
  (l3_data_array.sv:326, a lookup's packet push stuck at 1).

None has a new test yet.

Not run
-------

The top's detailed route, its GDS and views, ECO 1, the whole runs of the
top and of the ECO'd top, the port budget tables, flat timing, clock skew,
scan shift, SLVT, hold buffer and bump checks, and ``make handoff``.
