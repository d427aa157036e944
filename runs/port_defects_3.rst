A hit behind a request that gave way
====================================

A case run at the slice pins of the RTL of the R46 fix (commit b885e2a, laid
out as closing_7) broke the 8-cycle hit bound of "Ersekujvar-L3 quadrant
interface" (row R53 of "Design review"). Line V of set 7 is held S by the own
cluster. A READ snoop of V from another node reaches the slice pin in cycle
t-1, the own cluster's L2 CASTOUT of V in t, and an L2 READ hit of line X in
t+4. The castout meets the snoop in T1, fails with nothing to wait for and
gives way, and takes the free slot in t+4. The READ was looked up only from
t+7, and its first beat came in t+13, 9 cycles after the request.

Cause and fix
-------------

The ingress sets ``l2_yield_q`` when a failed request gives way, and cleared
it only on a wake or when the request retired in its cycle 3. While it was
set, no younger request of the link was eligible, so the younger requests
waited through the older request's successful lookup in T1 and T2 as well as
through the time in which it gave way. The flag now clears in the cycle in
which the request takes the slot, and the younger requests compete as they do
behind any request in flight. The term in ``l2_eligible`` that held them back
can then never be true, and it was removed. A READ that misses behind such a
request was held back the same way and is mended by the same change. No other
place in the ingress holds a younger request back while an older one is in
flight: a waiting request and one that gives way hold the issue pointer, so
the younger requests are not candidates until it takes the slot, and a
clearing request's rule ends when it takes the slot.

The tag pipeline model had the same hold (the younger request asked only when
the older one was not yielding). Its older request now stops yielding when it
takes the slot, and the check passes with 405,267 states in 105 s (464,802
states before, since the yielding and in-flight states no longer split). The
first four-state run on the change failed, because Icarus elaborates
``l2_wins`` only after its declaration, which came after the always block
that now reads it::

    rtl/l3_slice_ingress.sv:220: error: Unable to elaborate condition expression.
    FOUR-STATE FAIL

The declaration moved up (792b73f), and the run passes.

Test
----

snoop_storm gained hit_behind_yield in each slice, with the READ taken 4 and
5 cycles after the castout. The bench's cluster holds an L2 CASTOUT while
another requester's READ snoop of the line waits for its combined response,
as the cluster rules require, so the case meets the castout with a castout
snoop of V from outside the quadrant instead. With CTRL.accept clear that
snoop takes no entry and fails the castout in the same way. The case checks
the acceptance cycles, that the castout snoop was looked up, that no other
snoop came before the READ's first beat and that the castout held its entry
at its ring castout snoop, and it holds the first beat to exactly 13 cycles at
the top pins (7 at the slice pins) and to the bound of 14.

With fault r53_younger_waits_behind_yield, which restores the old hold::

    STAT snoop_storm: slice 0, L2 READ hit 4 cycles behind a castout that gave way, first beat 15 cycles after the request at the top pins (expected 13, bound 14)
    STAT snoop_storm: slice 0, L2 READ hit 5 cycles behind a castout that gave way, first beat 14 cycles after the request at the top pins (expected 13, bound 14)

All four slices gave the same, and snoop_storm failed with 8 errors, all from
the new case. On the repaired RTL every slice and both variants give 13. The
bench before the change passes snoop_storm on that fault.

The bench's general hit-bound check had left out every hit within 20 cycles
of an earlier request of its link. It now leaves out a hit only while an
earlier request's lookups may not be over, except for one castout ahead whose
first lookup cannot fail and started no later than the hit's cycle at the
slice pin, which the bench decides from the snoops that it sent and the
reference model's entries.

.. list-table::
   :header-rows: 1

   * - run
     - hits held to the bound before
     - after
   * - snoop_storm
     - 19
     - 21
   * - random1
     - 0
     - 1
   * - random2
     - 1
     - 2

Faults r6 and r46 still fail snoop_storm, and the general check now reports
r46's hits too. All thirteen runs of ``make sim`` pass, with 16,000 MB/s each
way and 1,000 M lookups/s a slice, castout_livelock's three storms and
castout_set's storms with CTRL.accept set and clear drain.

Not covered
-----------

* The case as stated, with a READ snoop of V, cannot be built at the pins
  while the bench's cluster keeps the cluster rules. The castout snoop form
  reaches the same ingress state.
* The pins show that the castout snoop was looked up and that the castout
  held its entry later. That the castout gave way and took the slot in t+4
  follows from the specification, not from anything seen at the pins.
* The general check still leaves out hits behind a castout that failed or
  gave way (the new case checks one such hit directly), hits behind two or
  more unfinished requests or behind a request of a reserved kind, and some
  directed hits, because the reference model keeps a kept castout's entry
  possibly live for up to 64 cycles after its data.
* By reading, and not run: the reference model's ``castout_may_replay`` looks
  for snoop lookups of the castout's line at the castout's top-pin time,
  while in slices 1 to 3 the lookups that meet it come 1 to 3 cycles earlier,
  so it can miss them.
* No review of the changed rule was made beyond this case, because it
  restores the interface's stated rule for a younger request behind a
  request in flight.
