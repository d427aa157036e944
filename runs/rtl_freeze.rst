RTL freeze and outlines
=======================

The RTL is frozen at commit 2b6895a, whose only change to rtl/ was the
clock-gate wrapper's cell (ICGx3_ASAP7_75t_SL). Later changes to the design go
through the ECO flow: a script on the frozen database, with any RTL or test
change as a patch in eco/.

The outlines below are what the plan's 53% starting utilization gave at the
floorplan stage of each level (`flow/l3_slice/floorplan.tcl`,
`flow/l3_quadrant/floorplan.tcl`), read from the floorplan databases of the
runs slice_route_2 and quadrant_route_1. The slice's core holds its 12 SRAMs,
taps and cells. The quadrant's core spans the die in x, because its pins and
I/O registers lie along the south edge and the slices abut the spine.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die (um2)
     - core (um)
     - core (um2)
     - core origin (um)
   * - l3_slice
     - 143.424 x 216.000
     - 30,979.6
     - 141.264 x 213.840
     - 30,207.9
     - (1.080, 1.080)
   * - l3_quadrant
     - 342.900 x 463.320
     - 158,872.4
     - 342.900 x 462.240
     - 158,502.1
     - (0.000, 1.080)

At the freeze the bench's twelve runs, coverage and the mutant runs of both
levels pass (bench_mutants_1), and every miss of the first full pass to GDS is
listed in signoff/pending with its figure.

Outline after the freeze
------------------------

The RTL has not changed since the freeze, but the slice's synthesis has. It
now keeps every register's name (slice_route_3), which added 632 cells, and
the floorplan, which still derives the slice's width from the synthesized
area, snapped it one step of 0.432 um wider. The outlines of slice_route_3 and
quadrant_route_3 are:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die (um2)
     - core (um)
     - core (um2)
   * - l3_slice
     - 143.856 x 216.000
     - 31,072.9
     - 141.696 x 213.840
     - 30,300.3
   * - l3_quadrant
     - 343.764 x 463.320
     - 159,272.7
     - 343.764 x 462.240
     - 158,901.5

The floorplan scripts must take these figures as fixed from now on, so that a
change of synthesis no longer moves the outline.

Changes after freeze
--------------------

The fixes for review rows R24 to R26, and for the rows R28 to R34 that the
review of those fixes found, change the slice's RTL after the freeze (the commit
that adds this section). The slice ports are unchanged, every new signal stays inside
l3_slice, and the quadrant's wiring is untouched.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Change
     - Row
     - Reason
   * - l3_slice_ingress: one bit per skid-buffer entry marks an own castout,
       and a foreign castout snoop holds a victim way only when none is set.
       l3_resp accepts only a lookup that held its victim
       (t2_holds_victim), so CTRL.accept is taken in cycle 1 only.
     - R24
     - An accept entry and a skid-buffered own castout locked each other
       out across slices.
   * - l3_slice_ingress: lost-lookup count (2 bits) and clearing step (2
       bits) of the oldest request. In a clearing the snoops of its set
       are nacked without a lookup (snoop_cleared), and the request then
       takes the slot.
     - R25, R29, R33
     - Retried snoops of a request's line or set could keep it out for
       ever.
   * - l3_slice_ingress: own castout and WRITEBACK snoops pass a clearing.
       A replayed request keeps the kind of event it waits for
       (l2_wait_entry, l2_wait_write, l2_wait_notice from l3_resp) and is
       woken only by that kind.
     - R31
     - Futile wakes nacked the snoop that the request was waiting for.
   * - l3_tag_pipe: t2_entry_ways register and t2_entry_way_hit, taken from
       the T2 register so that the cycle-2 compare is unchanged. l3_resp
       counts it as a held failure of a READ.
     - R25
     - A READ that hits in an entry's way waits for the entry instead of
       asking again at once.
   * - l3_resp: snoop and accept entries together at most TRACKER_ENTRIES
       minus 2 (room_snoop_one, room_snoop_need).
     - R29
     - Snoops could keep every entry busy against a waiting L2 request.
   * - l3_resp: an own castout snoop that finds its entry is answered with
       the keep advice even with a lookup of the line in T1 or T2.
     - R28
     - READ snoops of the line and the castout nacked each other for ever.
   * - l3_data_array: 3-bit count of castout beats written for the read's
       bank while a line read was ready (read_held_q). Only beats for the
       read's bank hold it back.
     - R26, R32
     - Gapless castout data held line reads off without a bound, and a
       slice-wide rule halved the duplex rate.

Generic synthesis with Yosys (two-input gates and flops, not mapped to the
ASAP7 cells) gives 682 and 759 cells for l3_slice_ingress before and after,
348 and 375 for l3_resp, so about 100 gates and flops there. l3_tag_pipe gains
8 flops and an AND-OR of 8 inputs, and l3_data_array 3 flops and about 10
gates, which were counted by hand because their SRAM wrappers keep them out of
the generic run. That is roughly 130 generic cells a slice, and fewer once
mapped. No ASAP7 synthesis or timing run has been made of the changed slice.
The new cycle-1 logic adds one gate level to l2_wins and a 6-bit set compare
to lookup_valid (T1 valid, tag SRAM read enable, bypass clock-gate enable),
and l3_data_array adds a 1-bit way compare and an OR to bank_ok. The cycle-2
tag compare and the one-cycle pending-write compare are unchanged.

The bench was run with Verilator on the RTL before and after the change, with
the same copy of the testbench and of the reference model, both as committed
with the change. The twelve runs now carry the three cases of R24 to R26 inside
castout_set, snoop_storm and castout_read.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - castout_set
     - fail, 48 of 64 castouts of the R24 case complete, then no progress for
       2,000 cycles, and answers that break the new acceptance rule
     - pass, 64 of 64 complete at t=2338
   * - snoop_storm
     - fail, the READ behind retried snoops of its line gets its MISS beat
       596 cycles after the L2 link took it (bound 24 at the top pins)
     - pass
   * - castout_read
     - fail, the READ hit behind gapless castout data gets its first beat
       after 55 cycles (bound 18 at the top pins)
     - pass, 17 cycles
   * - model_cases, random1
     - fail, answers that break the new acceptance rule
     - pass
   * - workload, snoop_race, core_reset, cfg_reset, registers, credits,
       random2
     - pass
     - pass

The R24 case locks only with the ring castouts retried 1 or 2 cycles after
RETRY and with the generator restarted at the seed that the run names. Most
seeds do not lock, so the case shows the lock only while the run up to it and
the old slice's timing stay as they are. The tag pipeline model shows the
cause of R24 and R25 without that dependence, in its liveness check.
