Quadrant with slew repaired ahead of routing
============================================

The top was built from placement against the views of
`slice_route_4 <slice_route_4.rst>`__ by the flow of commit b2245d6, on the
frozen RTL. It is the first top whose flow meets setup, hold and slew on its
own extraction. Its whole sign-off run passed lock, size, equiv, design,
coverage, bench and gatesim, and was then cut off when the build machine was
replaced. The databases went with the machine, so this record has no layout
picture and no sign-off figures, and the run's flow reports below are the
only figures it left.

Changes from quadrant_route_4
-----------------------------

- Each L2 link stage's cones are placed beside its slice, not only its named
  flops.
- The ECO stage releases resized cells before it legalizes them.
- repair_design runs at placement and global route with a wire length limit
  of 150 um, 35% slew margin and 20% capacitance margin. On the 41 worst pins
  of quadrant_route_4 extraction read 1.25 to 1.55 times the slew that
  placement had estimated, so a repair to the plain limit left them over it
  once routed.

Flow figures
------------

Stage times on 4 threads (8 for detailed routing): placement 74 s, tree
689 s, routing 2,831 s, ECO 47 s with nothing to repair, final 78 s. The
router finished with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant_route_4
     - quadrant_route_5
   * - setup at SS, extracted
     - -85.3 ps, 132 endpoints
     - +63.0 ps
   * - hold at FF, extracted
     - -6.5 ps, 2 scan hops
     - +0.5 ps
   * - slew and capacitance violations
     - 165
     - 0
   * - slice clock pins at SS, spread
     - 8.0 ps
     - 9.2 ps (199.1 to 208.4 ps)
   * - spine window at SS
     - 47.5 ps
     - 36.8 ps (368.1 to 404.9 ps)
   * - slice clock pins and spine window at FF
     - 4.5 and 40.0 ps
     - 5.5 and 23.8 ps
   * - hold buffers
     - \-
     - 4,055 (4.4% of cell area)
   * - SLVT share
     - 11.4%
     - 13.6%

The spine's cells by the step that made them (``make cell-kinds``): taps
5,548, clock tree 1,950, clock padding 16, port buffers 764, hold buffers
4,055, long-wire repair 7,176, fanout repair 523, slew and load repair 978,
and synthesis 20,550, so 36,020 cells with taps and fill set aside. The
long-wire buffers are most of what the top gains after synthesis. They carry
the spine's vertical buses between the north slices and the ring stations and
the data switch, which run up to 300 um.

What was not run
----------------

The whole sign-off run did not reach timing, layout, the decks or the
project's own scripts, so the flat timing row in signoff/pending still
gives quadrant_route_4's figures. The top was not rebuilt on this flow
before the slice changed (R24 to R26), so its figures are the flow's own.
