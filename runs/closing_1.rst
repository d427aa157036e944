First closing build
===================

``make signoff`` ran in a fresh clone of commit d8bda6b with an empty build
folder, on a machine of 15 cores. It rebuilt both levels from synthesis to
GDS and their views, ran the whole sign-off of each and the own checks, and
wrote the port budget table, in 9,698 s. The slice came out the same as
slice_route_7, to its layout picture and every sign-off figure, and the top
as quadrant_route_8 but for a few hold buffers.

.. image:: closing_1.png
   :width: 300

::

    signoff: signoff-slice-flow     passed in   2969 s
    signoff: signoff-quadrant-flow  passed in   3436 s
    signoff: signoff-slice-run      FAILED in   1079 s
    signoff: signoff-quadrant-run   FAILED in   2016 s
    signoff: check-four-state       passed in      2 s  FOUR STATE PASS
    signoff: check-scan-shift       passed in    419 s  SCAN SHIFT PASS
    signoff: check-slvt             passed in     12 s  SLVT SHARE PASS
    signoff: check-hold-buffers     passed in     12 s  HOLD BUFFERS PASS
    signoff: check-clock-skew       passed in     92 s  CLOCK SKEW PASS
    signoff: check-flat-timing      passed in    361 s  FLAT TIMING PASS
    signoff: check-bumps            passed in      5 s  BUMP SOURCES PASS
    signoff: port-budget-table      passed in    374 s
    10 passed, 2 failed

Both failures are in the project's files, not in the design.

* The slice's whole run ended in ``SIGNOFF PASS l3_slice: 30 passed``, but
  the step matched the verdict line exactly against ``SIGNOFF PASS``, and
  the line names the level after it. Commit 69ce421 matches its start, and
  the top's step, which began later, already ran with it.
* The top's whole run failed DRC on one item alone: ``nothing fails under
  the pending row l3_quadrant:drc:rule/M7.W.3: remove the row``. The clock
  trunk drawn at three times M7's minimum width left no marker of that rule
  in the deck's 329 windows, so the row was removed in commit 9d01930.

Release runs
------------

``signoff run --release`` then ran on the same databases, the slice's from
69ce421 and the top's from 9d01930, each with a folder of its own::

    SIGNOFF PASS l3_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS l3_quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So both levels are signed off at their targets in the func and shift modes,
at SS, TT and FF, by release runs on the closing build. One ``make signoff``
that shows both verdicts in its own steps, at a commit that holds both fixes
above, has not yet run.

.. list-table::
   :header-rows: 1

   * - figure
     - l3_slice
     - l3_quadrant
   * - setup, SS, extracted
     - +15.4 ps
     - +67.5 ps
   * - hold, FF, extracted
     - +4.4 ps
     - +2.6 ps
   * - power on the workload, TT
     - 68.56 mW
     - 291.8 mW
   * - cells at synthesis
     - 27,213
     - 20,555
   * - cell area
     - 4,538.9 um2
     - 6,694.8 um2
   * - wire length
     - 299,010 um
     - 566,550 um
   * - timed endpoints
     - 24,318
     - 42,008

Top build
---------

The top's stages took 21 s (synthesis), 68 s (placement), 456 s (tree),
2,500 s (global and detailed route, 31 minutes of detailed route on 8
threads, 25.9 GB at peak), 65 s (ECO), 103 s (final), 23 s (GDS) and 153 s
(views). Detailed routing ended with no violations.

The spine flops that face each slice instance lay against their targets, per
port group latency of the slice view, after the tree stage's repair:

.. list-table::
   :header-rows: 1

   * - slice instance
     - spread at SS
     - spread at FF
   * - u_slice0
     - 33.5 ps
     - 25.1 ps
   * - u_slice1
     - 27.4 ps
     - 18.6 ps
   * - u_slice2
     - 30.2 ps
     - 22.2 ps
   * - u_slice3
     - 19.6 ps
     - 18.3 ps

On the routed and extracted database::

    slice clock pins at SS  u_slice0 198.0, u_slice1 198.3, u_slice2 195.1, u_slice3 192.9, spread 5.4 ps
    spine flops at SS       9683, 365.7 to 417.4 ps, mean 393.9 ps, window 51.7 ps, target 384.0 ps
    slice clock pins at FF  u_slice0 149.7, u_slice1 149.8, u_slice2 146.7, u_slice3 144.9, spread 4.9 ps
    spine flops at FF       9683, 258.0 to 298.0 ps, window 40.0 ps, target 281.9 ps
    routed, before the ECO (extracted parasitics)
      setup at SS: worst slack 67.5 ps, TNS 0.0 ps, 0 endpoints failing at any corner
      hold at FF: worst slack 2.6 ps, TNS 0.0 ps, 0 endpoints failing at any corner
    hold buffers: 4472, 326.0 um2 of 6694.8 um2 of cells (4.9%)

Own checks
----------

On both whole runs' netlists and extractions, and both final databases::

    flat_timing: func  SS  setup WNS     15.4 ps  TNS        0.0 ps  hold WNS     27.5 ps  TNS        0.0 ps
    flat_timing: func  FF  setup WNS    316.3 ps  TNS        0.0 ps  hold WNS      2.6 ps  TNS        0.0 ps
    flat_timing: shift SS  setup WNS    695.4 ps  TNS        0.0 ps  hold WNS     31.1 ps  TNS        0.0 ps
    flat_timing: shift FF  setup WNS    839.5 ps  TNS        0.0 ps  hold WNS      7.7 ps  TNS        0.0 ps
    clock_skew: spine      9683 sinks, latency   373.0 to   425.0 ps
    clock_skew: u_slice0   5150 sinks, latency   378.6 to   419.5 ps
    clock_skew: u_slice1   5150 sinks, latency   378.9 to   419.8 ps
    clock_skew: u_slice2   5150 sinks, latency   375.6 to   416.5 ps
    clock_skew: u_slice3   5150 sinks, latency   373.3 to   414.3 ps
    clock_skew: skew 52.0 ps (limit 100), insertion 425.0 ps (limit 595)
    slvt_share: l3_slice SLVT 11.3% of cells; l3_quadrant SLVT 13.4% of cells, limit 35%
    hold_buffers: l3_slice 2.84% of cell area; l3_quadrant 4.87%, limit under 10%
    scan_shift: l3_slice: every chain shifted in 13 s
    scan_shift: l3_quadrant: every chain shifted in 349 s
    four_state: 12 control outputs checked on 558 clk_core cycles after reset, 0 unknown samples
    bump_sources: 1539 VDD and 1458 VSS points ... 0 off their straps

The slice tree's own skew, which these steps leave out, stays as it was in
slice_route_7 (41.0 ps against the plan's 40 ps), since the slice is the
same; it stays in signoff/pending as slice_clock_budget.

Port budget table
-----------------

The least flat slack of each slice copy's boundary groups in the functional
mode, scan_en left out, with the group's measured outside delay:

.. list-table::
   :header-rows: 1

   * - instance
     - least setup slack at SS
     - least hold slack at FF
   * - u_slice0
     - 339.1 ps, scan outputs (outside 398.0 ps)
     - 18.2 ps, dout outputs (outside -30.2 ps)
   * - u_slice1
     - 85.4 ps, l2 inputs (outside 669.7 ps)
     - 26.9 ps, dout outputs (outside -22.0 ps)
   * - u_slice2
     - 89.9 ps, scan inputs (outside 713.6 ps)
     - 26.5 ps, reg outputs (outside -25.6 ps)
   * - u_slice3
     - 304.0 ps, scan inputs (outside 492.5 ps)
     - 21.8 ps, dout outputs (outside -29.5 ps)

The l2 inputs of u_slice1 arrive 4.7 ps past their outside budget of 665 ps,
and meet timing flat by 85.4 ps, because the slice keeps more than the rest
of its budget.

Hand-off views
--------------

``make handoff`` in the same clone wrote every view from this build::

    handoff: l3_slice: 16 of 16 files in build/handoff/l3_slice
    handoff: l3_quadrant: 11 of 11 files in build/handoff/l3_quadrant

The files are those of `handoff_2 <handoff_2.rst>`__, now from one build:
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, and the
func and shift SDC of each level, with the slice's latency files, its port
budgets and the table above.
