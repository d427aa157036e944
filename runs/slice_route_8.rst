Slice global route that buffers long wires
==========================================

Closing_5's routed slice had one pin over the 320 ps slew limit, at the end
of a 116 um two-pin net that the global route stage's repair_design held
under the limit on its estimates. This trial gives that repair
``-max_wire_length 80`` and rebuilds the slice of commit 276f9e6 (the same
slice RTL as closing_5) from global route to its views, in a build folder of
its own that began with closing_5's slice databases.

.. image:: slice_route_8.png
   :width: 240

::

    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0037] Found 386 long wires.
    [INFO RSZ-0038] Inserted 418 buffers in 394 nets.

.. list-table::
   :header-rows: 1

   * - figure (the flow's reports)
     - closing_5
     - slice_route_8
   * - buffers from repair_design at global route
     - 14
     - 418
   * - setup at global route, after repair
     - +10.7 ps
     - +1.7 ps
   * - detailed route time, violations
     - 37 min, 0
     - 34 min, 0
   * - pins over the slew limit, routed
     - 1 (402 ps)
     - 0
   * - setup at SS, routed, extracted
     - -35.5 ps (scan_en paths only, which sign-off does not time at 1 GHz; sign-off +8.1 ps)
     - -5.7 ps, 4 endpoints
   * - hold at FF, routed, extracted
     - +6.9 ps
     - +6.3 ps
   * - clock skew and insertion at SS
     - 35.3 ps, 235.2 ps
     - 37.0 ps, 236.9 ps

The slew miss is gone, but four functional paths now miss setup by up to
5.7 ps, all from u_data_array.queue_head_q[2] to the data array's tag and
address registers, which the added buffers lengthened. The routed ECO stage
ran in its default report mode and passed the database on unchanged. Its
repair mode, or a longer wire limit that still catches the 116 um net, is
the next step, judged at global route first. Sign-off was not run on this
slice.
