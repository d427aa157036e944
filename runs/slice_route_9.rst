Slice global route with a 100 um wire limit
===========================================

`slice_route_8 <slice_route_8.rst>`__ buffered every wire over 80 um at the
slice's global route and came out 5.7 ps short of setup after routing, on
four data array paths that the added buffers lengthened. This trial reran
only the global route stage of that build, from its clock tree database,
with the limit at 100 um, which still lies below the 116 um net that broke
the slew limit in closing_5.

::

    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0037] Found 141 long wires.
    [INFO RSZ-0038] Inserted 152 buffers in 149 nets.

.. list-table::
   :header-rows: 1

   * - figure (the flow's global route reports)
     - closing_5 (no limit)
     - slice_route_8 (80 um)
     - slice_route_9 (100 um)
   * - long wires buffered
     - 0
     - 386
     - 141
   * - buffers from repair_design
     - 14
     - 418
     - 152
   * - setup at SS after repair
     - +10.7 ps
     - +1.7 ps
     - +12.4 ps
   * - hold at FF after repair
     - \-
     - +9.6 ps
     - +9.3 ps
   * - hold buffers
     - \-
     - 475
     - 473

The 116 um net of closing_5 (from a placement buffer to ``_30586_/B``) now
ends 58 um from a BUFx12f that repair_design put on it. The data array's
path from ``queue_head_q[2]`` to ``current_tag_q[0]`` shows why 80 um cost
so much: its select fans out to 34 and 39 loads through a chain of three
placement buffers, and every added buffer on the way to the tag and address
registers came on top of about 20 levels of logic.

The limit of 100 um went into the flow (commit f73792f), and the trial was
not routed, since closing_6 routes the same slice from a clean checkout.
