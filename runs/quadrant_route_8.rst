Quadrant rebuilt with a triple-width clock trunk
================================================

The top of commit e1ffac1, whose tree stage draws the M7 trunk at three times
the minimum width, was built from its floorplan against slice_route_7's views
with ``make quadrant-views QUAD_ROUTE_THREADS=8``. The whole sign-off run of
this database did not end: the machine was shut down while its DRC deck and
its levels check were still running, and the database, the layout picture
and the reports were lost with it. What follows was read off the logs
before then. The top is built again in the closing run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - tree
     - 1062
   * - global and detailed route (detailed route 76 minutes, 25.9 GB at peak)
     - 6005
   * - ECO
     - 117
   * - final
     - 223
   * - GDS
     - 44
   * - views
     - 341

Tree and route
--------------

Spread of the spine flops that face each slice instance, against their
targets, after the tree stage's repair on placement parasitics:

.. list-table::
   :header-rows: 1

   * - slice instance
     - SS (ps)
     - FF (ps)
   * - u_slice0
     - 33.5
     - 25.1
   * - u_slice1
     - 27.4
     - 18.5
   * - u_slice2
     - 30.2
     - 22.2
   * - u_slice3
     - 19.6
     - 18.3

After repair at global route, setup at SS had 42.6 ps of slack and hold at FF
9.0 ps. Detailed routing ended with none of the router's violations. On the
routed and extracted database::

    slice clock pins at SS  u_slice0 197.9, u_slice1 198.3, u_slice2 195.1, u_slice3 193.0, spread 5.3 ps
    slice clock pins at FF  u_slice0 149.6, u_slice1 149.9, u_slice2 146.7, u_slice3 145.0, spread 4.8 ps
    spine flops at SS       367.5 to 419.6 ps, window 52.1 ps, target 384.0 ps
    spine flops at FF       window 40.3 ps

The router's own session read hold at FF as -3.2 ps on 52 endpoints, and the
ECO stage's extraction, in a session of its own, read setup +59.8 ps and
hold +1.4 ps, so the ECO found nothing to repair, as on quadrant_route_7.
The database held 4,332 hold buffers, 4.7% of cell area.

Whole sign-off run
------------------

``signoff run -j 6 --record`` against slice_route_7's views passed every
check that ended: size, design, structure, coverage, bench, crossings,
equivalence, grid, placement, gate-level simulation, RTL, macros,
electrical, parasitics, corners, slack, power, exceptions, clocks,
constraints, SDC, LVS, IR drop, mutants and routing. DRC and levels had not
ended when the machine was shut down, so whether the triple-width trunk
clears M7.W.3 is not known from this run. Its figures file read setup
+59.8 ps, hold +1.4 ps and 291.8 mW on the workload.

Own checks
----------

The own checks ran on the sign-off run's netlist and extractions with
slice_route_7's::

    flat_timing: func  SS  setup WNS  15.4 ps  hold WNS 28.8 ps
    flat_timing: func  FF  setup WNS 324.4 ps  hold WNS  1.4 ps
    flat_timing: shift SS  setup WNS 694.0 ps  hold WNS 31.7 ps
    flat_timing: shift FF  setup WNS 839.8 ps  hold WNS  7.3 ps
    clock_skew: spine      latency 373.2 to 427.1 ps
    clock_skew: u_slice0   latency 378.4 to 419.4 ps
    clock_skew: u_slice1   latency 378.9 to 419.9 ps
    clock_skew: u_slice2   latency 375.6 to 416.5 ps
    clock_skew: u_slice3   latency 373.4 to 414.4 ps
    clock_skew: skew 53.9 ps (limit 100), insertion 427.1 ps (limit 595)
    scan_shift: l3_quadrant: every chain shifted in 467 s

The four-state simulation passed (12 control outputs, none unknown) and the
bump check passed. The SLVT and hold buffer checks ran, but their output was
lost before it was read. ``make cell-kinds`` gave the same split as
quadrant_route_7 within 17 cells (4,332 hold buffers against 4,347, 36,326
cells in all).
