Port defects of the repaired release
====================================

Two cases run at the slice and top pins of the repaired release (commit
daabcaf, laid out as closing_6) broke rules of "Ersekujvar-L3 quadrant
interface". An L2 READ hit one cycle behind a looked-up castout got its first
beat 9 cycles after the request at the slice pins, against the bound of 8
(R46). Ring requesters of one line could nack each other's retries for ever
under the cluster rules (R44, R45, and R43 between two holding slices). The
rows of "Design review" give each failing case and its fix. This record gives
the bench runs before and after, and what stays uncovered.

The hit behind a castout
------------------------

The fix for R36 had kept a younger request of a link from taking the slot
from a snoop while an older request was in T1 or T2, so that no snoop was
nacked for a lookup that the older request's failure would discard. The READ
then lost the two cycles in which the castout ahead was in T1 and T2. The
younger request now wins by the lost-once rule again, as in release 1.2.
Only the oldest request counted its lost cycles, so a younger request that
lost one and then failed three lookups would start its cleared lookup 12
cycles after its first ask. Each skid-buffer entry now keeps a bit for a
cycle lost behind an older request, and the count starts from it.

snoop_storm gained hit_behind_castout: in each slice an L2 CASTOUT of a line
of set 7, an L2 READ hit one cycle behind it, and a READ snoop of another set
in every cycle from the READ's cycle at the slice pin. On the RTL of daabcaf
with the bench of commit 06c3295::

    STAT snoop_storm: slice 0, L2 READ hit one cycle behind a castout, first beat 15 cycles after the request at the top pins (bound 14)
    ERROR t=7437: snoop_storm: L2 READ hit of line 00001a900 in slice 0 one cycle behind a looked-up castout: first beat 15 cycles after the request at the top pins, bound 14

All four slices gave 15. On the repaired RTL all four give 14. The new fault
r46_younger_waits_for_older sets the younger request's rule back and fails
snoop_storm the same way. Faults r6 and r33 were written again for the
changed lines and still fail snoop_storm.

castout_set then failed in own_snoops_pass_clearings, which counted every
nacked own castout or WRITEBACK snoop as one that a clearing kept out::

    ERROR t=24708: castout_set: own WRITEBACK of line 0000578be from cluster 0 at t=24107 answered ack=0 nack=1 sup=0 in slice 0 while castouts of set 62 cleared their way

A probe bound into a separate build, and not kept, printed the ingress of each
slice in every cycle of the case. Each of the 16 nacked own snoops came with
the ingress's issue pointer ahead of its head and no clearing, so each was the
lost-once win of the younger castout of the chain while the woken castout's
cleared lookup was in flight, as the restored rule allows. The case now
passes a nacked own snoop only when the pins show that pattern (the filler
two cycles before nacked, the one before looked up, and two castouts of the
chain taken and not yet answered from their entries), and it reports any
other. It passes, with 2 such nacks a slice, and castout_set still fails with
each of the faults r15, r24, r29, r31, s1 and s4.

A probe mutant in which a clearing nacks own castout and WRITEBACK snoops in
its first two cycles, with the third cycle unchanged, passes castout_set and
every other run. The case never puts an own snoop into those two cycles, so
this gap was there before the change too, and it stays open.

Ring requesters of one line
---------------------------

The cluster rules now add a send rule: a ring READ, READ_OWN or UPGRADE is
sent, the first time or again, only when every snoop of its line from
another requester that its sender has seen has had its combined response.
The message model and its run are in protocol_retry_1. The bench's
requesters keep the rule by holding such a snoop in the ring's queue, and
``+cluster_send_rule=0`` turns it off only to show the cases failing.

model_cases gained three cluster_retry cases at the top pins, all with
outside requesters of a line that no cache holds, or that slices 1 and 2
hold in O and S (case C), and combined responses 12 cycles after their
snoops. The cases first ran on the bench as it was, and only case C locked.
The bench's requesters decided their own nack when the partial response was
due, 11 cycles after the snoop, by which time the earlier requester's RETRY
had come, so no requester nacked another. The specification places that
decision in snoop order, and the bench now makes it as each snoop is sent.
With that, and without the send rule, all three cases lock, and so does one
storm of castout_livelock (12 ring reads pending). With the rule they
complete:

.. list-table::
   :header-rows: 1

   * - Case
     - Requesters
     - Send rule off
     - Send rule on
   * - A (R44)
     - two READ_OWNs at s and s+5, the first nacked once by a busy agent,
       each sent again 3 cycles after RETRY
     - pending after 3,000 cycles, 399 retries
     - complete after 35 cycles, 1 retry
   * - B (R45)
     - four READs at s, s+3, s+4 and s+13, the first nacked once, each sent
       again 12 cycles after RETRY
     - pending after 3,000 cycles, 500 retries
     - complete after 59 cycles, 1 retry
   * - C (R43)
     - five READs of a line held in O by one slice and in S by another, at
       the offsets of the generator's seed 114, each sent again 12 cycles
       after RETRY
     - pending after 3,000 cycles, 623 retries
     - complete after 231 cycles, 12 retries

Case C locks at a retry gap of 12 cycles at the pins with one busy nack at
the start. The generator's storm at seed 114 resends 11 cycles after RETRY at
the pins, at which the directed case does not lock.

Runs
----

``make sim`` on the merged branch: all 13 runs pass. The workload gives
FIGURE ring_tx_mbps 16000, ring_rx_mbps 16000 and slice_lookups_mps 1000,
unchanged. ``make model``: l3_messages passes with 3,218,904 states in 138 s
and l3_tag_pipe with 464,802 states in 106 s.

Not covered
-----------

The bench has one quadrant and hands each combined response to every
modelled agent in one cycle, so the skew between quadrants of R47 is not
exercised. No directed case covers R49 or R51, whose rules the bench's
cluster model keeps, and R48 and R50 are not fixed. The bench does not check
that its own requesters' snoops of a line never overlap, and the raw snoops
of directed cases ignore the send rule. castout_livelock and the dout
monitor still run in ``make sim`` only.
