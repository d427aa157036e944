ECO 1 on the routed top, built by make, and its whole sign-off
=============================================================

ECO 1's second run. The same build folder as quadrant_eco1_1 (slice and top
built from commit bc0a86c in a clean clone, both equal to closing_2's), with
the ECO's stages now run by the commands that ``make quadrant-eco1-views``
gives at commit 1c65fcb, rather than by hand: the released top's GDS (its
stage's command had changed), ``eco1_measure``, ``eco1_extract``, ``eco1``,
``eco1_gds``, ``eco1_picture`` and ``eco1_views``. Then the whole sign-off of
``signoff/l3_quadrant_eco1.toml`` ran on the ECO's database and GDS, with
``--record`` since runs/signoff.csv had no figures for it yet, and the own
checks ran on the ECO'd top and on that run's netlist and extraction.

Last came the released top's whole sign-off, with the flat checks beside
it, and the port budget table of the released top. Every step of ``make
signoff`` after the top's flow thus ran on this build, by its make target,
but one at a time by hand and not from an empty build folder, so this is not
the closing run of release 1.1 (see "Not run").

The ECO's database draws as in quadrant_eco1_1 (``quadrant_eco1_1.png``),
since it is the same database.

The ECO's stages
----------------

::

    gds: done in 45 s
    eco1_measure: done in 1322 s
    eco1_extract: done in 36 s
    eco1: done in 4138 s
    eco1_gds: done in 38 s
    eco1_picture: done in 10 s
    eco1_views: done in 304 s

``eco1_measure`` ran its eight timing sessions one after another here, and
``eco1`` shared the machine with another build's slice route for its first
20 minutes. Once the four mode and corner pairs went side by side (see
"Changes from this run"), ``eco1_measure`` ran again in 395 s, beside the
released top's whole run, and wrote the same files; the ECO's later stages
then stood unchanged, since their inputs' content had not changed.

The measurement equals the one that quadrant_eco1_1's ECO read, file for
file, and the ECO's netlist and DEF (``6_final.v``, ``6_final.def``) equal
quadrant_eco1_1's byte for byte: the same 187 exceptions, 4 threshold-voltage
swaps, 187 hold buffers, 191 cells new or changed and 378 nets rerouted, and
the router again went from 293 violations in its first pass to none in its
fifth::

    ECO: 191 cells new or changed, 378 nets rerouted
    [INFO DRT-0199]   Number of violations = 293.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The causes of each row, and the exceptions and repairs, are those written
in quadrant_eco1_1.

Whole sign-off of the ECO configuration
---------------------------------------

``signoff run -j 12 --record --out build/signoff/l3_quadrant_eco1 -D
slice_views=build/l3_slice/views signoff/l3_quadrant_eco1.toml``, 3,870 s,
beside the scan shift check::

    PASS  frozen       6 of 6 items passed, 333 s
    ...
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_ring_tx_mbps=16000 bench_ring_rx_mbps=16000 bench_slice_lookups_mps=1000 synth_cells=20555 die_area_um2=1.5927e+05 core_area_um2=1.589e+05 cell_area_um2=6698.7 wire_length_um=5.668e+05 power_mw=291.81 period_ns=1 setup_slack_ns=0.059988 hold_slack_ns=0.001384 timed_endpoints=42008 exceptions=18 excepted_endpoints=332 max_delays_ns=1
    SIGNOFF PASS l3_quadrant_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Every check of the top's whole run passed, in the func and shift modes at
SS, TT and FF, and so did the frozen check against the released top's
database. Its record check had nothing to compare, since this run wrote the
configuration's first figures; the next whole run is compared with them.

.. list-table::
   :header-rows: 1

   * - figure
     - released top (closing_2)
     - ECO'd top (this run)
   * - setup WNS at SS, func
     - +60.0 ps
     - +60.0 ps
   * - hold WNS at FF, func and shift
     - +1.4 ps
     - +1.4 ps
   * - setup WNS at SS, shift
     - \-
     - +693.9 ps
   * - worst slew, limit 320 ps
     - 274 ps at SS
     - 274 ps at SS, 0 pins over at any corner
   * - worst capacitance, limit 23.04 fF
     - \-
     - 16.1 fF at FF, 0 pins over
   * - static IR drop, limit 1.5%
     - 0.85% VDD, 0.84% VSS
     - 0.85% VDD, 0.84% VSS
   * - cell area
     - 6,685.9 um2 (runs/signoff.csv)
     - 6,698.7 um2
   * - routing
     - 0 violations, 0 opens
     - 0 violations, 0 opens, 0 shorts

The frozen check's items and figures::

    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    logic 0 changes, clock_tree 0 changes
    cells_added 187, cells_removed 0, cells_resized 4, cells_moved 0, nets_rerouted 405

The ECO counted 378 nets whose wires it destroyed. The frozen check counts
405 nets whose routing differs from the start, so 27 nets that the ECO did
not name lost or changed wire where the router went round the new cells and
wires.

Own checks on the ECO'd top
---------------------------

With ``FINAL_QUADRANT_ODB`` at the ECO's database and the flat checks on the
whole run's netlist and extraction (``make check-four-state check-slvt
check-hold-buffers check-bumps check-scan-shift check-flat-timing
check-clock-skew port-budget-table``)::

    FOUR-STATE PASS
    slvt_share: SLVT 13.4% of cells, limit 35%
    hold_buffers: l3_quadrant (build/l3_quadrant_eco1/6_final.odb): 4519 hold buffers, 329.4 um2 of 6698.6 um2 of standard cells
    hold_buffers: 4.92% of cell area, limit under 10%
    bump_sources: 1539 VDD and 1458 VSS points of signoff/l3_quadrant.bumps.toml against build/l3_quadrant_eco1/6_final.odb, 0 off their straps
    scan_shift: l3_quadrant: every chain shifted in 646 s
    SCAN SHIFT PASS
    flat_timing: func  SS  setup WNS     15.4 ps  TNS        0.0 ps  hold WNS     28.8 ps  TNS        0.0 ps
    flat_timing: func  FF  setup WNS    324.2 ps  TNS        0.0 ps  hold WNS      1.4 ps  TNS        0.0 ps
    flat_timing: shift SS  setup WNS    693.9 ps  TNS        0.0 ps  hold WNS     31.7 ps  TNS        0.0 ps
    flat_timing: shift FF  setup WNS    839.7 ps  TNS        0.0 ps  hold WNS      7.2 ps  TNS        0.0 ps
    clock_skew: skew 53.9 ps (limit 100), insertion 427.1 ps (limit 595)
    clock_skew: skew 59.8 ps (limit 100), insertion 321.1 ps (limit 595)
    PORT BUDGETS PASS: 224 copy figures within their group's budget, scan_en shown but not judged

The scan shift check flushed 8 of 8 slice chains and 36 of 36 chains of the
ECO'd top. The flat checks took 236 s, 151 s and 281 s with their sessions
side by side, beside the released top's whole run.

The port budget table on the whole run's netlist and extraction gives the
same figures as the ECO stage's own extraction gave in quadrant_eco1_1, for
every row that missed before (outside delay / flat slack, ps):

.. list-table::
   :header-rows: 1

   * - mode
     - copy
     - group
     - check
     - budget
     - before
     - after
   * - func
     - u_slice1
     - l2 inputs
     - setup at SS
     - 665
     - 676.9 / 78.2
     - 650.6 / 104.5
   * - func
     - u_slice2
     - scan inputs
     - setup at SS
     - 721
     - 723.4 / 120.0
     - 705.5 / 120.0
   * - func
     - u_slice0
     - rst_n input
     - hold at FF
     - 40
     - 38.2 / 55.8
     - 45.2 / 62.8
   * - func
     - u_slice0
     - reg outputs
     - hold at FF
     - -38
     - -48.5 / 14.9
     - -35.5 / 15.1
   * - func
     - u_slice0
     - dout outputs
     - hold at FF
     - -32
     - -41.2 / 6.8
     - -28.6 / 16.3
   * - func
     - u_slice3
     - dout outputs
     - hold at FF
     - -32
     - -35.8 / 15.3
     - -29.4 / 18.4
   * - shift
     - u_slice1
     - l2 inputs
     - setup at SS
     - 665
     - 674.4
     - 648.1
   * - shift
     - u_slice0
     - rst_n input
     - hold at FF
     - 40
     - 35.5 / 55.8
     - 42.5 / 62.8
   * - shift
     - u_slice0
     - reg outputs
     - hold at FF
     - -38
     - -45.8 / 14.9
     - -32.8 / 15.1

The "before" figures come from ``make port-budget-table-released``, on the
released top's whole run (below), and equal quadrant_eco1_1's measurement of
the same top on the flow's own netlist and extraction. ``make
check-port-budget-misses-bad``, which runs the check on that top, failed as
it must::

    PORT BUDGETS FAIL: 9 of 224 copy figures beyond their group's budget
    port_budget_misses: bad input failed as it must

The released top's whole run
----------------------------

``make signoff-quadrant-run`` (``signoff run -j 12 --out
build/signoff/l3_quadrant``), 3,527 s, beside the flat checks and the ECO's
measurement::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS l3_quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are closing_2's within the record's 2% (setup +60.0 ps, hold
+1.4 ps, cell area 6,685 um2).

Hand-off
--------

``make handoff`` then wrote 16 of 16 files of the slice and 11 of 11 of the
top, the top's from the ECO's build folder and from its configuration's
whole run. The ECO'd top's LEF equals the released top's.

Memory
------

Sampled every 20 s: the whole run of the top reached 31.0 GB of the
machine's 47 GB (signoff's own process held 10.5 GB or more throughout, and
one OpenROAD session 12 to 14 GB while the routing and drop checks ran, in
its first 40 minutes),
the ECO's detailed route 25.3 GB, and one flat timing session 2.6 GB. A
whole run of the top beside the ECO's route, as ``make signoff`` at 1c65fcb
would have started them, needs about 56 GB, and two whole runs of the top
side by side up to 62 GB. ``make signoff`` now runs the ECO, the ECO'd top's
whole run and the released top's whole run one after another, with the flat
checks, one at a time, beside the released top's.

Changes from this run
---------------------

- ``make signoff`` runs its steps by ``flow/run_steps.sh``: each step starts
  once the steps that it needs have passed, and is refused, as a failure,
  when one of them failed. The order above follows from memory.
- The port budget measurement (``measure_budgets``, used by the ECO's
  measurement, the table and the budgets' derivation), the flat timing check
  and the clock check run their sessions side by side and read their logs in
  order afterwards; a session that failed or did not run fails the check.
  Each was seen to fail on a missing netlist (``FLAT_QUADRANT_OUT`` at a
  folder that does not exist): FLAT TIMING FAIL, CLOCK SKEW FAIL and PORT
  BUDGETS FAIL, each from all of its sessions.
- runs/signoff.csv holds the ECO configuration's 16 figures from this run.

Not run
-------

``make signoff`` from a clean checkout with an empty build folder, with the
ECO, has still not run from end to end, so release 1.1 is not recorded. A
start at 1c65fcb in another build folder was stopped during the slice's
detailed route, when its route (16 GB) and the ECO's (25 GB) left the machine
7 GB; that commit had no figures of the ECO configuration in
runs/signoff.csv, so its whole run would have failed the record check. The
order of ``flow/run_steps.sh`` has run on dummy steps (one failing, with a
step that needs it refused) and on three of the checks, not on the whole
list.

By closing_2's stage times and this run's (slice flow 6,065 s, top flow
7,619 s, the ECO's stages about 3,000 s alone by estimate against 4,568 s
here on a shared machine, the ECO'd top's whole run 3,870 s, the released
top's 3,527 s and the released table 325 s), a closing run takes about 6.9
hours on a machine of this kind.
