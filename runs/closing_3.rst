Closing run and release 1.1
===========================

``make signoff`` ran in a fresh clone of commit 6c4d21a with an empty build
folder, on a machine of 15 cores and 47 GB about as fast as the one of
closing_1 (the slice's flow took 3,246 s, against 2,969 s there and 6,065 s
in closing_2). It rebuilt both levels from synthesis to GDS and their views,
ran ECO 1 on the top's final database, ran the whole sign-off of the slice,
of the top as its flow builds it and of the ECO'd top, and ran the own checks
on the ECO'd top and both port budget tables. Every step passed, and each of
the three whole runs ended in SIGNOFF PASS in its own step. This is the
closing run of release 1.1.

.. image:: closing_3.png
   :width: 300

::

    signoff: check-four-state            passed in      1 s  FOUR-STATE PASS
    signoff: signoff-slice-flow          passed in   3246 s
    signoff: signoff-quadrant-flow       passed in   3814 s
    signoff: signoff-slice-run           passed in   1225 s
    signoff: signoff-eco1-flow           passed in   1467 s
    signoff: signoff-eco1-run            passed in   1718 s
    signoff: signoff-eco1-views          passed in    147 s
    signoff: check-scan-shift            passed in    324 s  SCAN SHIFT PASS
    signoff: check-slvt                  passed in     10 s  SLVT SHARE PASS
    signoff: check-hold-buffers          passed in      9 s  HOLD BUFFERS PASS
    signoff: check-bumps                 passed in      4 s  BUMP SOURCES PASS
    signoff: signoff-quadrant-run        passed in   1651 s
    signoff: check-flat-timing           passed in    128 s  FLAT TIMING PASS
    signoff: check-clock-skew            passed in     81 s  CLOCK SKEW PASS
    signoff: port-budget-table           passed in    161 s  PORT BUDGETS PASS: 224 copy figures within their group's budget, scan_en shown but not judged
    signoff: port-budget-table-released  passed in    131 s  PORT BUDGETS FAIL: 8 of 224 copy figures beyond their group's budget
    signoff: 12040 s in all, logs in build/signoff/steps
    16 passed, 0 failed

(The flows' and whole runs' lines end in their logs' last line, a make
command, which is left out here.)

The last step records the top as its flow builds it, before the ECO, and
passes when its table can be made. Its failure line is the expected verdict
on that top, and it is the "before" of the table below.

The locked limits were not beside the clone when the slice's whole run
started, so that run's lock check had nothing to compare and printed N/A
(29 passed). They were put beside it before the two whole runs of the top,
whose lock checks passed, and the slice's release run below passed its lock
check as well.

Whole runs and release runs
---------------------------

The whole runs of ``make signoff`` gave::

    SIGNOFF PASS l3_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS l3_quadrant_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS l3_quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's run includes the 22 faults of ``signoff/l3_slice.toml``, those
of review rows R29, R31 and R33 among them, each caught by its bench run.
The ECO'd top's frozen check against the released top's database passed
all six of its items (ports, pins, pin order, outline, logic and clock tree,
each with no change) and gave 21 cells added, none removed, 4 resized, none
moved and 50 nets rerouted.

``signoff run --release`` then ran on the same databases in the same
checkout, the slice's beside the top's flow and the ECO'd top's after
``make signoff`` had ended::

    signoff run -j 6 --release --out build/signoff/l3_slice_release signoff/l3_slice.toml
    SIGNOFF PASS l3_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff run -j 12 --release --out build/signoff/l3_quadrant_eco1_release -D slice_views=build/l3_slice/views signoff/l3_quadrant_eco1.toml
    SIGNOFF PASS l3_quadrant_eco1: 31 passed; not applicable: antenna, rebuilt, faults

So release 1.1 is the design at commit 6c4d21a: the slice as in release
1.0, and the top as its flow builds it with ECO 1 on its routed database,
signed off in the func and shift modes at SS, TT and FF.

The released top and the ECO'd top differ only by the ECO's 21 cells, so
their whole runs gave the same figures but for area, cells and wire:

.. list-table::
   :header-rows: 1

   * - figure
     - l3_slice
     - l3_quadrant_eco1 (released 1.1)
     - l3_quadrant (as its flow builds it)
   * - setup, SS, extracted
     - +15.4 ps
     - +67.5 ps
     - +67.5 ps
   * - hold, FF, extracted
     - +4.4 ps
     - +2.6 ps
     - +2.6 ps
   * - worst slew, limit 320 ps
     - 307 ps at FF
     - 248 ps at SS
     - 248 ps at SS
   * - static IR drop, VDD and VSS
     - 0.42% and 0.45% (limit 0.5%)
     - 0.85% and 0.84% (limit 1.5%)
     - 0.85% and 0.84%
   * - power on the workload, TT
     - 68.56 mW
     - 291.8 mW
     - 291.8 mW
   * - cells at synthesis
     - 27,213
     - 20,555
     - 20,555
   * - cells placed and routed
     - 29,328
     - 36,485
     - 36,464
   * - cell area
     - 4,538.9 um2
     - 6,696.3 um2
     - 6,694.8 um2
   * - wire length
     - 299,008 um
     - 566,557 um
     - 566,551 um
   * - timed endpoints
     - 24,318
     - 42,008
     - 42,008
   * - coverage, lines and branches
     - 99.1% and 98.6%
     - 99.1% and 98.7%
     - 99.1% and 98.7%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC markers in judged rules
     - 0 (66 of 330 windows)
     - 0 (329 of 1,645 windows)
     - 0 (329 of 1,645 windows)

Builds
------

The slice equals closing_2's: the slice's whole run gave the same figures
to the last digit (setup +15.4 ps, hold +4.4 ps, 4,538.9 um2, 299,008 um of
wire, 24,318 timed endpoints). The sha256 of its ``6_final.def`` is
e51358dc, for comparison with later builds.

The top's flow took 3,814 s: placement 74 s, the tree 558 s, global and
detailed route 2,745 s, and ECO, final report, GDS and views 363 s together.
Its repair at global route ended at 45.7 ps of setup and 4,472 hold buffers,
and the routed top read::

    slice clock pins u_slice0 198.0, u_slice1 198.3, u_slice2 195.1, u_slice3 192.9, spread 5.4 ps
    spine flops 9683, 365.7 to 417.4 ps, mean 393.9 ps, window 51.7 ps, target 384.0 ps
    slice clock pins u_slice0 149.7, u_slice1 149.8, u_slice2 146.7, u_slice3 144.9, spread 4.9 ps
    spine flops 9683, 258.0 to 298.0 ps, mean 280.9 ps, window 40.0 ps, target 281.9 ps
      setup at SS: worst slack 67.5 ps, TNS 0.0 ps, 0 endpoints failing at any corner
      hold at FF: worst slack 2.6 ps, TNS 0.0 ps, 0 endpoints failing at any corner

These are closing_1's figures, line for line, and its port budget table's
functional rows match this run's released table to 0.1 ps. closing_1 and the
build of commit bc0a86c ran on machines as fast as this one, while closing_2
and the ECO's earlier runs, whose top repaired to 42.6 ps and 4,332 hold
buffers, ran on machines about half as fast. So the top that the flow builds
depends on the kind of machine, and this closing run's top is the faster
kind's. Within a kind it is not fixed either: two builds of the same scripts
on the slower kind mirrored 11,273 and 11,270 cells in detailed placement
(``DPL-0020``) and went on to different databases, against 11,276 here. The
flow stays as released, since it is the contract, and the ECO finds its work
on each build by query.

ECO 1
-----

The ECO's measurement of the top as built, on the flow's own extraction,
found eight rows beyond their budgets and four more within 3 ps of them::

    func u_slice1 l2 inputs -max 669.7 ps against 665 ps, beyond, worst pin l2_valid
    func u_slice0 reg outputs -min -39.2 ps against -38 ps, beyond, worst pin reg_rdata[25]
    func u_slice0 rst_n inputs -min 32.2 ps against 40 ps, beyond, worst pin rst_n
    func u_slice0 dout inputs -min 17.5 ps against 20 ps, beyond, worst pin dout_credit
    shift u_slice1 presp outputs -max 386.3 ps against 380 ps, beyond, worst pin presp_nack
    shift u_slice1 l2 inputs -max 667.2 ps against 665 ps, beyond, worst pin l2_valid
    shift u_slice0 rst_n inputs -min 29.5 ps against 40 ps, beyond, worst pin rst_n
    shift u_slice0 dout inputs -min 14.8 ps against 20 ps, beyond, worst pin dout_credit
    func u_slice0 dout outputs -min -30.2 ps against -32 ps, within but inside the margin, worst pin dout_data[59]
    func u_slice3 dout outputs -min -29.5 ps against -32 ps, within but inside the margin, worst pin dout_data[67]
    func u_slice1 presp outputs -max 383.7 ps against 385 ps, within but inside the margin, worst pin presp_nack
    shift u_slice0 reg outputs -min -36.5 ps against -38 ps, within but inside the margin, worst pin reg_rdata[25]
    before the ECO: 8 rows beyond their budgets

The same eight rows, with the same figures, are beyond in the released
table on the released top's whole run (below), so the flow's extraction and
sign-off's agree on them.

Its cause report (``build/l3_quadrant_eco1/reports/eco_causes.rpt``) gives
for each row the top's part of the path and the spine register's clock
against its aim:

::

    func u_slice1 l2 inputs -max at SS: 669.7 ps against 665 ps, worst pin l2_valid
    top's part 541.3 ps: cells 401.5 ps, wires 139.8 ps, through BUFx3_ASAP7_75t_SL wire7034, BUFx4f_ASAP7_75t_L wire7033, ... BUFx16f_ASAP7_75t_R wire3796
    spine register g_l2_link[1].u_stage.l2_valid$_SDFFE_PN0P_: clock at 384.8 ps, aim 385.9 ps (-1.1 ps), slice pin's clock at 198.3 ps
    func u_slice0 reg outputs -min at FF: -39.2 ps against -38 ps, worst pin reg_rdata[25]
    top's part 0.1 ps: cells 0.0 ps, wires 0.1 ps, through no cell
    spine register g_station[0].u_station.bus_rdata[25]$_DFF_P_: clock at 282.0 ps, aim 287.3 ps (-5.4 ps), slice pin's clock at 149.7 ps
    func u_slice0 rst_n inputs -min at FF: 32.2 ps against 40 ps, worst pin rst_n
    top's part 13.5 ps: cells 11.0 ps, wires 2.5 ps, through INVx4_ASAP7_75t_R _28287_
    spine register g_station[3].u_station.slice_rst_n$_DFF_P_: clock at 271.9 ps, aim 284.0 ps (-12.1 ps), slice pin's clock at 149.7 ps
    func u_slice0 dout inputs -min at FF: 17.5 ps against 20 ps, worst pin dout_credit
    top's part 10.0 ps: cells 9.6 ps, wires 0.4 ps, through INVx1_ASAP7_75t_R _17627_
    spine register u_switch.dout_credit[0]$_SDFF_PN0_: clock at 266.8 ps, aim 292.8 ps (-26.0 ps), slice pin's clock at 149.7 ps
    shift u_slice1 presp outputs -max at SS: 386.3 ps against 380 ps, worst pin presp_nack
    top's part 317.7 ps: cells 286.0 ps, wires 31.7 ps, through BUFx3_ASAP7_75t_L wire4500, ... AND2x2_ASAP7_75t_R _27958_
    spine register g_station[1].u_station.presp_nack$_SDFF_PN0_: clock at 379.8 ps, aim 391.2 ps (-11.3 ps), slice pin's clock at 198.3 ps

The shift rows of the l2 inputs, rst_n and dout_credit are the same paths as
the functional ones. The -max rows lose their time in the top's data path,
in drive and in long wires between repeaters. The l2_valid path runs
through eight repeaters, an inverter and two more buffers, and 541.3 ps of
it is the top's. Their
launching clocks are on their aim or early, so the clock is not the cause.
The -min rows are short paths. The reg outputs reach their ring station
register through no cell at all, and rst_n and dout_credit come through one
inverter from spine registers clocked 12.1 and 26.0 ps early at FF against
their aim. The fix in every row is delay or drive on the data path, and the
clock tree stays as built. The ECO's repair picked four threshold-voltage
swaps for the -max rows and 21 hold buffers for the -min rows.

One round set exceptions on 24 pins, swapped four cells to a faster
threshold voltage for setup and added 21 hold buffers. The router went from
77 violations in its first pass to none in its second::

    exceptions on 24 pins
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 21 hold buffers.
    ECO: 25 cells new or changed, 50 nets rerouted
    [INFO DRT-0199]   Number of violations = 77.
    [INFO DRT-0199]   Number of violations = 0.

The ECO's stages took 1,467 s (measurement 166 s, the ECO with its route
1,249 s), and its views 144 s.

Port budgets before and after
-----------------------------

``make port-budget-table-released`` measured the top as its flow builds it
(the released top's whole run) and ``make port-budget-table`` the ECO'd top
(the ECO configuration's whole run), each flat with the slice's whole run.
Every row beyond a budget before the ECO, and every row within 3 ps of one
before or after:

.. list-table::
   :header-rows: 1

   * - copy, group, check
     - budget
     - before
     - after
     - flat slack after
   * - func u_slice1 l2 inputs, -max at SS
     - 665 ps
     - 669.7 ps, beyond
     - 636.0 ps
     - +119.2 ps
   * - func u_slice0 rst_n, -min at FF
     - 40 ps
     - 32.2 ps, beyond
     - 54.2 ps
     - +71.8 ps
   * - func u_slice0 reg outputs, -min at FF
     - -38 ps
     - -39.2 ps, beyond
     - -34.4 ps
     - +23.5 ps
   * - func u_slice0 dout inputs, -min at FF
     - 20 ps
     - 17.5 ps, beyond
     - 27.5 ps
     - +67.2 ps
   * - shift u_slice1 l2 inputs, -max at SS
     - 665 ps
     - 667.2 ps, beyond
     - 633.4 ps
     - +9,119.2 ps
   * - shift u_slice1 presp outputs, -max at SS
     - 380 ps
     - 386.3 ps, beyond
     - 374.5 ps
     - +9,340.2 ps
   * - shift u_slice0 rst_n, -min at FF
     - 40 ps
     - 29.5 ps, beyond
     - 51.6 ps
     - +71.8 ps
   * - shift u_slice0 dout inputs, -min at FF
     - 20 ps
     - 14.8 ps, beyond
     - 24.8 ps
     - +67.2 ps
   * - func u_slice0 dout outputs, -min at FF
     - -32 ps
     - -30.2 ps
     - -27.9 ps
     - +19.8 ps
   * - func u_slice3 dout outputs, -min at FF
     - -32 ps
     - -29.5 ps
     - -28.8 ps
     - +21.8 ps
   * - func u_slice1 presp outputs, -max at SS
     - 385 ps
     - 383.7 ps
     - 371.9 ps
     - +340.2 ps
   * - shift u_slice0 reg outputs, -min at FF
     - -38 ps
     - -36.5 ps
     - -31.7 ps
     - +23.5 ps

After the ECO all 224 judged figures lie within their budgets. The least
room is 3.2 ps, on u_slice3's dout outputs at FF. The ECO takes the pins
within 3 ps of their budget, and in this group that was dout_data[67]
(-29.5 ps before, 2.5 ps of room). The group's worst pin after it is
dout_data[66], at -28.8 ps before and after, which lay 3.2 ps from the
budget and so outside the ECO's margin. scan_en is shown in both tables and
not judged, since every mode holds it constant.

Own checks
----------

On the ECO'd top's whole run's netlist and extraction with the slice's, and
on both final databases::

    flat_timing: func  SS  setup WNS     15.4 ps  TNS        0.0 ps  hold WNS     27.5 ps  TNS        0.0 ps
    flat_timing: func  FF  setup WNS    316.5 ps  TNS        0.0 ps  hold WNS      2.6 ps  TNS        0.0 ps
    flat_timing: shift SS  setup WNS    695.7 ps  TNS        0.0 ps  hold WNS     31.1 ps  TNS        0.0 ps
    flat_timing: shift FF  setup WNS    839.6 ps  TNS        0.0 ps  hold WNS      7.7 ps  TNS        0.0 ps
    clock_skew: quadrant, SS, clk_core, 30283 sinks (64 SRAM clock pins), parasitics extracted; extracted
    clock_skew: spine      9683 sinks, latency   373.0 to   425.0 ps
    clock_skew: u_slice0   5150 sinks, latency   378.6 to   419.5 ps
    clock_skew: u_slice1   5150 sinks, latency   378.9 to   419.9 ps
    clock_skew: u_slice2   5150 sinks, latency   375.6 to   416.5 ps
    clock_skew: u_slice3   5150 sinks, latency   373.3 to   414.3 ps
    clock_skew: earliest 373.0 ps at g_station[3].u_station.dout_data[56]$_DFF_P_/CLK
    clock_skew: latest 425.0 ps at g_l2_link[0].u_pin_req.g_data.data_q[50]$_DFF_P_/CLK
    clock_skew: skew 52.0 ps (limit 100), insertion 425.0 ps (limit 595)
    clock_skew: quadrant, FF, clk_core, 30283 sinks (64 SRAM clock pins), parasitics extracted; extracted
    clock_skew: skew 59.9 ps (limit 100), insertion 321.1 ps (limit 595)
    slvt_share: l3_slice (build/l3_slice/6_final.odb): 29328 cells, LVT 8022, RVT 18000, SLVT 3306
    slvt_share: SLVT 11.3% of cells, limit 35%
    slvt_share: l3_quadrant (build/l3_quadrant_eco1/6_final.odb): 36483 cells, LVT 16637, RVT 14954, SLVT 4892
    slvt_share: SLVT 13.4% of cells, limit 35%
    hold_buffers: l3_slice (build/l3_slice/6_final.odb): 1261 hold buffers, 128.7 um2 of 4538.9 um2 of standard cells
    hold_buffers: 2.84% of cell area, limit under 10%
    hold_buffers: l3_quadrant (build/l3_quadrant_eco1/6_final.odb): 4493 hold buffers, 327.5 um2 of 6696.2 um2 of standard cells
    hold_buffers: 4.89% of cell area, limit under 10%
    scan_shift: l3_slice: every chain shifted in 8 s
    scan_shift: l3_quadrant: CHAIN 35 length 86 PASS: pattern out after exactly 86 shifts, true
    scan_shift: l3_quadrant: every chain shifted in 269 s
    four_state: 12 control outputs checked on 558 clk_core cycles after reset, 0 unknown samples
    bump_sources: 1539 VDD and 1458 VSS points of signoff/l3_quadrant.bumps.toml against build/l3_quadrant_eco1/6_final.odb, 0 off their straps

The worst hold path at FF (+2.6 ps) is a spine path, from ring station 1's
dout register into the data switch's dout buffer, and the worst setup path
(+15.4 ps) lies inside each slice, as in closing_1. The slice tree's own
skew, which these steps leave out, is slice_route_7's (41.0 ps against the
plan's 40 ps), since the slice is the same.

Hand-off views
--------------

``make handoff`` in the same clone, after ``make signoff``, wrote every view
from this build, the top's from ECO 1's build folder and its
configuration's whole run::

    handoff: l3_slice: 16 of 16 files in build/handoff/l3_slice
    handoff: l3_quadrant: 11 of 11 files in build/handoff/l3_quadrant

Open
----

Two clock budgets of the plan stay in signoff/pending, each with its
attempts: the slice tree's own skew (41.0 ps against 40 ps, the slice being
slice_route_7's) and the spine's clock window (51.7 ps at SS on the routed
top, as in closing_1, against 40 ps). The flat skew that both serve is
52.0 ps against the specification's 100 ps. The row port_budget_table
leaves signoff/pending with this run.

Not run: ``signoff run --release`` of the top as its flow builds it
(``signoff/l3_quadrant.toml``), since release 1.1 hands over the ECO'd top.
That top's whole run in ``make signoff`` passed.

Earlier attempt
---------------

An earlier closing run, of commit cc01bec on a machine of the slower kind,
passed every step up to the ECO configuration's whole run (SIGNOFF PASS
l3_quadrant_eco1, 31 passed, frozen check 20 cells added, 5 resized, 50 nets
rerouted), and stopped at the end of its session before the released top's
whole run, the flat checks and both tables. Its slice equalled closing_2's
byte for byte, and its top was a third one, with nine rows beyond before the
ECO (u_slice1's l2 inputs at 668.4 ps against 665 ps and u_slice0's rst_n at
31.1 ps against 40 ps among them), which its ECO met by its own estimate. Its
build folder did not survive to this run, so nothing of it is reused here.
