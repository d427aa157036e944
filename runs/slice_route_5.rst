Slice with the R24 to R26 fixes and per-group port budgets
==========================================================

The slice of commit 87ce189 was built with ``make slice-views`` from synthesis
and judged by a whole sign-off run with ``--record``. It is the first slice
with the RTL changes after freeze (R24 to R26, R28 to R35) and with the port
budgets that ``make port-budgets`` derived from quadrant_route_4, in place of
485 ps on every port.

.. image:: slice_route_5.png
   :width: 300

Flow figures
------------

Synthesis gave 27,225 cells (26,408 for slice_route_4). Placement met timing
except on scan_en, which the flow leaves free at 1 GHz so that shift paths
get hold repair, and which sign-off's modes hold by case analysis::

    placed: worst slack -7.5 ps, TNS -274.0 ps (SS, func, placement parasitics)
    scan_en (input)   u_data_array.sram_write_q[6]$_SDFF_PN0_/SE   -7.55

Detailed routing took 90 minutes on 8 threads, twice slice_route_4's, with
11,446 violations after the first pass and none after the sixth::

    routed, extracted, clk_core at slow
      insertion 249.6 ps, skew 57.0 ps over 5134 flops and 16 SRAM clock pins
      479 port registers -20.1 to +11.7 ps from the mean
    routed (extracted parasitics)
      setup at slow: worst slack -5.6 ps, TNS -60.5 ps, 25 endpoints failing at any corner
      hold at fast: worst slack 8.2 ps, TNS 0.0 ps, 0 endpoints failing at any corner

Every failing setup endpoint is again a scan enable (``scan_en`` to
``din_data_q[119]/SE`` at -5.6 ps).

ECO
---

The ECO stage first stepped 273 clock leaf buffers to slower flavours, which
took the skew at SS from 61.0 to 47.7 ps and setup to -12.6 ps, and then
repaired timing with a global route of the whole slice. Its detailed route
stopped after 70 minutes::

    [ERROR DRT-1231] Pin u_data_array.g_out\[1\].data\[121\]$_DFF_P_/SE does not have access point

The stage now has a report mode, the default, which passes the routed slice
on unchanged, and this build went through it. The leaf steps change no wire,
so they can come back without the reroute once setup on real paths allows.

Whole sign-off run
------------------

The run took 44 minutes on 4 jobs, the 19 faults included, and failed on
one item::

    SIGNOFF FAIL l3_slice (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

With the row l3_slice:electrical:port_buffers in signoff/pending the same
results read SIGNOFF OPEN. Its figures are in runs/signoff.csv: setup at SS
+5.4 ps, hold at FF +5.4 ps, 68.5 mW on the workload, and a static drop of
0.42% on VDD and 0.45% on VSS against 0.5%. Every fault of
runs/bench_mutants_2.rst failed its run (19 of 19).

The electrical check fails on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: cresp_valid

cresp_valid feeds the AND gate of its register's synchronous reset, and the
flow buffers no input port, so the check depends on whether hold repair
happens to put a buffer there. slice_route_3 failed the same way on
scan_in[0]. Slack passes in every mode and corner (36 of 36 items), and so do
clocks, including the port registers' spread, bench, gatesim, mutants, DRC,
LVS and the static drop. The 44 minutes were shared with the top's
placement, tree and routing.

Own checks
----------

::

    clock_skew: l3_slice   5150 sinks, latency   198.2 to   259.2 ps
    clock_skew: earliest 198.2 ps at u_link.u_rx_buffer.g_entry[6].entry_data[103]$_DFF_P_/CLK
    clock_skew: latest 259.2 ps at u_link.u_rx_buffer.g_entry[1].entry_data[84]$_DFF_P_/CLK
    clock_skew: skew 61.0 ps (limit 40), insertion 259.2 ps (limit 260)
    slvt_share: SLVT 10.5% of cells, limit 35%
    hold_buffers: 3.14% of cell area, limit under 10%
    scan_shift: l3_slice: every chain shifted in 24 s, SCAN SHIFT PASS

Both ends of the skew lie in the din receive buffer's gated entries, whose
clock gates the tree balances only coarsely against the free flops.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_4
     - slice_route_5
     - target
   * - setup WNS at SS, sign-off (ps)
     - +0.15
     - +5.4
     - 0
   * - hold WNS at FF, sign-off (ps)
     - +6.4
     - +5.4
     - 0
   * - skew / insertion at SS, own check (ps)
     - 41.9 / 244.8
     - 61.0 / 259.2
     - 40 / 260
   * - SLVT share
     - 8.4%
     - 10.5%
     - 35%
   * - hold buffers, share of cell area
     - 3.05%
     - 3.14%
     - under 10%

Next
----

- Buffer every input port in placement (buffer_ports), so that the port
  check no longer rests on hold repair.
- Route the ECO's repaired nets alone, and destroy the wires of any pin that
  reports DRT-1231 before routing again, as the leaf steps need.
- Balance the din receive buffer's gated entries against the free flops.
