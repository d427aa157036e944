Closing run of the hit-bound repair
===================================

The steps of ``make signoff`` ran in a fresh clone with an empty build folder
and the locked limits beside the clone, on a machine of 15 cores and 47 GB,
with ``SIGNOFF_RECORD=--record``. They rebuilt both levels from synthesis to
GDS and their views, ran the whole sign-off of the slice, ran ECO 1 on the
top's routed database by query, ran the whole sign-off of the ECO'd top and
of the top as its flow builds it, and ran the own checks on the ECO'd top and
both port budget tables. The RTL is that of commit 06c3295: a younger L2
request wins by the lost-once rule again and counts a cycle that it loses
behind an older request (R46). The whole runs of the slice, the ECO'd top
and the top as built gave SIGNOFF PASS, and every own check passed.

The steps ran in two parts, each with the project's make targets, because the
bench changed while the slice's flow ran:

* The slice's flow (``make slice-views``) started at commit 06c3295 at
  06:40. The checkout moved to 6083cd7 while it ran, and to 9f68629 while
  the top's flow ran, for bench cases, documents and a fault, with no change
  to the RTL, the flow or any file that a stage's key reads.
* The sign-off bench of 6083cd7, run beforehand with ``signoff run --only``,
  no longer failed the fault r5_no_tag_sweep: core_reset had caught the
  missing sweep only when its random traffic met a line held before the
  reset, and the changed arbitration moved that traffic. Commit 9f68629
  made the case read a kept line in every slice after the sweep.
* At 08:02, with the slice's views done, the top's flow started by hand
  (``make quadrant-views``), and at 08:18 the slice's whole run
  (``make signoff-slice-run``) beside it, as ``make signoff`` orders them.
* At 09:35, with the top's views done, ``make signoff`` ran the remaining
  thirteen steps with its own step list narrowed to them
  (``SIGNOFF_STEPS``, ``SIGNOFF_NEEDS`` and ``SIGNOFF_STEPS_DIR`` on the
  command line), in the same order and with the same needs.

.. image:: closing_7.png
   :width: 300

::

    06:40 make slice-views starts (commit 06c3295)
    07:57 make slice-views ends
    08:02 make quadrant-views starts (commit 6083cd7)
    08:18 make signoff-slice-run starts (commit 9f68629 from here on)
    08:39 make signoff-slice-run ends: SIGNOFF PASS l3_slice
    09:35 make quadrant-views ends
    run_steps: 09:35:24 check-four-state starts
    run_steps: 09:35:24 signoff-eco1-flow starts
    run_steps: 10:05:35 signoff-eco1-run starts
    run_steps: 10:44:52 signoff-quadrant-run starts
    run_steps: 10:44:52 check-flat-timing starts
    run_steps: 10:47:27 check-clock-skew starts

    SIGNOFF PASS l3_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS l3_quadrant_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS l3_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    13 passed, 0 failed

The slice
---------

.. image:: closing_7_slice.png
   :width: 160

The slice's flow ran in 77 minutes to its views. Global route ended 3.6 ps
short of setup on one endpoint, and the routed slice 0.9 ps short on two in
the flow's extraction, with hold at +0.7 ps. The ECO stage changed 16 cells
and rerouted 37 nets with no violation, for +8.1 ps setup and +0.9 ps hold::

    ECO: 0 input buffers, 16 cells new or changed, 37 nets rerouted

The whole run passed every check::

    SIGNOFF PASS l3_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its worst hold path is the write enable of a data SRAM,
``u_data_array.sram_write_q[3]`` to ``g_sram[3]``'s ``we_in``, at +0.87 ps at
FF, against +4.6 ps in closing_6. The slice's tree came out with 44.5 ps of
skew against the plan's 40 ps budget, where closing_6's had 36.0 ps, and its
port registers -14.4 to +6.7 ps from the mean (signoff/pending).

.. list-table::
   :header-rows: 1

   * - figure (whole run)
     - closing_7
     - closing_6
   * - cells at synthesis
     - 28,241
     - 28,214
   * - cell area
     - 4,885 um2
     - 4,906.1 um2
   * - setup, SS, extracted
     - +8.7 ps
     - +5.6 ps
   * - hold, FF, extracted
     - +0.87 ps (func)
     - +4.6 ps (shift), +7.6 ps (func)
   * - clock skew, SS
     - 44.5 ps
     - 36.0 ps
   * - port register skew
     - 14.4 ps
     - 16.6 ps
   * - worst slew
     - 295 ps at FF (limit 320)
     - 307 ps at SS
   * - wire length
     - 313,560 um
     - 307,208 um
   * - power on the workload, TT
     - 69.23 mW
     - 69.19 mW
   * - static IR drop, VDD and VSS
     - 0.42%, 0.49%
     - 0.43%, 0.46%
   * - bench, gatesim, faults
     - 15 of 15, 24 of 24, 26 of 26
     - 15 of 15, 24 of 24, 25 of 25
   * - coverage, lines and branches
     - 99.0%, 98.4%
     - 99.0%, 98.4%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The slice's surviving mutants are the five of closing_6 (10, 20, 90, 96 and
100), argued in bench_mutants_3. The ECO'd top's are 6, 18 and 108, where 108
is the change of ``l3_data_array.sv:326`` that bench_mutants_3 argues as top
mutant 109.

The top
-------

The top's flow took 93 minutes against this slice's views. Placement ended
with +9.8 ps before mirroring and +16.6 ps after it::

    after mirroring: worst slack 16.6 ps, TNS 0.0 ps (SS, func, placement parasitics, ideal clocks)

.. list-table::
   :header-rows: 1

   * - stage (the flow's reports)
     - setup at SS
     - hold at FF
   * - clock tree, after repair
     - +19.5 ps
     - +8.9 ps
   * - global route, after repair
     - +37.6 ps
     - +9.2 ps
   * - detailed route, extracted
     - -8.8 ps, three endpoints
     - +0.5 ps
   * - ECO stage (7 resized cells, 0 violations)
     - +7.0 ps
     - +3.9 ps

After the ECO stage the four slice clock pins lay within 4.7 ps of each other
at SS and the spine's 10,140 clk_core flops within a window of 30.4 ps (32.4
ps at FF), in the flow's extraction.

ECO 1 (``eco/boundary_timing.tcl``) found 11 rows of slice copies beyond
their port budgets on this top, five in the functional mode and six in
shift, the worst u_slice0's reg and dout hold (-52.6 and -49.5 ps against
-38 and -32 ps) and u_slice2's functional scan inputs (736.4 ps against
721 ps). It set exceptions on 194 pins, swapped nine cells to a faster
threshold voltage, added 245 hold buffers and rerouted 450 nets with no
violation, in 30 minutes::

    before the ECO: 11 rows beyond their budgets
    [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT
    [INFO RSZ-0032] Inserted 245 hold buffers.
    ECO: 254 cells new or changed, 450 nets rerouted

The whole run of ``signoff/l3_quadrant_eco1.toml`` passed every check,
frozen among them: ports, pins, pin order, outline, logic and clock tree
unchanged against the top as its flow built it. Its figures: setup +6.9 ps
at SS, hold +4.1 ps at FF, clock skew 32.4 ps, port register skew 18.4 ps,
worst slew 246 ps, static drop 0.86% VDD and 0.92% VSS, power 294.9 mW,
cell area 6,995.9 um2, 38,378 placed cells and 122,506 over both levels,
coverage 99.0% and 98.6%, mutants 28 of 30 and 19 of 20.

The top as its flow built it, before ECO 1, also gave SIGNOFF PASS in its
whole run (setup +7.0 ps, hold +4.8 ps, 6,978.1 um2 of cells, 38,133 placed
cells). Its slice copies miss 11 port budgets, the same 11 rows that ECO 1
measured on the flow's extraction, which is what ECO 1 is for::

    port_budgets: beyond the budget: func u_slice0 reg output -min at FF -52.6 ps against -38 ps, worst pin reg_rdata[20], flat slack 15.9 ps
    port_budgets: beyond the budget: func u_slice0 dout output -min at FF -49.5 ps against -32 ps, worst pin dout_data[98], flat slack 12.3 ps
    port_budgets: beyond the budget: func u_slice2 scan input -max at SS 736.4 ps against 721 ps, worst pin scan_in[4], flat slack 99.1 ps
    PORT BUDGETS FAIL: 11 of 224 copy figures beyond their group's budget

``make handoff`` then collected 16 files of the slice and 11 of the top.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run
     - FOUR-STATE PASS, 12 control outputs, 0 unknown samples
   * - scan shift
     - SCAN SHIFT PASS, 8 slice chains and 36 quadrant chains
   * - SLVT share
     - slice 10.1%, top 12.4% (limit 35%)
   * - hold buffers
     - slice 2.79%, top 4.92% of cell area (limit 10%)
   * - bump feed points
     - 1,539 VDD and 1,458 VSS points, none off its strap
   * - flat timing, func SS / func FF / shift SS / shift FF
     - setup +6.9 / +315.6 / +688.7 / +834.1 ps, hold +25.6 / +2.9 / +34.2 /
       +2.9 ps
   * - flat clock skew and insertion
     - 51.2 ps and 440.3 ps at SS, 65.6 ps and 343.8 ps at FF
   * - port budget table, ECO'd top
     - PORT BUDGETS PASS, 224 of 224 copy figures within, 1.8 ps the least
       room (u_slice3's dout hold at FF)
   * - port budget table, top before ECO 1
     - 11 of 224 beyond (5 functional, 6 shift), recorded, not failing

The flat hold of +2.9 ps at FF is u_slice2's SRAM write enable, the path that
is the slice's own worst hold at +0.87 ps. The flat skew grew from 43.0 ps to
51.2 ps with the slice's tree, whose skew grew from 36.0 ps to 44.5 ps in
this build of the same flow.

runs/signoff.csv holds the figures that the three whole runs recorded.

Not run or not covered
----------------------

The slice's dout monitor and castout_livelock run only in ``make sim``, and
``make sim`` passed 13 of 13 on 9f68629. ``make model`` ran on 06c3295's tag
pipeline model and on the message model of the send rule (protocol_retry_1,
port_defects_2), not again in this run. No repeat build was made of this
commit, so the stage hashes of repeat_1 are not shown to hold for it.
