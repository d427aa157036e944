Quadrant with rows kept off the slices, a denser grid and the slice_route_4 views
================================================================================

The top was built from its floorplan against the views of
`slice_route_4 <slice_route_4.rst>`__ by the flow of commit d321487, and judged
by a whole sign-off run with ``--record`` and ``-D slice_views=build/l3_slice/views``.
The routed database went to the final stage through the ECO stage's report
mode, for the reason given under "ECO" below.

Changes from quadrant_route_3
-----------------------------

- The top's rows stop one row and ten sites short of every slice, so its M1
  and M2 followpins and their V1 vias no longer reach the slices' pin strips.
- M7 feeds the slices' M6 straps with a VSS and VDD pair every 5.4 um, one on
  each slice column's centre line, and M8 and M9 are 1.8 um straps every
  6 um (`quadrant_grid_1 <quadrant_grid_1.rst>`__). The bumps were generated
  again from this grid.
- Every scan input of the spine reaches its chain through a buffer.
- The L2 link stages' flops are drawn into a box beside their slice's L2 pins
  after global placement.
- The tree takes the slice's mean clock latency from the slice's views
  (178.0 ps at SS, 129.2 ps at FF), 40 ps less than the slice's tree report
  had given.
- The bench turns assertions on only once the first reset has reached the
  slices.

Flow figures
------------

Global routing converged with no overflow on the denser M7. Detailed routing
took 45 minutes on 8 threads and finished clean::

    Total          5947016       1351973           22.73%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

    routed, extracted, clk_core at SS
      slice clock pins u_slice0 203.0, u_slice1 205.1, u_slice2 211.0, u_slice3 209.4, spread 8.0 ps
      spine flops 9683, 376.4 to 423.9 ps, mean 399.5 ps, window 47.5 ps, target 385.1 ps
    routed, extracted, clk_core at FF
      slice clock pins u_slice0 153.8, u_slice1 155.4, u_slice2 158.3, u_slice3 157.0, spread 4.5 ps
      spine flops 9683, 269.1 to 309.0 ps, mean 287.2 ps, window 40.0 ps, target 285.3 ps
    routed (extracted parasitics)
      setup at SS: worst slack -85.3 ps, TNS -5043.0 ps, 132 endpoints failing at any corner
      hold at FF: worst slack -6.5 ps, TNS -7.3 ps, 2 endpoints failing at any corner
    routed: 165 slew and capacitance violations

The setup misses all run from a slice's ``l2_ready`` into its L2 link stage.
Only the stage's named flops had been moved beside the slice. Synthesis leaves
the stage's gates unnamed, so its enable gates stayed where the placer had put
them, about 200 um away::

    585.5 v u_slice2/l2_ready (l3_slice)
    ...
    1041.7 v _25596_/Y (OA211x2_ASAP7_75t_R)
    1085.8 v wire1334/Y ... 1315.6 v wire1331/Y (BUFx12f_ASAP7_75t_R)
    1407.5 v g_l2_link[2].u_stage.l2_data[39]$_DFFE_PP_/D
    -85.3   slack (VIOLATED)

Placement now moves each stage's flops together with the gates of their data
and enable cones (commit 1ac5a53, about 780 cells a stage). That placement
was taken through the tree and global routing in a separate build against the
same views. There the worst path through any slice's ``l2_ready`` had 408 ps
of slack with placement parasitics, and global routing repaired setup to
+39.9 ps and hold to +8.3 ps. It was not routed in detail.

The spine's window grew from 30.1 to 47.5 ps at SS. With the lower slice
latency, the north groups need about 117 ps of padding cells, which track SS
and FF differently, and the rebalancing at global route could not bring them
into one window at both corners.

ECO
---

The ECO stage repaired on extracted parasitics and routed every signal net
again (495 cells new or changed on 1,025 nets). It reached setup -33.7 ps on
3 endpoints and hold +1.2 ps, with one router marker left. But the final
stage stopped on six overlapping cells::

    [WARNING DPL-0005] Overlap check failed (6).
     g_l2_link\[1\].u_stage.u_buffer.g_entry\[0\].entry_data\[0\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) overlaps _25266_ (AO21x2_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

The ECO locks the cells that exist before its repair, and a cell that the
repair resized in place kept that lock, so legalization could not move it off
its neighbour. The router's one M1 spacing marker sat at one of those cells.
Commit d9f0581 releases resized cells before legalization. On the routed top
with 20 buffers widened in place, legalization failed without the release and
gave a legal placement with it. There was no time for another 50-minute
reroute before the whole run, so the routed database went to the final stage
with ``QUAD_ECO=report``, and its misses stand in ``signoff/pending``.

Whole sign-off run
------------------

The run took 58 minutes at ``-j 8``, most of it in drc. Its last line::

    SIGNOFF OPEN l3_quadrant (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check that failed in quadrant_route_3 but timing now passes:

- routing: 0 violations, 0 shorts and 0 opens on 36,827 signal nets.
- drc: no marker outside the 16 rules that stock blocks break too, on 329
  of the 1,645 windows (482,827 markers in those rules).
- lvs: the short between VDD, VSS and the ``slice_index`` tie nets is gone,
  so it came from the rails in the slices' pin strips.
- ir: 0.85% on VDD and 0.80% on VSS against 1.5%, with the quadrant drawing
  293.8 mW (274.0 mW of it in the four slices)::

      Percentage drop  : 0.85 %     (VDD)
      Percentage drop  : 0.80 %     (VSS)

- gatesim: all 24 items pass, from three random starts and from all ones.
- levels: the slice's own run says PASS on the same GDS and RTL.

Open, under their pending rows:

- slack: setup -85.3 ps at SS on 132 endpoints (the L2 link paths above) and
  hold -6.5 ps at FF on two scan hops, ``g_station[3].u_station.snp_addr[6]``
  to ``g_l2_link[3].u_pin_req.g_data.data_q[21]`` and
  ``u_switch.ring_tx_data[22]`` to ``g_l2_link[2].u_pin_req.g_data.data_q[5]``.
- electrical: 165 pins over 320 ps at SS, worst 434 ps at ``_21615_/A2``,
  and one at TT.

Own checks
----------

::

    flat_timing: func  SS  setup WNS    -92.2 ps  TNS    -5878.8 ps  hold WNS     29.1 ps
    flat_timing: func  FF  setup WNS    277.7 ps  TNS        0.0 ps  hold WNS     -6.5 ps
    flat_timing: shift SS  setup WNS    584.4 ps  TNS        0.0 ps  hold WNS     32.8 ps
    flat_timing: shift FF  setup WNS    778.6 ps  TNS        0.0 ps  hold WNS     -6.5 ps
    clock_skew: skew 53.5 ps (limit 100), insertion 431.4 ps (limit 595)
    hold_buffers: 5.17% of cell area, limit under 10%
    slvt_share: SLVT 11.4% of cells, limit 35%
    scan_shift: l3_quadrant: every chain shifted, SCAN SHIFT PASS (36 chains)
    bump_sources: 1539 VDD and 1458 VSS points ... 0 off their straps

Flat timing shows the top's own misses and nothing at the slice boundary: the
two hold misses are the top's scan hops above. The flat skew fell from
79.6 ps to 53.5 ps, because the spine is now balanced to the slice latency
that the view gives.

.. list-table::
   :header-rows: 1

   * - figure
     - quadrant_route_3
     - quadrant_route_4
     - target
   * - detailed route violations
     - 0
     - 0
     - 0
   * - setup WNS at SS, sign-off (ps)
     - -76.1
     - -85.3
     - 0
   * - hold WNS at FF, sign-off (ps)
     - +7.2
     - -6.5
     - 0
   * - pins over the slew limit at SS
     - 58
     - 165
     - 0
   * - static drop VDD / VSS
     - 3.15% / 4.76%
     - 0.85% / 0.80%
     - 1.5%
   * - slice pins spread, SS / FF (ps)
     - 2.0 / 1.8
     - 8.0 / 4.5
     - 10
   * - spine window, SS / FF (ps)
     - 30.1 / 21.9
     - 47.5 / 40.0
     - 30
   * - flat skew / insertion (ps)
     - 79.6 / 436.4
     - 53.5 / 431.4
     - 100 / 595
   * - whole run
     - FAIL (routing, drc, ir, gatesim, lvs, slack, electrical, levels)
     - OPEN (slack, electrical)
     - PASS

Next: build the top again from placement with the stage cones and the ECO's
release of resized cells, and run the ECO stage in its repair mode.
