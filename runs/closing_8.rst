Closing run of the yield repair
===============================

The steps of ``make signoff`` ran in a fresh clone with an empty build folder
and the locked limits beside the clone, on a machine of 15 cores and 47 GB,
with ``SIGNOFF_RECORD=--record``, for the RTL in which a request that gave way
stops holding back the younger requests of its link once it takes the slot
(R53, port_defects_3). The slice came out of its flow twice with a fault of
the flow's ECO stage, which was mended twice, and the slice of commit f04dd2a
then gave SIGNOFF PASS. The top as its flow builds it gave SIGNOFF PASS at
commit 0a3ef62 once its ECO stage read the extraction ahead of the SDC. ECO 1
on that top was run three times and left 3,769 routing violations each time
it got through its repair, so the ECO'd top has no sign-off and its slice
copies keep 13 figures beyond their port budgets. The design is therefore not
signed off.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - commit
     - what ran
     - outcome
   * - a4e3526
     - ``make signoff``
     - check-four-state failed at once: Icarus elaborates ``l2_wins`` only
       after its declaration, which came after the always block that reads
       it. Stopped, declaration moved (792b73f).
   * - 792b73f
     - ``make signoff``
     - the slice's ECO stage crashed in its setup repair (signal 11 in
       ``Resizer::stitchTrees`` under ``UnbufferMove``). 1249321 leaves
       buffer removal out of that repair.
   * - 1249321, then 402292a
     - ``make signoff`` from the slice's ECO stage, the earlier stages kept
       by their keys; the checkout moved to 402292a (bench) before the
       slice's whole run
     - the slice's whole run failed slew at FF (10 pins of one net, 333 ps
       against 320 ps) and the faults check (s2 no longer failed
       snoop_storm). b3297d7 splits long nets in the ECO stage and names
       model_cases for s2.
   * - b3297d7
     - the slice's ECO stage by hand in a second clone
     - the ECO's detailed route stopped on a pin without an access point
       (DRT-1231). f04dd2a reroutes the nets beside changed cells and starts
       the route over from the guides if it still stops.
   * - f04dd2a
     - the slice's ECO, final and views stages by hand in the second clone,
       to see whether the slice's views change
     - clean route; the views changed by up to 0.1 ps of latency and 0.02 fF
       of pin capacitance, so the top's stages, which key on them, must run
       again
   * - f04dd2a
     - ``make signoff``, from the slice's ECO stage
     - slice SIGNOFF PASS; the top's flow from its floorplan ran on
   * - f04dd2a
     - the same ``make signoff`` went on; it was cut off in the top's views
       stage, and the remaining steps ran again from there
     - the top's flow and ECO 1 passed, and the ECO'd top's whole run failed
       hold at FF: -3.4 ps at 32 of the top's L2-link input registers, where
       the flow's extraction gave +3.6 ps. ad3651b reads the extraction
       ahead of the SDC in the top's ECO, final and views stages and in
       ECO 1.
   * - ad3651b
     - ``make signoff`` from the top's ECO stage
     - the ECO stage now saw 35 hold misses (-5.4 ps) and repaired them.
       ECO 1 stopped in its setup repair, since the resizer could not build
       a station's reset net from its global route (RSZ-0074). a18ad9a made
       ECO 1's global routes again, which did not change that, and 93450f8
       keeps such a net as it is and repairs again.
   * - 93450f8
     - ``make signoff`` from ECO 1
     - the repair ran (432 hold buffers), and the ECO's detailed route
       stopped on a switch flop's D pin beside a new hold buffer (DRT-1231).
       de4f962 routes the nets beside changed cells again and, if the router
       still stops, every net but the clock's.
   * - de4f962
     - ``make signoff`` from ECO 1
     - the router stopped on the same pin with 7,962 nets off; routed again
       with every net but the clock's off, on the kept guides, the top was
       left with 3,770 violations after 64 passes, and the run was stopped.
       b808375 falls back to the top ECO stage's route instead: new global
       routes and every signal wire off.
   * - b808375
     - ``make signoff`` from ECO 1
     - the same stop, then new global routes and the whole top routed again:
       3,769 violations after 64 passes. The stage passed, and the ECO'd
       top's whole run was stopped. 0a3ef62 fails the stage on a route with
       violations.
   * - 0a3ef62
     - the whole run of the top as built, its port budget table, and the
       own checks on the top as built and on its whole run
     - SIGNOFF PASS l3_quadrant; 13 of 224 copy figures beyond their
       budgets; every own check passed

The top's flow of the third attempt, built against the slice's views from
before the slew split, reached its final database (setup +5.0 ps at SS, hold
+4.9 ps at FF in the flow's extraction, after an ECO stage that rerouted every
signal net) and was stopped in its views stage, since its slice views were no
longer the slice's.

The slice
---------

The slice's flow on this RTL gave 28,124 cells at synthesis. Global route
ended with +7.9 ps setup and +14.3 ps hold after repair, and the routed slice
with +2.7 ps and -6.6 ps (one endpoint) in the flow's extraction.

The first ECO stage crashed::

    [INFO RSZ-0094] Found 10 endpoints with setup violations.
    ...  -4.144 |   -20350.9 |       -8.5 |     10 | l2_data_q\[16\]$_DFF_P_/D
    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     6# rsz::UnbufferMove::doMove(sta::Path const*, float)

Removing buffers on a routed database reroutes nets that need nothing, so the
stage now leaves that move out. The next ECO stage changed 10 cells and 22
nets, but the whole run then failed slew::

    fail slew/func/FF: 10 pins over; worst _38209_/A2 0.3333 ns (at most 0.32), _38224_/A2 0.3332 ns (at most 0.32)

The net is a tracker payload enable, a BUFx10 driving 31 loads over about
50 um. Its driver's output slew is 48 ps, and the wire brings it to 333 ps at
the far AOI21 inputs. The flow's extraction gives the same figures, while the
earlier stages, which judge slew on estimated wires, saw no violation. The ECO
stage now lists every net over 300 ps at either corner on the routed slice's
extraction and gives the half of its loads farther from the driver a BUFx4
at their centre. It finds two nets::

    ECO: net net4235 split, 15 of 30 loads behind a new buffer
    ECO: net net4935 split, 37 of 73 loads behind a new buffer

The first route after the split stopped::

    [ERROR DRT-1231] Pin u_tracker.g_payload\[5\].line\[27\]$_DFF_P_/D does not have access point

That pin's net kept its wires beside the changed cells. The stage now also
routes again the nets of every cell within 3 um of a new, resized or moved
cell, and, should the router still stop, every signal net from the guides.
The route then ended with no violation, and the stage gave +1.9 ps setup and
+4.9 ps hold in the flow's extraction.

.. image:: closing_8_slice.png
   :width: 160

The whole run of the slice at f04dd2a passed every check::

    SIGNOFF PASS l3_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its worst setup path is in the data array's write queue
(``u_data_array.queue_head_q[1]`` to ``a_inline[10]``) at +1.9 ps at SS, and
its worst hold the write enable of data SRAM 4 at +4.9 ps at FF. The worst
slew is 285 ps at FF, on a repair buffer's input.

.. list-table::
   :header-rows: 1

   * - figure (whole run)
     - closing_8
     - closing_7
   * - cells at synthesis
     - 28,124
     - 28,241
   * - cell area
     - 4,926.0 um2
     - 4,885.0 um2
   * - setup, SS, extracted
     - +1.9 ps
     - +8.7 ps
   * - hold, FF, extracted
     - +4.9 ps
     - +0.87 ps
   * - clock skew, SS
     - 47.4 ps
     - 44.5 ps
   * - port register skew
     - 21.6 ps at SS, 22.5 ps at FF
     - 14.4 ps
   * - worst slew
     - 285 ps at FF (limit 320)
     - 295 ps at FF
   * - wire length
     - 311,520 um
     - 313,560 um
   * - power on the workload, TT
     - 69.15 mW
     - 69.23 mW
   * - static IR drop, VDD and VSS
     - 0.44%, 0.47%
     - 0.42%, 0.49%
   * - bench, gatesim, faults
     - 15 of 15, 24 of 24, 27 of 27
     - 15 of 15, 24 of 24, 26 of 26
   * - coverage, lines and branches
     - 99.2%, 98.7%
     - 99.0%, 98.4%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The surviving mutants are those of closing_7 (10, 20, 90, 96 and 100). The
slice's tree has 47.4 ps of skew against the plan's budget of 40 ps, and its
port registers lie -19.9 to +22.4 ps from the flops' mean latency in the
flow's extraction, against 10 ps (signoff/pending).

The top
-------

The top's flow against this slice gave these figures in its own reports:

.. list-table::
   :header-rows: 1

   * - stage (the flow's reports)
     - setup at SS
     - hold at FF
   * - placement, after mirroring
     - +16.6 ps
     - \-
   * - clock tree, after repair
     - +8.0 ps
     - +9.4 ps
   * - detailed route, extracted, reference chosen on extraction
     - -8.2 ps, one endpoint
     - -5.4 ps, 35 endpoints
   * - ECO stage (193 cells new or changed, every signal net rerouted, no
       violation)
     - +5.0 ps
     - +3.8 ps

At global route the four slice clock pins lay within 3.4 ps of each other at
SS after rebalancing, with the slice's view giving 186.0 ps of mean latency.

The mean-arrival reference
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO'd top of this RTL failed hold in its whole run::

    fail hold/func/FF: -0.003382 ns (at least 0), l2_2_req_data[17] to g_l2_link[2].u_pin_req.g_data.data_q[18]$_DFF_P_/D; 32 of 21694 endpoints miss, by 0.03323 ns in all

The flow's ECO stage had reported +3.6 ps of hold on the same database. The
top's SDC times every port from the clock arrival of one register, the one
nearest the mean arrival of all registers, which ``at_mean_arrival`` picks
when the SDC is read, on whatever parasitics are loaded then. Sign-off reads
its extraction first. The flow's ECO, final and views stages read the SDC
first, so they chose on no parasitics a register whose extracted arrival at
FF is 278.3 ps, against sign-off's choice at 271.3 ps. Every input then
launched 7 ps later in the flow than in sign-off, and the pin registers of
the L2 links, whose clock arrives at 323.1 ps, looked 7 ps safer for hold.
Timed in one session with the flow's and with sign-off's extraction, the
path gave the same +3.6 ps, so the extraction itself agrees and only the
reference differs. ad3651b reads the extraction ahead of the SDC in those
stages and in ECO 1. The ECO stage then saw 35 hold misses (-5.4 ps) at the
routed top and repaired them, and the top as built gave SIGNOFF PASS.

The route stage's own extracted report still reads the SDC first. It is a
report only, and changing it would rebuild the top's route.

ECO 1
~~~~~

ECO 1 measured 13 rows of slice copies beyond their port budgets on this
top, eight in the functional mode and five in shift, the worst being the
hold of u_slice0's dout and reg outputs (-61.4 and -59.5 ps against -32 and
-38 ps) and of u_slice3's (-57.4 and -57.5 ps). It set exceptions on 310
pins. Its setup repair stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_station\[3\].u_station.slice_rst_n$_DFF_P_/QN' and net '_10146_' at grid (188385, 130245): found route to 1 pins, expected 2

Making the global routes again before the repair gave the same stop
(a18ad9a), so the net's route itself, not a stale guide, is what the
resizer cannot follow. 93450f8 keeps such a net as it is and repairs again.
The repair then swapped one cell's threshold voltage and added 432 hold
buffers, all of them in the spine and 325 of them between 160 and 360 um up,
in front of the ring stations' dout and register read-data flops::

    ECO: repair stopped on net _10146_ (RSZ-0074), which is kept as it is
    [INFO RSZ-0032] Inserted 432 hold buffers.

The detailed route then stopped on a pin without an access point::

    [ERROR DRT-1231] Pin u_switch.g_dout_port\[1\].u_dout_buffer.g_entry\[6\].entry_data\[80\]$_DFF_P_/D does not have access point

Three ways of routing the ECO'd top were tried, and a fourth placement of
it, and none converged:

.. list-table::
   :header-rows: 1

   * - commit
     - nets taken off
     - outcome
   * - 93450f8
     - the 789 changed nets
     - stopped on the pin above
   * - de4f962
     - the changed nets and those of every cell within 3 um of a changed
       cell (7,962); then every net but the clock's, on the kept guides
     - stopped on the same pin; then 3,770 violations after 64 passes
   * - b808375
     - the same 7,962; then every signal net, on new global routes, as the
       top's ECO stage routes
     - stopped on the same pin; then 3,769 violations after 64 passes
   * - 0a3ef62 with one free site beside each new cell (a trial in the
       build folder, not committed)
     - the changed nets and their neighbours' (8,046)
     - stopped on the same pin, so the new cells' closeness to the flop is
       not the cause; stopped there

In the last route, 3,743 of the 3,769 violations lie in the spine's column
(x 135 to 205 um) and 2,819 between 160 and 360 um up: 1,587 shorts, 1,328
end-of-line keep-outs, 413 metal spacings, 212 end-of-line spacings, 175 cut
spacings and 54 cut shorts. The top's own ECO stage, with 193 new or changed
cells, routes the same column clean, and closing_7's ECO 1 routed 245 hold
buffers there. What limits ECO 1 here is room for 432 more hold buffers in
the spine beside the ring stations, whose vertical buses fill its tracks.

The top as built
~~~~~~~~~~~~~~~~

.. image:: closing_8.png
   :width: 200

The whole run of ``signoff/l3_quadrant.toml`` at 0a3ef62 passed every
check::

    SIGNOFF PASS l3_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (whole run, top as built)
     - closing_8
     - closing_7
   * - setup, SS, extracted
     - +5.0 ps
     - +7.0 ps
   * - hold, FF, extracted
     - +3.2 ps
     - +4.8 ps
   * - cell area
     - 6,978.2 um2
     - 6,978.1 um2
   * - placed cells, and over both levels
     - 38,130 and 123,102
     - 38,133
   * - clock skew and port register skew, SS
     - 44.2 ps and 25.3 ps
     - \-
   * - worst slew
     - 258 ps at SS (limit 320)
     - \-
   * - static IR drop, VDD and VSS
     - 0.86%, 0.92%
     - \-
   * - power on the workload, TT
     - 294.5 mW
     - \-
   * - coverage, lines and branches
     - 99.2%, 98.8%
     - \-
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - \-

closing_7 recorded only setup, hold, area and cells for its top as built.
The surviving mutants are 6 and 18 of all and 108 of control. The port budget
table of this top (``make port-budget-table-released``) gives the 13 rows
that ECO 1 measured::

    port_budgets: beyond the budget: func u_slice0 dout output -min at FF -61.4 ps against -32 ps, worst pin dout_data[41], flat slack 8.5 ps
    port_budgets: beyond the budget: func u_slice0 reg output -min at FF -59.5 ps against -38 ps, worst pin reg_rdata[8], flat slack 8.5 ps
    port_budgets: beyond the budget: shift u_slice2 dout output -max at SS 266.7 ps against 255 ps, worst pin dout_valid, flat slack 9549.0 ps
    PORT BUDGETS FAIL: 13 of 224 copy figures beyond their group's budget

Every one of them has flat slack, since the flat timing of both levels
passes. The budgets are what a slice copy may assume, and a copy with a row
beyond them would need its own timing at integration.

Own checks
----------

The flat checks read the whole-run netlists and extractions of the slice and
of the top as built (``FLAT_QUADRANT_OUT=build/signoff/l3_quadrant``), and
the database checks the top's final database
(``FINAL_QUADRANT_ODB=build/l3_quadrant/6_final.odb``), since ECO 1 has none.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run
     - FOUR-STATE PASS
   * - scan shift
     - SCAN SHIFT PASS, 8 slice chains and 36 quadrant chains
   * - SLVT share
     - slice 8.9%, top 12.4% (limit 35%)
   * - hold buffers
     - slice 2.83%, top 4.68% of cell area (limit 10%)
   * - bump feed points
     - 1,539 VDD and 1,458 VSS points, none off its strap
   * - flat timing, func SS / func FF / shift SS / shift FF
     - setup +1.9 / +315.2 / +687.4 / +834.6 ps, hold +16.2 / +4.9 / +16.2 /
       +5.6 ps
   * - flat clock skew and insertion
     - 58.9 ps and 446.7 ps at SS, 61.6 ps and 340.3 ps at FF
   * - spine's clock window, timed flat
     - 46.9 ps at SS (399.8 to 446.7 ps), 39.2 ps at FF; the plan's budget is
       40 ps
   * - port budget table, top as built
     - 13 of 224 beyond (8 functional, 5 shift)
   * - ``make handoff`` (top as built)
     - 16 files of the slice, 11 of the top

The flat setup of +1.9 ps at SS is the slice's own worst path (the data
array's write queue). The least flat hold on a boundary path is +7.9 ps at FF,
u_slice3's register read data into its ring station.

Not run or not covered
----------------------

* ECO 1 has no clean route on this top, so its whole run, its views, its
  port budget table and the own checks on it were not made. The handed-off
  top is the top as built, whose slice copies keep 13 rows beyond their port
  budgets (signoff/pending).
* The four-state run passed at the start of this ``make signoff`` and was not
  repeated. ``make model`` ran on the changed tag pipeline model
  (port_defects_3), not again in this run. ``make sim`` passed 13 of 13 on
  402292a.
* The spine's clock window, a budget of the plan, came out at 46.9 ps at SS
  against 40 ps (29.3 ps in closing_7); its cause was not looked into.
* The first whole run of the slice (third attempt) also passed every other
  check; its figures are not kept.
* The stage failure that 0a3ef62 adds to ECO 1 on a route with violations
  has not run yet: every ECO 1 run above predates it.
* The lines of ECO 1 that take off the nets of cells beside changed cells
  repeat those of the slice's ECO stage. Moving them into
  ``flow/common/eco.tcl`` would change the key of both levels' ECO stages,
  whose databases this record signs off, so they stay repeated until the
  next layout.
