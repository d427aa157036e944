Closing run and release 1.2
===========================

``make signoff`` ran in a fresh clone of commit c6c9e29 with an empty build
folder and the locked limits beside the clone from the start, on a machine
of 15 cores and 47 GB of the faster kind (the slice's flow took 3,401 s,
against 3,246 s in closing_3). Commit c6c9e29 runs the top's cell mirroring
in a session of its own, so that the top's flow repeats (repeat_1); nothing
else in the flow changed. The run rebuilt both levels from synthesis to GDS
and their views, ran ECO 1 on the top's final database by query, ran the
whole sign-off of the slice, of the top as its flow builds it and of the
ECO'd top, and ran the own checks on the ECO'd top and both port budget
tables. This is the closing run of release 1.2.

.. image:: closing_4.png
   :width: 300

::

    signoff: check-four-state            passed in      1 s  FOUR-STATE PASS
    signoff: signoff-slice-flow          passed in   3401 s
    signoff: signoff-quadrant-flow       passed in   4023 s
    signoff: signoff-slice-run           passed in   1307 s
    signoff: signoff-eco1-flow           passed in   1759 s
    signoff: signoff-eco1-run            passed in   2267 s
    signoff: signoff-eco1-views          passed in    192 s
    signoff: check-scan-shift            passed in    450 s  SCAN SHIFT PASS
    signoff: check-slvt                  passed in     13 s  SLVT SHARE PASS
    signoff: check-hold-buffers          passed in     11 s  HOLD BUFFERS PASS
    signoff: check-bumps                 passed in      4 s  BUMP SOURCES PASS
    signoff: signoff-quadrant-run        passed in   2089 s
    signoff: check-flat-timing           passed in    167 s  FLAT TIMING PASS
    signoff: check-clock-skew            passed in    106 s  CLOCK SKEW PASS
    signoff: port-budget-table           passed in    212 s  PORT BUDGETS PASS: 224 copy figures within their group's budget, scan_en shown but not judged
    signoff: port-budget-table-released  passed in    182 s  PORT BUDGETS FAIL: 8 of 224 copy figures beyond their group's budget
    signoff: 13730 s in all, logs in build/signoff/steps
    16 passed, 0 failed

(The flows' and whole runs' lines end in their logs' last line, a make
command, which is left out here.) A second build of the same commit ran
beside it on the same machine (below), so the steps' times include that
load.

The last step records the top as its flow builds it, before the ECO, and
passes when its table can be made. Its failure line is the expected verdict
on that top, and it is the "before" of the ECO.

Whole runs
----------

::

    SIGNOFF PASS l3_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS l3_quadrant_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS l3_quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each whole run's lock check passed (l3_slice and l3_quadrant 2 of 2 items,
l3_quadrant_eco1 1 of 1), so all three were judged against the locked
limits. The slice's run includes its 22 faults, each caught by its bench
run. The ECO'd top's frozen check
against the top as its flow builds it passed all six of its items (ports,
pins, pin order, outline, logic and clock tree, each with no change) and
gave 21 cells added, none removed, 4 resized, none moved and 50 nets
rerouted.

``signoff run --release`` of the slice ran on the same databases in the
same checkout, beside the ECO::

    signoff run -j 6 --release --out build/signoff/l3_slice_release signoff/l3_slice.toml
    SIGNOFF PASS l3_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and that of the ECO'd top after ``make signoff`` had ended::

    signoff run -j 12 --release --out build/signoff/l3_quadrant_eco1_release -D slice_views=build/l3_slice/views signoff/l3_quadrant_eco1.toml
    SIGNOFF PASS l3_quadrant_eco1: 31 passed; not applicable: antenna, rebuilt, faults

``signoff run --release`` of the top before the ECO was not run, since
release 1.2 hands over the ECO'd top; its whole run in ``make signoff``
passed.

Figures against release 1.1
---------------------------

The slice is release 1.1's, byte for byte in its final DEF (e51358dc), its
views and its whole run's netlist. The top differs from release 1.1's in its
placement: 11,278 cells mirrored, against 11,276. Every figure of the ECO'd
top that release 1.1's record gives is the same here to its last digit but
the wire length:

.. list-table::
   :header-rows: 1

   * - figure of the ECO'd top
     - closing_4 (release 1.2)
     - closing_3 (release 1.1)
   * - setup, SS, extracted (whole run)
     - +67.5 ps
     - +67.5 ps
   * - hold, FF, extracted (whole run)
     - +2.6 ps
     - +2.6 ps
   * - cells placed and routed
     - 36,485
     - 36,485
   * - cell area
     - 6,696.3 um2
     - 6,696.3 um2
   * - wire length
     - 566,555 um
     - 566,557 um
   * - flat skew over both levels, SS and FF
     - 52.0 ps and 59.9 ps
     - 52.0 ps and 59.9 ps
   * - insertion, SS and FF
     - 425.0 ps and 321.1 ps
     - 425.0 ps and 321.1 ps
   * - spine clock window at SS and FF (the flow's extraction)
     - 51.7 ps and 40.0 ps
     - 51.7 ps and 40.0 ps
   * - hold buffers
     - 4,493, 4.9% of cell area
     - 4,493, 4.9%
   * - SLVT share
     - 13.4% of cells
     - 13.4%
   * - static IR drop, worst rail
     - 0.85%
     - 0.85%
   * - power on the workload, TT
     - 291.8 mW
     - 291.8 mW
   * - flat timing, func: setup at SS, hold at FF
     - +15.4 ps, +2.6 ps
     - +15.4 ps, +2.6 ps
   * - flat timing, shift: hold at FF
     - +7.7 ps
     - +7.7 ps
   * - ECO 1: rows beyond before it
     - 8 (4 functional, 4 shift)
     - 8, the same rows and figures
   * - ECO 1: cells added, resized, moved, removed; nets rerouted
     - 21, 4, 0, 0; 50
     - 21, 4, 0, 0; 50
   * - port budget check: figures within, least room
     - 224 of 224, 3.2 ps (u_slice3 dout outputs, hold at FF)
     - 224 of 224, 3.2 ps, the same row

ECO 1 found its rows by query on this build, and they were release 1.1's
eight rows with the same figures (u_slice1 l2 inputs 669.7 ps against 665
ps, u_slice0 rst_n 32.2 ps against 40 ps, reg outputs -39.2 ps against -38
ps, dout_credit 17.5 ps against 20 ps, and their shift rows). It set
exceptions on 24 pins, swapped four cells to a faster threshold voltage and
added 21 hold buffers; the router went from 77 violations in its first pass
to none. This run's port budget table differs from release 1.1's in 34 of
its 224 judged figures, by at most 0.5 ps, and none of those lies within
7 ps of its budget.

Two builds and their stage hashes
---------------------------------

A second build of c6c9e29 ran ``make quadrant-eco1`` in another clean clone
on the same machine, started at the same minute as this run. Its build
folder began with only release 1.1's slice files that the top reads (views,
tree and placement databases, GDS, and the slice whole run's netlist and
extraction), which this run's slice then reproduced, so the two tops began
from the same inputs; repeat_1 gives the reasons and the finding before the
fix. ``make stage-hashes`` in each gave, as the first 16 hex digits of the
sha256 of each database, and of the DEF and Verilog netlist written from it:

::

    stage                      database         DEF              netlist          second build
    slice_1_synth              4646cafb20c7e1bd 114707235aa2d31d 64dec94e7063beb3 not built there
    slice_2_floorplan          d2e0cac457dde3ae 8fbb9904be604ca9 4bf0d1c472f16524 not built there
    slice_2_pdn                b8b7bf382fe182d2 ad3bfe117d4f7fb8 4bf0d1c472f16524 not built there
    slice_3_place              42fe37cf08a681ee ad6b023105b77b6a b4b4020ac4aa744e same (copied from release 1.1)
    slice_4_cts                c56d1822fcecdffb a6a8d2b2e5a88ffe 2b37a74714a82409 same (copied from release 1.1)
    slice_5_1_grt              8a1ede21ac614d94 e737a62174bcba8d 1f2ded5a86d74114 not built there
    slice_5_route              22c2c50322e74a22 8ad709cc8ec23a7b 1f2ded5a86d74114 not built there
    slice_5_2_eco              22c2c50322e74a22 8ad709cc8ec23a7b 1f2ded5a86d74114 not built there
    slice_6_final              598a614c219d97bc e51358dc29d4e5f8 480dd06d6be12278 not built there
    slice_view_l3_slice.lef    54b3f49452d0d6e6 -                -                same (copied from release 1.1)
    slice_view_l3_slice_SS.lib 9fed7671faec9141 -                -                same (copied from release 1.1)
    slice_view_l3_slice_TT.lib 3639e8f4fb33b1d1 -                -                same (copied from release 1.1)
    slice_view_l3_slice_FF.lib 77bf6283cbd6c07c -                -                same (copied from release 1.1)
    quadrant_1_synth           896207c563ebdf38 -                -                same
    quadrant_2_floorplan       8823761cd88f21dc c5884d2484620383 ce601998a012f7d7 same
    quadrant_3_pdn             9898f56e53c45b93 acfacb4ba35aaf4a ce601998a012f7d7 same
    quadrant_4_place_legal     625293037fb0959a ecade3ca465ce5c8 fc0ca142918889fa same
    quadrant_4_place           d62726d58471a7f6 0e7cb7914e9df52e fc0ca142918889fa same
    quadrant_4_cts             cdcbaadd9753c0c0 1a799ee234847a35 e0f22204ac0c52ff same
    quadrant_5_1_grt           30226686c17af44a 80ed23852893e4b9 899a72d81f61db30 same
    quadrant_5_route           b1294f60a5e21703 980fceabe22301c3 899a72d81f61db30 same
    quadrant_5_2_eco           b1294f60a5e21703 980fceabe22301c3 899a72d81f61db30 same
    quadrant_6_final           27c71aeeb9e7e02f ec8c2fe59069d8ef 7f0b4ad655a46716 same
    eco1_6_final               7d5b2e3e01a58ed4 4534523cf8469601 26e954748e133e7d same

Every stage of the top, from synthesis through ECO 1's final database,
agrees between the two builds in its database, DEF and netlist. The slice's
stages agree with release 1.1's build in their DEF and netlist at every
stage (final DEF e51358dc), and in their databases up to the clock tree.
From global route on, the slice's databases differ from release 1.1's, and
two more runs here of the slice's global route stage from this run's tree
database gave two more databases, all with the same DEF, netlist, route
guides and preferred pin access points, and equal logs. What else differs
in them is not traced; detailed routing gives the same DEF from each.

Hand-off
--------

``make handoff`` in the same checkout then wrote the views of both levels
from this run's databases and whole runs::

    handoff: l3_slice: 16 of 16 files in build/handoff/l3_slice
    handoff: l3_quadrant: 11 of 11 files in build/handoff/l3_quadrant

``make signoff`` took 13,730 s from its first step to its last, against
12,040 s in closing_3; the second build and the release runs beside it took
part of the machine.
