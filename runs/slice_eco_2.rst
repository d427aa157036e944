Slice ECO in repair mode on slice_route_8
=========================================

The routed slice of `slice_route_8 <slice_route_8.rst>`__ missed setup by
5.7 ps on four data array paths. Its ECO stage had run in report mode, so
this trial ran the stage again on the same routed database with
``ECO_MODE=repair`` (the script of commit a5cc7e9, 8 threads), to see
whether the routed repair that stopped on DRT-1231 in
`slice_eco_1 <slice_eco_1.rst>`__ serves the current slice.

::

    ECO: 0 input buffers, 2 cells new or changed, 6 nets rerouted
    [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
    [INFO DRT-0199]   Number of violations = 276.
    [INFO DRT-0199]   Number of violations = 209.
    [INFO DRT-0199]   Number of violations = 209.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure (the flow's extraction)
     - before the ECO
     - after the ECO
   * - setup at SS
     - -5.7 ps, 4 endpoints
     - +6.2 ps
   * - hold at FF
     - +6.3 ps
     - +6.4 ps
   * - skew and insertion at SS, late arrival without derates
     - 38.5 ps, 243.0 ps
     - 38.7 ps, 243.2 ps
   * - routing violations
     - 0
     - 0

Two resized cells mended the four paths. The router still took the whole
slice through its passes (24 minutes for the stage), and this time it ended
clean, with no pin short of an access point. Sign-off was not run on the
result, since `slice_route_9 <slice_route_9.rst>`__ removed the cause at
global route.
