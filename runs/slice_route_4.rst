Slice with buffered scan inputs and its frozen outline
======================================================

This is the slice of commit 94ad24c, built with ``make slice-views`` from the
floorplan on (synthesis was unchanged), and judged by a whole sign-off run with
``--record``. Two changes went in since `slice_route_3 <slice_route_3.rst>`__:

- Every scan input now reaches its chain through a buffer beside the pin
  (``connect_scan_input`` in ``flow/common/scan.tcl``). slice_route_3's run had
  failed its electrical check on ``scan_in[0]``.
- The floorplan takes the 141.696 x 213.840 um core recorded at RTL freeze
  instead of deriving it from the netlist's area. The frozen netlist gives
  52.6% utilization in it::

      cells 3599 um2, macros 12172 um2, taps 158 um2 (5412), core 141.696 x 213.840 um, utilization 52.6%

Detailed routing on 8 threads took 44 minutes and finished clean, and the ECO
stage had nothing to repair::

    Total number of vias = 341640.
    detailed route: 0 violations
    routed, extracted, clk_core at slow
      insertion 237.0 ps, skew 39.3 ps over 5108 flops and 12 SRAM clock pins
      478 port registers -10.4 to +7.6 ps from the mean
    routed (extracted parasitics)
      setup at slow: worst slack 0.1 ps, TNS 0.0 ps, 0 endpoints failing at any corner
      hold at fast: worst slack 6.4 ps, TNS 0.0 ps, 0 endpoints failing at any corner
    ECO: nothing to repair, the routed database passes on unchanged

Whole sign-off run
------------------

The first whole run failed only on its electrical check, because the pending
row for the scan input port buffer no longer had anything under it::

    fail pending/port_buffers: nothing fails under the pending row l3_slice:electrical:port_buffers: remove the row

With the row removed, the second whole run signed the slice off::

    SIGNOFF PASS l3_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in runs/signoff.csv. Setup at SS passes by 0.15 ps on
``u_data_array.queue_head_q[2]`` to ``u_data_array.a_inline[14]``, and hold at FF
by 6.4 ps. The static drop is 0.40% on VDD and 0.46% on VSS against 0.5%, and
the slice draws 68.5 mW on the workload. The five surviving mutants are the
ones that runs/bench_mutants_1.rst explains.

Own checks
----------

::

    clock_skew: l3_slice   5124 sinks, latency   203.0 to   244.8 ps
    clock_skew: skew 41.9 ps (limit 40), insertion 244.8 ps (limit 260)
    slvt_share: SLVT 8.4% of cells, limit 35%
    hold_buffers: 3.05% of cell area, limit under 10%

The clock check reads sign-off's own netlist and extraction at SS, with the
16 SRAM clock pins among the sinks. The slice's tree now meets the plan's
260 ps of insertion and misses its 40 ps of skew by 1.9 ps (slice_route_3:
77.5 ps and 278.2 ps). That budget belongs to the plan's stack-up, and the
figure that the requirements set is the flat skew over both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_3
     - slice_route_4
     - target
   * - setup WNS at SS, sign-off (ps)
     - +5.2
     - +0.15
     - 0
   * - hold WNS at FF, sign-off (ps)
     - +7.4
     - +6.4
     - 0
   * - skew / insertion at SS, own check (ps)
     - 77.5 / 278.2
     - 41.9 / 244.8
     - 40 / 260
   * - hold buffers, share of cell area
     - 3.18%
     - 3.05%
     - under 10%
   * - whole sign-off run
     - OPEN (electrical)
     - PASS
     - PASS

The views written from this slice now also give the mean clock latency of its
flops as the view sees them, for the top's tree: 178.0 ps at SS and 129.2 ps at
FF, where the slice's tree report had given 217.5 ps at SS with the clock
port's driving cell.
