Slice with slew repaired to a 15% margin at global route: signed off
====================================================================

The slice of commit 34b8370 was rebuilt with ``make slice-views``. The one
change since `slice_route_6 <slice_route_6.rst>`__ is in the global route
stage, whose repair_design now keeps 15% of slew in hand instead of 5%, so
the stage keys rebuilt it from global route on slice_route_6's tree. The
routed slice's whole sign-off run with ``--record`` gave **SIGNOFF PASS**.

.. image:: slice_route_7.png
   :width: 300

Global and detailed route
-------------------------

Global route's repair found 21 slew misses on its own estimate and put 29
buffers into them; slice_route_6's stage had found none at 5%. Timing
repair after it closed setup and hold on global route parasitics::

    global route, after repair (global route parasitics)
      setup at slow: worst slack 4.7 ps, TNS 0.0 ps, 0 endpoints failing at any corner
      hold at fast: worst slack 13.8 ps, TNS 0.0 ps, 0 endpoints failing at any corner

Detailed routing took 90 minutes on 8 threads beside the top's detailed
route, and ended with no violation::

    routed, extracted, clk_core at slow
      insertion 242.2 ps, skew 40.4 ps over 5134 flops and 16 SRAM clock pins
      478 port registers -11.5 to +9.1 ps from the mean
    routed (extracted parasitics)
      setup at slow: worst slack 3.4 ps, TNS 0.0 ps, 0 endpoints failing at any corner
      hold at fast: worst slack 9.8 ps, TNS 0.0 ps, 0 endpoints failing at any corner
    ECO: report mode, the routed database passes on unchanged

Whole sign-off run
------------------

The first run (6 jobs) found nothing under the pending row for slew, and
was stopped once it said so; the row was removed from signoff/pending and
the run began again. That second run took 30 minutes on 6 jobs beside the
top's flow, the 19 faults included::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  faults       19 of 19 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l3_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_6
     - slice_route_7
     - target
   * - setup WNS at SS, sign-off (ps)
     - +11.4
     - +15.4
     - 0
   * - hold WNS at FF, sign-off (ps)
     - +4.6
     - +4.4
     - 0
   * - worst slew, sign-off (ps)
     - 342.4 at FF (36 pins over)
     - 307.2 at FF (none over)
     - 320
   * - port registers from the flops' mean, sign-off, SS (ps)
     - 11.3
     - 11.5
     - 10 (plan), 50 (sign-off)
   * - static drop, VDD and VSS
     - 0.42% and 0.45%
     - 0.42% and 0.45%
     - 0.5%
   * - SLVT share
     - 11.2%
     - 11.3%
     - 35%
   * - hold buffers, share of cell area
     - 2.83%
     - 2.84%
     - under 10%
   * - power on the workload
     - 68.6 mW
     - 68.6 mW
     -

The worst slew is now on a scan enable of the din receive buffer's entry 4
(307.2 ps at FF), 13 ps inside the limit.

Mutants pass over their bars with five survivors listed by the run (two of
30 in all, three of 20 in control); they stay as listed misses of the bench.

Own checks
----------

``make check-slvt check-hold-buffers check-scan-shift cell-kinds`` on the
final database::

    slvt_share: SLVT 11.3% of cells, limit 35%
    hold_buffers: 2.84% of cell area, limit under 10%
    scan_shift: l3_slice: every chain shifted in 25 s
    SCAN SHIFT PASS

The slice's views differ from slice_route_6's by at most 0.9 ps in any port
group's clock latency (the .latency files), and its abstract is the same
file, so the top of `quadrant_route_7 <quadrant_route_7.rst>`__, built
against slice_route_6's views while this slice was routed, was signed off
against this slice's views.
