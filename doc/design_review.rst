=============
Design review
=============

The specification was reviewed before any design work by readers who had no
part in it and worked concrete cases through it. A second review of the
specification added cases S1 to S6. Every fault below was shown with its
failing case, and the specification carries the fix of every row that is not
marked open. Bench runs are named by their +test name, and the protocol models
(message model and tag pipeline model) run with ``make model``. R15 to R17 were
found by the bench's runs on the RTL, and R18 to R23 by the protocol models
while the specification was written. R27 was found by the top's first whole
sign-off run. R28 to R35 came from a review of the fixes for R24 to R26, which
got only the requirements and the changed sections of the specification. R36 to R39
came from cases run at the top and slice pins against release 1.2, and R40
to R42 from a review of the fix for R36, which got only the requirements and
the changed sections of the specification. R43 was found by the bench's
castout_livelock generator on the repaired RTL, and R44 and R45 were worked
through the specification's cluster rules after it. R46 came from a case run
at the slice pins against the repaired RTL, and R47 to R52 from a review of
the send rule of R44, which got only the requirements, the plan and the
changed sections of the specification. R53 came from a case run at the slice
pins against the RTL of the R46 fix. New
findings are added at the end of the table with the next free number. A fault
named in the last column undoes that one fix in a copy of the slice RTL, and
the faults check of the slice's sign-off requires the named bench run to fail
on it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - 616 of the 776 top pins lie under the south slices, where the top owns
       no layer below M7 and can place no register within 20 um of its pin.
     - high
     - A 20 um I/O channel along the south edge holds the port registers and
       carries the groups to the spine on M4 and M6. The die grows to 336 x
       450 um.
     - top floorplan stage (pin order, channel between the slices). The top
       is not routed yet.
   * - R2
     - Two snoops to one line arrive in cycles 0 and 1. The second searches
       the tracker before the first's entry is written at the end of cycle
       3, both answer ack and supplier from the same tag state, and their
       rewrites leave two owners or a stale line.
     - high
     - The cycle-1 search also compares the line with the lookups in T1 and
       T2, and a match is a tracker hit.
     - snoop_race, tag pipeline model. Fault r2_no_pipeline_line_compare
       fails snoop_race.
   * - R3
     - Two castouts to one set with one invalid way both read the set before
       either rewrite and both take that way, so the first line (possibly
       dirty) is overwritten. A line chosen as victim can also still be
       supplied to a snoop after its way holds the new line.
     - high
     - Every entry records line, set and way. The search returns the ways
       that entries hold and victim choice skips them. A snoop that hits in
       a held way has a tracker hit, so the victim line is guarded from the
       castout's lookup on, and a dirty victim has an entry of its own from
       that lookup to WB_DONE. A castout without a free way waits in the
       skid buffer.
     - castout_set, model_cases, both models. Fault
       r3_victim_ignores_held_ways fails credits.
   * - R4
     - A kept castout frees its entry on the combined response while its
       beats still wait behind bank reads, so an L2 read of the line hits
       and returns the old or a torn line. Reads with strict priority can
       also hold a write off for ever and stall din.
     - high
     - The entry lives until the fourth beat is in the data SRAM, so every
       read of the line waits until then. A line read starts only in a cycle
       with no castout beat for its bank ready, or after 4 such beats have
       gone ahead of it (R26), so a write waits at most for the 4 beats of
       one read line.
     - castout_read (also an L2 read of the kept line while its data waits at
       the ring_rx sender), workload. Fault r4_castout_unguarded_before_data
       fails castout_read.
   * - R5
     - Nothing writes the tag SRAMs after reset, so the first snoop reads X,
       or all-ones data that passes parity as a valid line.
     - high
     - After core reset each slice writes all 64 sets to I with correct
       parity and clears its pseudo-LRU state. Snoops are answered nack and
       l2_ready is low for those 64 cycles.
     - four-state Icarus script, gate-level bench run of sign-off (memories
       start as all ones), core_reset. Fault r5_no_tag_sweep fails
       core_reset.
   * - R6
     - With a snoop every cycle and snoops always first, an L2 request never
       gets the lookup slot, and a hit that waits two cycles misses the
       8-cycle bound.
     - high
     - An L2 request that lost once wins the next cycle, and that cycle's
       snoop is answered nack without a lookup.
     - snoop_storm. Fault r6_no_lost_once_win fails snoop_storm.
   * - R7
     - A reset of clk_core alone in mid-traffic drops the receive buffer
       without returning credits, restarts the send counter while the
       neighbour still holds beats, and pairs later combined responses with
       the wrong snoops.
     - high
     - None in the design. core_rst_n is the reset of the whole clk_core
       domain, so the ring neighbours, the collection point and the clusters
       reset with the quadrant, and the testbench's models reset with it.
     - core_reset
   * - R8
     - If a cluster's ring castout came back before the L2-link castout was
       looked up, it would miss the tracker and take the castout's combined
       response, and the entry would never be freed.
     - high
     - The cluster starts its ring castout only after l2_k_req_ready has
       taken the castout, and the home slice answers nack to an own castout
       snoop that finds no waiting entry (S3).
     - snoop_race (ring castout ahead of its L2 request), message model.
       Fault s3_own_castout_without_entry (see S3) undoes the slice's part of
       this fix.
   * - R9
     - Two L2 hits back to back. The second's first beat leaves 10 cycles
       after its request, because dout carries one line every 4 cycles, so
       a bound stated for any hit with a dout credit was false.
     - medium
     - The 8-cycle bound is stated for a hit that finds its bank and dout
       free. A hit behind another line waits in order, and the testbench
       reports that wait.
     - snoop_storm, workload
   * - R10
     - A miss notice sent as a whole line slot takes a quarter of ring_tx at
       one notice every 4 cycles, leaving nothing for data at the full rate.
     - medium
     - A miss notice is one header-only beat, the switch arbitrates by
       packet, and the throughput figures count data beats only.
     - workload
   * - R11
     - The clock budgets (slice pins within 10 ps, 40 ps in a slice, spine
       within 30 ps of each port's own target) stack up to 110 ps of flat
       skew against 100 ps.
     - medium
     - The spine's sinks stay in one 30 ps window and each slice holds its
       port registers within 10 ps of its mean latency, for 80 ps in all.
     - flat skew and insertion script
   * - R12
     - Boundary hold is repaired to 20 ps against a slice view that counts
       the clock port's driving cell and reads about 23 ps too good, so flat
       FF timing would show a violation.
     - medium
     - Slice views are written from the routed slice, one corner a session,
       from an SDC without set_driving_cell. Boundary hold is checked and
       repaired on flat extracted timing.
     - flat timing script at FF
   * - R13
     - The pipeline table put the partial response at the slice pin in cycle
       5. It is there in cycle 4.
     - low
     - Table corrected.
     - snoop_race (4-cycle assertion)
   * - R14
     - The centre pin group was counted as 161 pins. It has 160.
     - low
     - Count corrected.
     - top floorplan stage, which stops on any port outside the pin order
   * - S1
     - All ways of a set hold M lines and a kept castout displaces dirty
       line V. No port can send V to memory, a data beat's header cannot
       carry V's address, and V's entry is freed once V has left, so a read
       of V before memory is updated gets stale data.
     - high
     - Fixed. The slice sends a header-only VNOTICE with V's address and
       state, then VDATA. The cluster issues a WRITEBACK, and V's victim
       entry lives until WB_DONE.
     - castout_set, model_cases, message model. Fault
       s1_victim_unguarded_after_data fails castout_set.
   * - S2
     - An L2 hit returned the line without a combined response, so the
       slice kept M while the L2 wrote the line, and a later snoop got stale
       data. For S, Ss or O the L2 could not tell that it had to invalidate
       other copies.
     - high
     - Fixed. An L2 hit is a transfer. The FILL carries the granted state,
       the way is invalidated at once under a transfer entry, and the
       cluster must UPGRADE before writing a line granted as S, Ss or O.
     - castout_read, message model. Fault s2_l2_hit_keeps_way fails
       model_cases, castout_set, core_reset, cfg_reset and both random runs,
       but not castout_read or snoop_storm.
   * - S3
     - Castout A waits for a way with the slice's l2_ready low, but the
       spine's link stage still takes castout B, and the cluster starts B's
       ring castout. B's snoop finds no entry and passes, and B's entry later
       waits for a combined response that has already gone. The sweep and a
       full tracker open the same window.
     - high
     - Fixed. The home slice answers nack to an own castout snoop that finds
       no castout entry waiting for it, so the cluster retries until the
       entry exists.
     - castout_set, model_cases, message model. Fault
       s3_own_castout_without_entry fails snoop_race.
   * - S4
     - The clusters of two slices send castouts until both trackers are
       full. Each ring castout meets a full tracker in the other slice, is
       answered nack and retried, and no entry is ever freed.
     - high
     - Fixed. Four entries are kept for snoops, work from the L2 link holds
       at most TRACKER_ENTRIES minus 4, and a castout entry survives RETRY.
     - castout_set. Fault s4_no_l2_share fails castout_set.
   * - S5
     - Castouts A and B to one set in cycles 1 and 2 after reset. B searches
       before A's entry is written, and the T1 compare looks only for the
       same line, so both take way 0 and A's dirty data is lost.
     - high
     - Fixed. The set is also compared with the lookups in T1 and T2, the
       ways that they hold are skipped, and a set holds one castout entry.
     - castout_set, model_cases, tag pipeline model. Fault
       s5_set_compare_misses_lookups_ahead fails model_cases on the tracker's
       assertion of one castout entry per set.
   * - S6
     - A ring neighbour leaves reset one cycle before the quadrant and snoops
       in its first cycle. The quadrant ignores the snoop, and every later
       combined response is paired with the wrong snoop.
     - high
     - Fixed. Every ring and cluster agent stays quiet for 16 cycles after
       core_rst_n rises at the pins, longer than any agent's reset release.
     - core_reset (quiet time after a release between clock edges, snoop
       in the first cycle after it)
   * - R15
     - Two slices one cycle apart on the ring each hold an L2 request that
       failed its lookup. Under the R6 rule such a request, replayed at
       once, wins the slot every other cycle, and between the two slices
       every castout snoop meets one of those cycles and is answered nack,
       so no castout completes.
     - high
     - A failed request asks for the slot again only after the slice frees
       a tracker entry, writes a pending tag write or sends a miss notice,
       or at once when its lookup met another lookup of its set in T1 or T2.
     - castout_set. Fault r15_replay_at_once fails castout_set.
   * - R16
     - Cluster c casts out its S copy of line V while V's home slice h holds
       V as a dirty victim that waits for its write-back. Slice c's castout
       entry for V is a tracker hit, so slice c answers nack to cluster h's
       WRITEBACK of V, and slice h's victim entry answers nack to cluster
       c's castout. Both are retried for ever.
     - high
     - A snoop that changes nothing in a slice is answered from the tag
       state alone. A castout or WRITEBACK from another node gets ack on a
       hit and otherwise nothing, whatever the tracker holds, and a castout
       is accepted only without a tracker hit. READ, READ_OWN and UPGRADE
       are still answered nack on a tracker hit.
     - random (seeds 1 and 2), model_cases. Fault
       r16_foreign_snoop_nacked_on_entry fails model_cases.
   * - R17
     - Each of the four clusters casts out 8 lines of one set at once. In
       each home slice the castouts behind the first one fail on its entry,
       but every lookup of theirs meets a castout snoop of the set in T1 or
       T2, so under R15 each asks again at once, wins the slot under the R6
       rule and nacks a snoop. Some slice nacks every castout snoop, so the
       ring castout that would free an entry is retried for ever and no
       castout completes.
     - high
     - A failed request waits for a release event whenever an entry, a full
       pending-write queue or a full miss-notice queue explains its failure,
       counting the castout and accept entries that the lookups in T1 and T2
       take. A request that failed only on lookups ahead of it asks again at
       once but gives way to snoops, and wins under the R6 rule only after
       losing to a snoop that, like the lookup in T1, is neither for its line
       nor a castout holding a victim way in its set. Only L2 castouts and
       castouts that the slice may accept hold a victim way, and a way held by
       a castout lookup that took no entry is free to the castout behind it.
     - castout_set, snoop_storm (an L2 read that failed only on a lookup
       ahead of it gives way to snoops of its line and of other sets). Fault
       r17_crowded_request_wins fails snoop_storm.
   * - R18
     - A castout reserves way w, which holds line V, and no entry holds V.
       A READ or READ_OWN of V hits in the tags and takes a snoop entry on
       w. PLACE writes the castout's line into w, and V's entry later
       rewrites w with V's tag. In the pipeline an L2 read of V two cycles
       behind the castout lookup took a transfer entry on w in the same way.
     - high
     - A lookup that hits in a way that an entry or a lookup in T1 or T2
       holds has a tracker hit, so the victim line is guarded from the
       castout's lookup until PLACE. Its READ, READ_OWN and UPGRADE snoops
       are answered nack, and an L2 request of it waits in the skid buffer.
     - message model, tag pipeline model, model_cases. Fault
       r18_held_way_hit_unguarded fails model_cases.
   * - R19
     - Cluster 0 casts out line B and slice 0 reserves the way of line A as
       its victim, while cluster 1 casts out A and slice 1 reserves the way
       of B. With the victim guard on every snoop, each slice answers nack
       to the other cluster's ring castout, and both are retried for ever.
     - high
     - The guard applies to READ, READ_OWN, UPGRADE and L2 lookups only. A
       castout or WRITEBACK from another node is answered from the tag
       state, as in R16, and a tracker hit only keeps the slice from
       accepting the castout.
     - message model, model_cases. Fault r19_foreign_castout_guarded fails
       model_cases.
   * - R20
     - Clusters 2 and 3 cast out one line at once, cluster 2 holding it in
       O and cluster 3 in S. Each home slice's castout entry for the line
       is a tracker hit for the other cluster's ring castout, so each slice
       answers nack to the other's castout and both are retried for ever.
     - high
     - A castout from another node is answered from the tag state whatever
       the tracker holds (R16), so neither is nacked for the other's entry.
       The cluster that still holds the line answers ack, so the clean
       castout is dropped and the dirty one is placed.
     - message model, model_cases. Fault r16_foreign_snoop_nacked_on_entry
       undoes this fix too.
   * - R21
     - Slice 0 holds a castout entry for line L from cluster 0 while slice 1
       displaces a dirty L and cluster 1 writes it back. Slice 0 answers
       nack to the WRITEBACK for its castout entry, and slice 1's victim
       entry answers nack to cluster 0's ring castout, for ever. It is the
       deadlock of R16, shown first by the message model.
     - high
     - As R16. A WRITEBACK from another node changes nothing in a slice and
       is never nacked for a tracker hit, and a cluster never nacks castout
       or write-back snoops.
     - message model, model_cases. Fault r16_foreign_snoop_nacked_on_entry
       undoes this fix too.
   * - R22
     - An L2 and its own slice can hold a line at once, when slice n accepts
       a peer's castout while cluster n holds the line, or when cluster n's
       ring READ hits in slice n. Cluster n may then cast out a line that
       slice n holds, and a castout that took another way would leave two
       ways of one set with the same line.
     - high
     - A castout whose line is valid in the set takes that way as its
       victim way and keeps the stronger of the two states, and nothing is
       displaced.
     - message model, model_cases. Fault r22_castout_takes_second_way fails
       model_cases.
   * - R23
     - A kept castout displaces dirty line V, whose victim entry must be
       taken at PLACE. When every entry is in use by then, V has no entry,
       and the combined response cannot wait for one.
     - high
     - A castout or accept whose victim way holds a dirty line takes a
       second, dormant entry at its lookup and takes neither when two are
       not free. The dormant entry becomes V's victim entry on PLACE and is
       freed when the castout is not kept.
     - tag pipeline model (as an entry held in reserve), model_cases. Fault
       r23_dormant_entry_not_counted fails model_cases.
   * - R24
     - Each of the four clusters casts out 16 lines of one set at once,
       with CTRL.accept set in every slice. A slice's accept entry for
       another cluster's castout keeps its own L2 castout of that set in the
       skid buffer. The home slice of the accepted castout answers nack to
       its ring castout while that castout still waits in the home's skid
       buffer, for example behind an accept entry of its own. The combined
       response RETRY frees the accept entry, and the next retry of a
       castout of the set takes it again. The castouts lock up with 49 of
       the 64 complete.
     - high
     - A slice accepts no castout from another node, whatever its set,
       while a castout of its own cluster waits in its skid buffer, taken in
       the snoop's cycle 1 together with CTRL.accept. The own castout then
       waits only for accept entries taken before it arrived, and each of
       those ends with its combined response or its fourth CO_DATA beat.
     - castout_set. It runs the case with ring castouts retried 1 or 2
       cycles after RETRY, with the generator seed that locked the RTL before
       the fix at 45 of 64, and the case as stated on a second set. A directed
       case checks that a foreign castout is declined while an own castout
       waits in the skid buffer and accepted after it. random (seeds 1 and 2)
       checks every accept against the rule. Fault
       r24_accept_beside_own_castout fails castout_set.
   * - R25
     - An L2 READ waits after its lookup met a snoop of its line in T1 or
       T2. Such a failure is followed by no release event, so the READ asks
       again at once but gives way to snoops. It takes the slot from a snoop
       only after losing to one that, like the lookup then in T1, is
       neither for its line nor a castout that holds a victim way in its
       set. A steady stream of snoops to that line, each retried because the
       slice or the cluster answers nack, can keep the READ out for ever.
     - medium
     - The oldest request of the skid buffer counts the lookups it loses and
       at 3 clears its way: for two cycles the snoops of its set are
       answered nack without a lookup, and in the third it takes the slot.
       Its first cleared lookup starts at most 11 cycles after it first
       asks, and a READ that misses gets its MISS beat within 18 cycles
       under any stream of snoops from other nodes (see R29 to R31 and
       R33 for the conditions).
     - snoop_storm (MISS beat within 18 cycles under a READ snoop of the line
       in every cycle, and at most 4 nacks to the snoops of an L2 read's line
       while it gives way and clears)
   * - R26
     - A line read starts only in a cycle with no castout beat ready. When
       castout data for one slice arrives without a gap, that slice's fills,
       supplies and victim reads wait for as long as the stream lasts.
     - medium
     - Once 4 castout beats for its bank have been written while a line
       read was ready to start, the read starts in the next cycle, and it
       keeps its bank for its four beats. A read waits for at most 4 beats,
       a beat for at most one read line, and a hit with castout beats ready
       gets its first beat within 12 cycles.
     - castout_read (first FILL beat within 12 cycles at the slice pins while
       castout data for the read's bank arrives without a gap)
   * - R27
     - The top's grid was sized for the plan's 24 mW a slice. Sign-off's
       workload draws 68.5 mW in each slice, 58.2 mW of it in the SRAM
       models, so about 100 mA reach each slice through its M6 straps. With
       M7 pairs every 10.8 um and M8 and M9 straps of 1.6 um every 25 um,
       the top dropped 4.76% on VSS against 1.5%.
     - high
     - M7 pairs every 5.4 um with one on each slice column's centre line,
       and M8 and M9 straps of 1.8 um every 6 um. The power plan now gives
       both the plan's figure and sign-off's.
     - the top's whole sign-off run (ir); the grid analysis quadrant_grid_1
   * - R28
     - Slice 0 holds the castout entry of line X for cluster 0. A READ of X
       from another cluster reaches slice 0 one cycle ahead of every retry
       of cluster 0's ring castout of X. The READ is answered nack for the
       castout entry, and the castout snoop is answered nack because the
       READ is in T1. Cluster 0 also nacks the READ, so both are retried
       for ever, and with READ snoops of X in every cycle it happens
       without any special timing.
     - high
     - An own castout snoop that finds its castout entry is answered with
       the keep advice whatever other lookup of the line is in T1 or T2, as
       rule 5 already does for WRITEBACK. No lookup in T1 or T2 can change a
       waiting castout entry.
     - model_cases (READ snoops of the line in every cycle while the castout
       waits, so every ring castout follows one by a cycle). Fault
       r28_own_castout_nacked_behind_lookup fails model_cases.
   * - R29
     - After the R25 fix a request can still starve on a resource. Snoops
       that hit keep every tracker entry busy, so an L2 READ that waits for
       a free entry is woken by each freed entry, which a snoop of another
       line then takes before the READ's cleared lookup. A castout can lose
       the way that a freed entry released to a READ snoop of that way's
       line in the same way.
     - medium
     - Snoop and accept entries hold at most TRACKER_ENTRIES minus 2, so a
       waiting request finds entries once the earlier work of its link has
       ended. A clearing nacks every snoop of the request's set, not only
       those of its line, so its lookup meets no lookup of its set and a
       way freed by the event is still free.
     - castout_set (an L2 hit meets the 8-cycle bound while 28 READ hits want
       snoop entries). castout_set also holds every way of a set with snoop
       entries in each slice, sends a READ snoop of one of those lines in
       every cycle, and lets a castout of the set wait for an entry. Another
       set's entry is released first, and the contested line's entry well
       ahead of the other seven. The run asserts that no READ of that line is
       acked after its entry's release, that the castout is placed while the
       READ snoops last, that only the contested line leaves the set, and
       that the castout's line reads back. Fault r29_clearing_nacks_line_only
       fails castout_set.
   * - R30
     - The 18-cycle bound was stated for any snoops, and the 8-cycle bound
       for a read that lost one cycle of arbitration. A READ snoop of the
       same line that hits and is looked up first takes an entry, and the
       read then waits for that snoop's combined response. A snoop of
       another line can take the last free entry, and an accepted castout
       can take the hit way as its victim.
     - medium
     - Both bounds now state their exact conditions. The 8-cycle bound
       excludes a read with a snoop of its line, or a castout snoop to its
       set while CTRL.accept is set, at the slice pin from 2 cycles before
       the request to the request's cycle. The 18-cycle bound is for a READ
       of a line the slice does not hold, with CTRL.accept clear, no entry
       for the line and no own castout or WRITEBACK snoop meanwhile. A hit
       has no bound under snoops of its line, and the specification says
       so. The 8-cycle bound also names the free entry within the limit on
       work from the L2 link, which it had left out.
     - snoop_storm (MISS beat within 18 cycles at the slice pins)
   * - R31
     - A waiting request asked again after any freed entry, tag write or
       miss notice, and at a lost-lookup count of 3 each wake was a
       clearing. An own castout C2 waits for the castout entry of C1 in its
       set, and unrelated events wake it every few cycles. Each clearing
       nacks the snoop in its third cycle, which can be C1's retried ring
       castout every time, so C2 waits for ever.
     - medium
     - A request waits for the kind of event that can lift its failure: a
       freed entry, a written pending tag write or a sent miss notice. A
       clearing never keeps out a castout or WRITEBACK snoop of the slice's
       own cluster, and in the third cycle lets it take the slot, because
       the entry that the request waits for may wait for that snoop.
     - castout_set, in each slice (a castout that waits for a freed entry
       nacks no snoop when the castout ahead of it writes its tag at PLACE),
       and credits (a READ that waits for a miss notice behind a stalled
       ring_tx nacks no snoop while UPGRADEs free entries). castout_set also
       lets a chain of castouts of one cluster wait in each slice, each for
       the castout entry of the one ahead. A release of another set's entry
       meanwhile must start no clearing. Each release of the entry ahead
       wakes the next castout, and a READ of its line brings it to 3 lost
       lookups. The WRITEBACK of the victim ahead, which outside agents nack
       several times, and the castout's own ring castout are timed for the
       third cycle of its clearing. The run asserts that no own WRITEBACK is
       nacked, that the own snoop in the third cycle is looked up and the
       next snoop nacked as the castout takes the slot, and that the last
       castout's ring castout 16 cycles after the last CO_DATA beat ahead of
       it finds its castout entry. Fault
       r31_clearing_keeps_out_own_snoops fails castout_set.
   * - R32
     - The R26 rule blocked a line read for a ready castout beat of either
       bank. With slice 0 taking accepted castouts at the link rate while
       its cluster reads hits from it, reads and writes alternate in
       blocks of four beats, and each direction gets half of its 16 GB/s
       although the streams use different banks.
     - medium
     - Only castout beats for the read's own bank hold it back, and only
       they count toward the 4. Beats for the other bank are written while
       the read runs. The placement of accepted castouts on the lowest
       slice that offers is unchanged.
     - castout_read, workload (ring_rx_mbps)
   * - R33
     - A woken request with a lost-lookup count of 2 loses once more. The
       lost-once rule lets it take the slot in the next cycle and nack that
       snoop, while the clearing rule makes that cycle the first of a
       clearing, so the two rules give different partial responses.
     - low
     - From the cycle after the count reaches 3, the clearing takes the
       place of the lost-once rule and of giving way.
     - snoop_storm, in each slice. An L2 READ fails on a snoop entry of its
       line after a lost-once win, and that entry's release wakes it into a
       snoop in every cycle, which mixes the READ's set and another set. The
       run asserts that exactly the snoop of the lost-once win, the snoops of
       the READ's set in the two clearing cycles and the snoop of the third
       cycle are answered nack, and that the first FILL beat follows the third
       cycle by the hit latency. Fault r33_lost_once_before_clearing fails
       snoop_storm.
   * - R34
     - The row "two castouts to one set" said that a foreign castout of the
       set is answered none while an own castout waits. Rule 7 answers a
       foreign castout that hits with ack, and the skid-buffer condition
       declines accepts of every set, not only this one.
     - low
     - The row now says that such a castout is not accepted, is answered
       from the tag state, and that the skid-buffer condition holds for
       every set.
     - random (seeds 1 and 2) and castout_set check these answers against the
       acceptance rule of R24.
   * - R35
     - Every peer declines a castout while its own castouts wait, and the
       home's keep advice is low, so no slice answers supplier. For a dirty
       castout the sections under review did not say where the line goes,
       and a DROP would lose the only dirty copy.
     - low
     - None in the design. The collection point names the home slice in
       PLACE when no slice answered supplier, and the home's castout entry
       is kept on PLACE whatever its keep advice was, so nothing is dropped.
       The specification now says so where acceptance can be declined.
     - castout_set (every castout of the R24 case completes with no loss)
   * - R36
     - Castouts to one set from all four clusters, with CTRL.accept set or
       clear, the combined response 12 cycles after its snoop, and outside
       READ and READ_OWN snoops of the set's lines. In a slice, an outside
       READ's snoop entry of the set gets RETRY and is freed. That release
       wakes the oldest L2 request, a castout that waits for its set's
       castout entry (which waits for its own cluster's ring castout) and has
       lost 3 lookups. It clears its way, and the clearing nacks the snoops
       of the set in two cycles and the snoop of the third cycle, among them
       other clusters' ring castouts. The next request of the link, an L2
       READ of the set, loses one cycle and wins the next by the lost-once
       rule, nacking that cycle's snoop, and its lookup is discarded when the
       castout fails again. The nacked READs retry, their entries free in the
       other slices, and each release wakes a clearing there. Every slice's
       castout entry waits for a ring castout that meets another slice's
       nack, and nothing completes.
     - high
     - A waiting request wakes only on the release of an entry that holds
       its failure (an entry of its line, its set's castout or accept entry,
       or an entry holding a way of its set), on the release of the link's
       own work when no entry was free for it (R40), and on a tag write or
       miss notice. R31's wake on the kind of event is narrowed to these
       entries. A rule that kept a younger request of a link from taking
       the slot from a snoop while an older one was in T1 or T2 came with
       this fix and was withdrawn by R46.
     - castout_livelock (``make sim`` only), whose three storms lock
       release 1.2 at the generator seeds that it names and drain now; with
       only the ingress's wake and younger-request rules set back on the
       repaired RTL they also drain, so the run does not isolate the change
       that ends the livelock, and no fault covers the fix. Tag pipeline
       model (the wake rule)
   * - R37
     - Cluster n holds line X in Ss and slice n keeps X in S after an
       accepted castout. A READ of X from node r hits S in slice n, which
       answers ack without supplier, and cluster n answers supplier. CACHE
       names node n, and slice n took it as its own and sent four FILL beats
       beside the cluster's, so r got two FILLs, the slice's with stale data
       once the cluster's line had been written. A READ_OWN sent a FILL with
       state E beside the real supplier's.
     - high
     - A slice supplies on CACHE naming its node only when its snoop entry
       answered supplier. Otherwise CACHE names its cluster: a READ leaves
       the S copy and a READ_OWN makes the way I, and no FILL leaves.
     - model_cases (the R37 case), message model; fault
       r37_cache_supplied_without_supplier
   * - R38
     - The slice sent a line on dout with one credit a beat, so with 3 of its
       8 dout credits a FILL left three beats and then waited for a credit.
       The switch did the same on ring_tx and on din, and passed a broken
       slice packet on as it came. This broke the rule that the beats of one
       packet are contiguous on every link.
     - medium
     - Every sender starts a packet only when its credits cover all its
       beats. The din buffers and the ring_rx buffer grow from 8 to 11
       entries so that one line every 4 cycles still flows, and the ring
       neighbour holds 11 ring_rx credits.
     - credits (few ring_tx credits), the ring_tx packet monitor of every
       run, workload (16,000 MB/s each way); fault
       r38_ring_tx_line_on_one_credit
   * - R39
     - core_rst_n low across exactly two rising edges under a snoop every
       cycle. The spine's reset lasted two cycles and ended before the
       slices, which enter reset two cycles later, had left theirs, so
       partial responses that a slice had registered before its reset passed
       the stations and the collection unit after the reset.
     - medium
     - The spine holds its core reset one cycle after the synchronizer
       releases, so the shortest allowed reset covers the slices' pipelines
       at both levels.
     - core_reset (resets of two and three edges under snoops); fault
       r39_core_reset_not_held
   * - R40
     - The fix for R36 still woke a request on any release when no entry was
       free for it. In each slice the castouts of its own cluster fill the
       L2 link's share of 8 entries, each waiting for its ring castout, and
       the oldest L2 request, a castout with a count of 3, fails only on that
       share. Outside READs of lines that the slice holds take snoop entries
       and get RETRY, because the cluster's own READs of those lines are
       under way. Each release wakes the castout, whose clearing nacks the
       snoops of its set and one more. With a fixed combined-response delay
       and retry delay, a nacked ring castout comes back in the same window
       of the clearing that its READ's retry wakes, so the four slices nack
       all 16 ring castouts on every retry.
     - high
     - A request that found no entry free wakes only on the release of an
       entry of its link's own work (a castout, its victim entry or a
       transfer). Snoop and accept entries leave two entries free, so such
       work exists whenever no entry is free and its end is the event.
     - not covered: no bench run reaches the case, and the tag pipeline model,
       which holds the rule, never meets an L2 lookup short of room (a
       variant that waits for nothing there explores the same 410,864
       states)
   * - R41
     - The specification said that no snoop is answered nack for a younger
       lookup that is later discarded, but such a lookup counts in T1 for
       the tracker-hit rule. A younger CASTOUT takes a free slot, holds a
       victim way, and is discarded when the older request fails. A READ
       snoop of the victim line in that cycle hits the held way and is
       answered nack. It also left open whether a discarded lookup counts in
       LOOKUPS, sends a packet or changes the pseudo-LRU bits.
     - medium
     - The specification names the one cycle in which a snoop can be nacked
       for a discarded lookup or find its way held, and what a discarded
       lookup counts and changes.
     - tag pipeline model (discarded lookups stay in T1 and T2)
   * - R42
     - The 8-cycle bound of an L2 hit excluded only lookups in T1 and T2. A
       READ snoop of the line 3 to 48 cycles earlier holds a snoop entry
       until its combined response, and the L2 READ then waits for it, far
       beyond 8 cycles. A castout or accept entry that holds the hit way, or
       a victim entry of the line, does the same.
     - medium
     - The bound's conditions include that no live tracker entry holds the
       line or the way in which it hits.
     - the bench's hit-bound check, which leaves such reads out
   * - R43
     - A line is held in O by one slice and in S by another, and three to
       five requesters READ it, each sending its snoop again a fixed delay
       after RETRY. Each READ takes a snoop entry in one holding
       slice and is answered nack by the entry that the previous READ left
       in the other (or by that READ's requester), so every combined
       response is RETRY. The pattern repeats every 23 cycles with nothing
       else pending. Seen on the repaired RTL in a sweep of
       castout_livelock's generator (1 of 120 storms, seed 114, CTRL.accept
       threshold 63).
     - medium
     - Fixed by the send rule of R44. A READ is sent only after the combined
       response of every other requester's snoop of its line that its
       cluster has seen, so it meets no snoop entry that such a READ left.
       The slices are unchanged.
     - cluster_retry case C in model_cases, which locks with the send rule
       off (5 READs pending after 3,000 cycles) and completes with it
   * - R44
     - Line L is held by no cache. Cluster A's READ_OWN snoop at cycle s is
       answered nack by a busy agent, and A answers nack to cluster B's
       READ_OWN snoop at s+5. Combined responses come 12 cycles after their snoops. A gets
       RETRY at s+12 and sends again at s+15, while B's snoop still waits
       for its combined response, so B answers A's retry nack. B gets RETRY
       at s+17 and sends again at s+20, which A's retry nacks, and so on
       every 15 cycles. The cluster rule claimed that the first of two
       snoops of a line completes, which holds only while nothing else
       nacks it.
     - high
     - A cluster sends a ring READ, READ_OWN or UPGRADE, the first time or
       after RETRY, only when every snoop of its line from another
       requester that it has seen has had its combined response, and its
       snoop reaches the pins of every quadrant at least one cycle after
       those responses.
       The nack rule stays as it was, because two requests sent before either
       saw the other's snoop, and a snoop after CACHE, still need it.
     - message model (REQUEST_WAITS_FOR_SNOOPS, and the bound
       CONTENDED_RETRIES, which the two-cluster form of the case exceeds
       with the constant false), cluster_retry cases in model_cases
   * - R45
     - Four clusters READ line M, held by no cache, with snoops at s, s+3,
       s+4 and s+13. The first is answered nack once by a busy agent, and
       each cluster sends again exactly 12 cycles after RETRY. Every snoop
       then follows another requester's snoop whose combined response has
       not come, and the pattern repeats every 24 cycles.
     - high
     - As R44.
     - cluster_retry cases in model_cases. The message model holds two
       clusters, so it shows this chain only in R44's form.
   * - R46
     - An L2 CASTOUT of line V is taken at the slice pin in cycle t and looked
       up at once, an L2 READ hit of line X follows in t+1, and a READ snoop
       of another set comes in every cycle from t+1. A younger request could
       take only a slot that no snoop asked for while the castout was in T1
       or T2 (the rule of the R36 fix), so the READ lost two cycles and its
       first beat came 9 cycles after it, against the bound of 8 for a
       request that finds no earlier request of its link waiting. The
       specification had narrowed the bound and the 11-cycle clearing bound
       to fit.
     - medium
     - A younger request wins by the lost-once rule again. Its lookup is
       discarded if the older request fails, which costs at most two snoop
       nacks for each failed lookup. A cycle that it loses while an older
       request is in flight counts toward its clearing, so the clearing bound
       counts from its first ask. The bounds are stated as before the R36
       fix.
     - snoop_storm (hit_behind_castout, 15 cycles at the top pins before the
       fix, 14 after). Fault r46_younger_waits_for_older fails snoop_storm.
   * - R47
     - Combined responses reach agents at different delays. With slices of
       one quadrant holding a line in O and S that see each combined
       response 18 cycles after its snoop, and two READ requesters that see
       theirs after 12, a requester that waits only for the response as it
       sees it sends while a holder still keeps the previous snoop's entry,
       so each READ is nacked by the entry that the other left, every 32
       cycles.
     - high
     - The send rule counts the responses at the pins of every quadrant. A
       requester's snoop reaches them at least one cycle after the responses
       that it waited for.
     - not covered: the bench has one quadrant and hands a combined response
       to every modelled agent in one cycle
   * - R48
     - Waiting requesters are released by the combined response of a snoop
       that succeeded, so their first send meets its requester's nack until
       its data arrives, and the next tie is settled by their fixed send
       delays. One requester can then complete again and again while
       another never does.
     - medium
     - None in this release. Some request of the line completes, which is
       what the rule is for. Fairness between requesters is left to their
       retry delays, which the bench draws at random.
     - not covered
   * - R49
     - Cluster c's L2 CASTOUT of a line is taken, and another requester's
       READ_OWN of the line, nacked by c and by the castout entry, is sent
       again at once. If c waited for every such snoop before its ring
       castout as well, neither request would ever complete.
     - high
     - The wait applies to the L2 CASTOUT only. Once l2_k_req_ready has
       taken it, the ring castout and its retries go without it, since c
       nacks every later READ, READ_OWN and UPGRADE of the line.
     - the bench's cluster model, which holds only the L2 CASTOUT; no
       directed case
   * - R50
     - A lone requester whose retry period is a multiple of 3 cycles meets
       slice h at the phase at which an L2 request of cluster h wins the
       slot by the lost-once rule, under a snoop in every cycle and an
       unending stream of cluster h's L2 requests. Every retry is answered
       nack without a lookup.
     - medium
     - None in this release. It needs the slice's own L2 traffic to go on
       for ever at one phase, and requesters that vary their retry delay,
       as the bench's do, leave that phase.
     - not covered
   * - R51
     - An UPGRADE gets no data, so a nack window that lasts until the data
       arrives never closes after MEMORY, and every later READ, READ_OWN or
       UPGRADE of the line is nacked for ever.
     - medium
     - The window of an UPGRADE ends when it gets MEMORY.
     - the bench's cluster model, whose UPGRADE ends on MEMORY
   * - R52
     - Memory gateways and other agents outside the clusters also send READ
       snoops. Two of them that do not keep the send rule loop as in R43.
     - medium
     - Every agent that sends READ, READ_OWN or UPGRADE snoops keeps the send
       rule.
     - cluster_retry cases in model_cases, whose requesters are outside
       nodes
   * - R53
     - Line V of set 7 is held S by the own cluster and by no cache of the
       slice. A READ snoop of V from another node is at the slice pin in
       cycle t-1, the own cluster's L2 CASTOUT of V in t and an L2 READ hit
       of line X of set 0 in t+4. The castout meets the snoop in T1, fails
       with nothing to wait for and gives way, then takes the free slot in
       t+4. The younger requests of the link stayed back until the
       castout's lookup ended in t+6, so the READ was looked up from t+7 and
       its first beat came 9 cycles after it, against the bound of 8. A READ
       that missed was held back the same way.
     - medium
     - A request that gives way stops holding back the younger requests of
       its link once it takes the slot, so they ask as behind any request
       in flight.
     - snoop_storm (hit_behind_yield). Fault r53_younger_waits_behind_yield
       fails snoop_storm.
