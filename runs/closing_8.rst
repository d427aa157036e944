Closing run of the yield repair
===============================

The steps of ``make signoff`` ran in a fresh clone with an empty build folder
and the locked limits beside the clone, on a machine of 15 cores and 47 GB,
with ``SIGNOFF_RECORD=--record``, for the RTL in which a request that gave way
stops holding back the younger requests of its link once it takes the slot
(R53, port_defects_3). The slice came out of its flow twice with a fault of
the flow's ECO stage, which was mended twice, and the slice of commit f04dd2a
then gave SIGNOFF PASS. The top's flow against that slice was still running
when this record was written (it had passed its ECO stage), so the top has
no sign-off on this RTL yet.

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

The top's flow against this slice started at 16:32. At the time of this
record it had passed its ECO stage, in the flow's extraction:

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
   * - detailed route, extracted
     - -8.2 ps, one endpoint
     - +0.5 ps
   * - ECO stage (70 cells new or changed, every signal net rerouted)
     - +4.6 ps
     - +3.6 ps

At global route the four slice clock pins lay within 3.4 ps of each other at
SS after rebalancing, with the slice's view giving 186.0 ps of mean latency.
These are the flow's own figures, not sign-off's.

Not run or not covered
----------------------

* The top's flow, ECO 1, the whole runs of the ECO'd top and of the top as
  built, the own checks on the top (scan shift, SLVT, hold buffers, bumps,
  flat timing, flat skew) and both port budget tables were not finished on
  this RTL when this record was written. The top's last sign-off is
  closing_7, on the RTL before the R53 fix.
* ``make model`` ran on the changed tag pipeline model (port_defects_3), not
  again in this run. ``make sim`` passed 13 of 13 on 402292a.
* The first whole run of the slice (third attempt) also passed every other
  check; its figures are not kept.
