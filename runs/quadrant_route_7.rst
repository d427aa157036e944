Quadrant rebuilt against the slice with quarter-buffered gated trees
====================================================================

The top of commit 34b8370 was built from its floorplan with
``make quadrant-views QUAD_ROUTED_VIEWS=<copy of slice_route_6's views>``,
since its stage keys name the slice views and slice_route_6's tree differs
from slice_route_5's. Synthesis was unchanged. The top was built on a copy of
`slice_route_6 <slice_route_6.rst>`__'s views so that the slice could be
rebuilt at the same time, as `slice_route_7 <slice_route_7.rst>`__, from
global route on the same tree. The two slices' abstracts are the same file,
and their port groups' clock latencies differ by at most 0.9 ps, so the
whole sign-off run and the own checks judged this top against slice_route_7,
whose GDS the final stage merged.

.. image:: quadrant_route_7.png
   :width: 300

Tree stage
----------

The slice views give a mean latency of 188.5 ps at SS and 134.7 ps at FF. The
tree stage found the same 1,812 spine flops facing slice port groups and gave
145 leaves offsets of -9.7 to +9.1 ps at SS. After its timing repair, on
placement parasitics, the facing flops lay against their targets::

    slice instance u_slice0: 486 flops, -27.2 to +6.4 ps from their targets, mean -4.7 ps, spread 33.6 ps
    slice instance u_slice1: 486 flops, -12.0 to +10.7 ps from their targets, mean +2.1 ps, spread 22.7 ps
    slice instance u_slice2: 486 flops, -11.0 to +18.5 ps from their targets, mean +9.3 ps, spread 29.5 ps
    slice instance u_slice3: 486 flops, -9.5 to +9.7 ps from their targets, mean +2.9 ps, spread 19.2 ps
    (FF) u_slice0 25.3 ps, u_slice1 18.1 ps, u_slice2 22.2 ps, u_slice3 18.5 ps of spread
    setup at SS: worst slack 5.0 ps, TNS 0.0 ps, 0 endpoints failing at any corner
    hold at FF: worst slack 7.2 ps, TNS 0.0 ps, 0 endpoints failing at any corner

Global and detailed route
-------------------------

Global route rebalanced the five spine groups' padding and repaired timing::

    global route, rebalanced, clk_core at SS
      slice clock pins u_slice0 190.7, u_slice1 191.9, u_slice2 187.6, u_slice3 186.4, spread 5.4 ps
      spine flops 9683, 360.9 to 401.6 ps, mean 385.9 ps, window 40.7 ps, target 377.6 ps
    global route, after repair (global route parasitics)
      setup at SS: worst slack 43.5 ps, TNS 0.0 ps, 0 endpoints failing at any corner
      hold at FF: worst slack 9.3 ps, TNS 0.0 ps, 0 endpoints failing at any corner
    hold buffers: 4347, 316.9 um2 of 6685.8 um2 of cells (4.7%)

Detailed routing took 77 minutes on 8 threads, beside the slice's detailed
route, and its passes ended with none of the router's violations::

    routed, extracted, clk_core at SS
      slice clock pins u_slice0 197.9, u_slice1 200.6, u_slice2 195.2, u_slice3 193.0, spread 7.6 ps
      spine flops 9683, 365.7 to 417.3 ps, mean 393.3 ps, window 51.6 ps, target 385.2 ps
    routed, extracted, clk_core at FF
      slice clock pins u_slice0 149.7, u_slice1 151.9, u_slice2 146.9, u_slice3 145.1, spread 6.8 ps
      spine flops 9683, 257.6 to 299.5 ps, mean 281.0 ps, window 41.9 ps, target 283.1 ps
    routed (extracted parasitics)
      setup at SS: worst slack 70.9 ps, TNS 0.0 ps, 0 endpoints failing at any corner
      hold at FF: worst slack -3.1 ps, TNS -22.5 ps, 16 endpoints failing at any corner

As in quadrant_route_6, the hold misses of the router's own session are gone
in the ECO stage's extraction, in a session of its own, so the ECO passed the
routed top on unchanged::

    routed, before the ECO (extracted parasitics)
      setup at SS: worst slack 70.9 ps, TNS 0.0 ps, 0 endpoints failing at any corner
      hold at FF: worst slack 0.6 ps, TNS 0.0 ps, 0 endpoints failing at any corner
    routed: 0 slew and capacitance violations
    ECO: nothing to repair, the routed database passes on unchanged

The spine window of 51.6 ps at SS is over the plan's 40 ps, as in
quadrant_route_6 (56.6 ps); the flat skew below, which the window serves,
is within its limit.

Whole sign-off run
------------------

The first run of this top against slice_route_7's views was started before
the slice's own run had written its report, and its power and drop checks
stopped on the missing file; it was stopped, and its netlist and SPEFs were
kept for the own checks below. The second run, with ``--record``, on 12 jobs
beside the own checks and a CI run, took 65 minutes, most of it in the DRC
deck::

    FAIL  drc          3 of 4 items passed, 3926 s
            fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (167.63, 127.98) in l3_quadrant, (167.63, 127.73) in l3_quadrant; stock blocks have none
            note: the deck ran on 329 of the die's 1645 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL l3_quadrant (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes, the slice's verdict (levels) and the coverage build
included:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func, SS
     - +70.9 ps, g_l2_link[1]'s pin register into its stage's ready
   * - hold, func and shift, FF
     - +0.6 ps, u_reg_bridge.rdata_hold[28] into a scan input of the ring
       receive buffer
   * - port register spread, clk_core, SS
     - 18.5 ps (at most 50), 618 port registers
   * - clock slew, TT
     - 39.7 ps (at most 60)
   * - slew and capacitance
     - 0 pins over; worst slew 248 ps at SS
   * - static drop
     - 0.85% on VDD, 0.84% on VSS (at most 1.5%)
   * - power on the workload, TT
     - 291.8 mW
   * - router violations, LVS, opens and shorts
     - 0

The DRC miss
~~~~~~~~~~~~

Both markers are the ends of one 0.19 um M7 stub of the clock trunk net
``clknet_clock_trunk_1``, where it rises from M6 at x = 167.632 um. The
trunk's non-default rule draws M7 at twice the minimum width (64 nm), and
the deck (M7.W.3) flags every horizontal edge of an M7 shape whose length is
an even multiple of 32 nm, so it flags both ends of every trunk wire; the
run's windows covered only this one, and quadrant_route_6's none. The tree
stage now draws the trunk at three times the minimum width (96 nm), which
the deck allows. That needs the top's tree, routing and sign-off again
(about 3.5 hours), which did not fit this session; the miss stands in
signoff/pending as ``l3_quadrant:drc:rule/M7.W.3``.

Cells by kind
-------------

``make cell-kinds`` on the final database::

    cell_kinds: clock padding                  14        2.1
    cell_kinds: clock tree                   1950      509.0
    cell_kinds: port buffers                  764       78.0
    cell_kinds: scan buffers                    8        0.7
    cell_kinds: hold buffers                 4347      316.9
    cell_kinds: repair: long wires           7211      925.4
    cell_kinds: repair: fanout                523       38.4
    cell_kinds: repair: slew and load         971      172.3
    cell_kinds: synthesis                   20550     4643.1
    cell_kinds: cells, taps and fill aside    36338     6685.8

Own checks
----------

``make check-flat-timing check-clock-skew check-clock-skew-slice`` on the
netlists and extractions of both whole sign-off runs, and ``make check-slvt
check-hold-buffers check-bumps check-scan-shift`` on both final databases.
The flat run and the skew check read copies of the top's sign-off netlist
and SPEFs, taken from the first sign-off run of the same database, which was
stopped (see above); the second run wrote the same netlist and the same SPEFs
but for their date line. ::

    flat_timing: func  SS  setup WNS     15.4 ps  TNS        0.0 ps  hold WNS     24.4 ps  TNS        0.0 ps
    flat_timing: func  FF  setup WNS    324.3 ps  TNS        0.0 ps  hold WNS      0.6 ps  TNS        0.0 ps
    flat_timing: shift SS  setup WNS    692.7 ps  TNS        0.0 ps  hold WNS     29.2 ps  TNS        0.0 ps
    flat_timing: shift FF  setup WNS    836.4 ps  TNS        0.0 ps  hold WNS      7.6 ps  TNS        0.0 ps
    clock_skew: spine      9683 sinks, latency   372.6 to   426.1 ps
    clock_skew: u_slice0   5150 sinks, latency   378.5 to   419.5 ps
    clock_skew: u_slice1   5150 sinks, latency   381.3 to   422.3 ps
    clock_skew: u_slice2   5150 sinks, latency   375.7 to   416.7 ps
    clock_skew: u_slice3   5150 sinks, latency   373.4 to   414.4 ps
    clock_skew: earliest 372.6 ps at g_station[2].u_station.dout_data[13]$_DFF_P_/CLK
    clock_skew: latest 426.1 ps at u_switch.u_ring_rx_buffer.g_entry[4].entry_data[67]$_DFF_P_/CLK
    clock_skew: skew 53.6 ps (limit 100), insertion 426.1 ps (limit 595)
    clock_skew: l3_slice skew 41.0 ps (limit 40), insertion 247.8 ps (limit 260)
    slvt_share: SLVT 13.5% of cells, limit 35%
    hold_buffers: 4.74% of cell area, limit under 10%
    scan_shift: l3_quadrant: every chain shifted in 407 s
    bump_sources: 1539 VDD and 1458 VSS points ... 0 off their straps

Every check passes but the slice's own skew, which stays in signoff/pending
(slice_clock_budget). Flat skew fell from 63.9 ps (quadrant_route_6 with
slice_route_6) to 53.6 ps, since this top's tree is aimed at the latencies
of the slice that it holds. The flat hold at FF (+0.6 ps) is a spine path,
and flat setup at SS (+15.4 ps) lies inside a slice, as the slice alone
reads it.

``make port-budget-table`` on the same pair wrote the hand-off's table of
the slice port budgets; its least flat slack per slice instance is in the
integration notes ("Slice port budgets").
