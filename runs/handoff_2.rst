Hand-off views from a clean checkout
===================================

``make port-budget-table`` ran in the working checkout on quadrant_route_7
timed flat with slice_route_7, and ``make handoff`` then ran in a fresh
clone of commit e1ffac1 whose build folder was the one that holds these
runs' databases and whole sign-off runs. No stage ran again, since each
stage's key matched. Neither is the closing run: the slice
(`slice_route_7 <slice_route_7.rst>`__) is signed off, and the top
(`quadrant_route_7 <quadrant_route_7.rst>`__) is not, for two DRC markers
on its clock trunk, so these views serve trial integration and are not a
release. ::

    port_budgets: table of 16 port groups and directions from quadrant_route_7 flat with slice_route_7
    handoff: l3_slice: 16 of 16 files in build/handoff/l3_slice
    handoff: l3_quadrant: 11 of 11 files in build/handoff/l3_quadrant

.. list-table::
   :header-rows: 1

   * - file
     - size
     - from
   * - l3_quadrant.gds
     - 186.6 MB
     - quadrant_route_7's final stage, with slice_route_7's GDS merged in
   * - l3_quadrant.lef
     - 147 kB
     - quadrant_route_7's views, every signal pin found on the south edge
   * - l3_quadrant_SS.lib, _TT.lib, _FF.lib
     - 570 kB each
     - quadrant_route_7's views, one corner to a session, with slice_route_6's
       slice views inside
   * - l3_quadrant.v, l3_quadrant_SS.spef, _TT.spef, _FF.spef
     - 5.3 MB, 85.2 MB each
     - quadrant_route_7's whole sign-off run
   * - l3_quadrant.func.sdc, l3_quadrant.shift.sdc
     - 4 kB each
     - flow/l3_quadrant
   * - l3_slice.gds
     - 71.6 MB
     - slice_route_7's final stage
   * - l3_slice.lef
     - 82 kB
     - slice_route_7's views (the same file as slice_route_6's)
   * - l3_slice_SS.lib, _TT.lib, _FF.lib, with their .latency files
     - 387 kB each
     - slice_route_7's views, one corner to a session
   * - l3_slice.v, l3_slice_SS.spef, _TT.spef, _FF.spef
     - 3.8 MB, 63.3 MB each
     - slice_route_7's whole sign-off run
   * - l3_slice.func.sdc, l3_slice.shift.sdc, port_budgets.tcl
     - 5 to 6 kB each
     - flow/l3_slice
   * - l3_slice_port_budgets.rst
     - 7 kB
     - ``make port-budget-table`` on quadrant_route_7 flat with slice_route_7

What does not yet match between the two levels: the quadrant's Liberty views
were written by its flow against slice_route_6's slice views, which give the
same pins and abstract and port latencies within 0.9 ps of slice_route_7's,
while its GDS, netlist and SPEFs hold slice_route_7. Two port groups measure
outside delays just beyond their budgets in this pair (the l2 inputs of
u_slice2 at SS, 668.3 ps against 665 ps; the dout outputs of u_slice0 at FF,
-34.9 ps against -32 ps), and both meet timing flat (integration notes,
"Slice port budgets").
